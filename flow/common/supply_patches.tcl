# =============================================================================
# supply_patches.tcl  Supply patches left without a via
# =============================================================================
# The grid's via stacks carry small M3 and M4 patches of their own. Where
# pin_tracks_clear removes a stack's vias, its patches stay behind,
# connected to nothing, and the final report's connectivity check stops on
# them (PSM-0038, PSM-0069). Each M3 or M4 supply shape under 0.2 um on
# both sides (a pad, not a jumper or strap) whose centre holds no via of its
# net is removed; the count is printed.
proc supply_patches_remove {} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set layers [list [$tech findLayer M3] [$tech findLayer M4]]
  set small [expr {round(0.2 * [$block getDbUnitsPerMicron])}]
  set removed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    set vias [dict create]
    set patches {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          lassign [$box getViaXY] vx vy
          dict set vias "$vx $vy" 1
        } elseif {[$box getTechLayer] in $layers && [$box getDX] < $small && [$box getDY] < $small} {
          lappend patches $box
        }
      }
    }
    foreach box $patches {
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      if {![dict exists $vias "$cx $cy"]} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  puts "supply_patches: $removed M3 and M4 supply patches without a via removed"
  return $removed
}

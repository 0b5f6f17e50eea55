# =============================================================================
# wdb_abstract.tcl  Abstract and pin map of the top
# =============================================================================
read_db $::env(HANDOFF_WDB_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# =============================================================================
# Supply pins on M8 and M9
# =============================================================================
# The grid names its M9 straps as the supply pins, and the abstract writer
# would leave M8 out. Each net's M8 straps are added to its pin, so that the
# integrator can connect on either layer.
set m8 [$tech findLayer M8]
foreach name {VDD VDD_DEC VSS} {
  set bterm [$block findBTerm $name]
  set net   [$block findNet $name]
  if {$bterm eq "NULL" || $net eq "NULL"} {
    error "wdb_abstract.tcl: no supply port and net $name in the database"
  }
  set m9_boxes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M9"} {
        incr m9_boxes
      }
    }
  }
  if {$m9_boxes == 0} {
    error "wdb_abstract.tcl: the grid made no M9 pin for $name"
  }

  set bpin [odb::dbBPin_create $bterm]
  set m8_boxes 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m8} {
        odb::dbBox_create $bpin $m8 [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
        incr m8_boxes
      }
    }
  }
  if {$m8_boxes == 0} {
    error "wdb_abstract.tcl: $name has no M8 strap"
  }
  $bpin setPlacementStatus FIRM
  puts "wdb_abstract.tcl: $name pin with $m9_boxes M9 and $m8_boxes M8 straps"
}

# =============================================================================
# Abstract
# =============================================================================
# The writer obstructs every layer that holds a shape, M8 and M9 and the
# implant layers included, over the whole die. Its obstructions are replaced
# by M1 to M7 alone, so that the supply pins on M8 and M9 stay open.
set lef     $::env(HANDOFF_WDB_LEF)
set written $lef.written
write_abstract_lef -bloat_occupied_layers $written

set file [open $written]
set text [read $file]
close $file
file delete $written

set width  [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set obstructions "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  append obstructions "    LAYER $layer ;\n     RECT  0 0 $width $height ;\n"
}
append obstructions "  END\nEND wdb\n"
if {![regsub {  OBS\n.*?  END\nEND wdb\n} $text $obstructions text]} {
  error "wdb_abstract.tcl: no obstruction section in the written abstract"
}
set file [open $lef w]
puts -nonewline $file $text
close $file

# =============================================================================
# Pin map
# =============================================================================
# Every signal pin with its edge and its centre, from the database
proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    error "wdb_abstract.tcl: [$bterm getName] has not exactly one pin shape"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } else {
    error "wdb_abstract.tcl: [$bterm getName] is not on the die edge"
  }
  lappend rows [list $edge [string tolower [$bterm getIoType]] [$bterm getName] \
    [[$box getTechLayer] getName] [microns [expr {$x - [$die xMin]}]] [microns [expr {$y - [$die yMin]}]]]
}

set file [open $::env(HANDOFF_WDB_PINS) w]
puts $file [format "# %-6s %-6s %-18s %-5s %9s %9s" edge dir pin layer x_um y_um]
foreach row [lsort -index 2 -dictionary $rows] {
  puts $file [format "  %-6s %-6s %-18s %-5s %9s %9s" {*}$row]
}
close $file
puts "wdb_abstract.tcl: [llength $rows] signal pins mapped"

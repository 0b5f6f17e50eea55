# =============================================================================
# clock_balance.tcl  Late branches of the top's clock tree made faster
# =============================================================================
# The builder's register tree left whole level-5 branches late: on the final
# database of wdb_route_14 the mean of a branch ran from 526 to 587 ps, and
# 2,529 pairs of the local skew measure were over 50 ps in 93 register
# groups, not only at the codebook SRAM. Flavor swaps keep every cell's
# footprint and wires, so the branch's highest tree cell whose sinks are all
# late gets the next faster flavor, round by round, until no sink is more
# than BALANCE_LATE_PS after the sinks' mean. Cells above a partition's
# clock pin keep their flavor, since the partitions' flops are balanced
# against the top's through them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_in.odb 6_0_eco_in.sdc
read_spef -corner $::env(CORNERS) $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_FUNC_SDC)
source scripts/clock_tree.tcl

set block  [ord::get_db_block]

# Tree walk
proc tree_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
    return NULL
  }
  return [$driver getInst]
}

proc tree_path {iterm} {
  set path {}
  set inst [tree_driver $iterm]
  while {$inst ne "NULL" && [llength $path] < 40} {
    lappend path [$inst getName]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} break
    set inst [tree_driver $input]
  }
  return $path
}

# The master one flavor faster (step 1) or slower (step -1), or ""
proc flavor_twin {master step} {
  set flavors {R L SL}
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base flavor]} {
    return ""
  }
  set index [expr {[lsearch $flavors $flavor] + $step}]
  if {$index < 0 || $index >= [llength $flavors]} {
    return ""
  }
  set twin $base[lindex $flavors $index]
  if {[get_lib_cells -quiet */$twin] eq ""} {
    return ""
  }
  return $twin
}

proc flavor_swap {name step} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  replace_cell [get_cells $name] [lindex [get_lib_cells */[flavor_twin [$master getName] $step]] 0]
}

# Cells above the partitions' clock pins
set held [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "wdb_dec"} continue
  foreach name [tree_path [$inst findITerm clk]] {
    dict set held $name 1
  }
}

# Paths of the sinks of clk, leaf cell first, and the tree cells below
# each tree cell
set paths [dict create]
set children [dict create]
dict for {pin entry} [clock_sinks {wdb_dec}] {
  if {[lindex $entry 0] ne "clk"} continue
  set path [tree_path [sta::sta_to_db_pin [get_pins $pin]]]
  dict set paths $pin $path
  foreach child [lrange $path 0 end-1] parent [lrange $path 1 end] {
    dict set children $parent $child 1
  }
}
puts "clock_balance.tcl: [dict size $paths] sinks of clk, [dict size $held] cells above partition pins"

# Window around the sinks' mean
set sum 0.0
set sinks [clock_sinks {wdb_dec}]
foreach pin [dict keys $paths] {
  set sum [expr {$sum + [lindex [dict get $sinks $pin] 1]}]
}
set mean   [expr {$sum / [dict size $paths]}]
set target [expr {$mean + $::env(BALANCE_LATE_PS)}]
set floor  [expr {$mean - $::env(BALANCE_EARLY_PS)}]
puts [format "clock_balance.tcl: mean %.1f ps, window %.1f to %.1f ps" $mean $floor $target]

for {set round 1} {$round <= 16} {incr round} {
  set sinks [clock_sinks {wdb_dec}]

  # Latest and earliest sink below each tree cell
  set low 1e9
  set high -1e9
  set late 0
  set below [dict create]
  dict for {pin path} $paths {
    set latency [lindex [dict get $sinks $pin] 1]
    set low  [expr {min($low, $latency)}]
    set high [expr {max($high, $latency)}]
    if {$latency > $target} {
      incr late
    }
    foreach name $path {
      if {[dict exists $below $name]} {
        lassign [dict get $below $name] least most
        dict set below $name [list [expr {min($least, $latency)}] [expr {max($most, $latency)}]]
      } else {
        dict set below $name [list $latency $latency]
      }
    }
  }
  puts [format "clock_balance.tcl: round %d, latency %.1f to %.1f ps, %d sinks over %.1f ps" \
          $round $low $high $late $target]
  if {$late == 0} break

  # A cell whose latest sink is late and whose earliest stays above
  # the window's floor after a swap (about 6 ps) is a candidate. The highest
  # candidate on each late sink's path is swapped.
  set chosen [dict create]
  set blockers [dict create]
  set on_late [dict create]
  dict for {pin path} $paths {
    if {[lindex [dict get $sinks $pin] 1] <= $target} continue
    set pick ""
    set blocker ""
    foreach name $path {
      dict set on_late $name 1
      if {[dict exists $held $name]} break
      lassign [dict get $below $name] least most
      if {$least - 6.0 < $floor} {
        set blocker $name
        break
      }
      if {[flavor_twin [[[$block findInst $name] getMaster] getName] 1] ne ""} {
        set pick $name
      }
    }
    if {$pick ne ""} {
      dict set chosen $pick 1
    } elseif {$blocker ne ""} {
      dict set blockers $blocker 1
    }
  }

  # Where an early branch beside a late one keeps their common cell from
  # being swapped, the early branch goes one flavor slower first, so that
  # the common cell becomes a candidate in the next round
  set lifted [dict create]
  foreach name [dict keys $blockers] {
    if {![dict exists $children $name]} continue
    foreach child [dict keys [dict get $children $name]] {
      if {[dict exists $on_late $child] || [dict exists $held $child]} continue
      lassign [dict get $below $child] least most
      if {$most + 6.0 < $target && $least - 6.0 < $floor
          && [flavor_twin [[[$block findInst $child] getMaster] getName] -1] ne ""} {
        dict set lifted $child 1
      }
    }
  }
  if {[dict size $chosen] + [dict size $lifted] == 0} {
    puts "clock_balance.tcl: left: $late sinks over $target ps, no tree cell left to swap"
    break
  }
  foreach name [dict keys $chosen] {
    flavor_swap $name 1
  }
  foreach name [dict keys $lifted] {
    flavor_swap $name -1
  }
  puts "clock_balance.tcl: round $round, [dict size $chosen] tree cells one flavor faster: [lrange [dict keys $chosen] 0 19]"
  puts "clock_balance.tcl: round $round, [dict size $lifted] early branches one flavor slower: [lrange [dict keys $lifted] 0 19]"
}

# Sinks left late, with their tree cells
set sinks [clock_sinks {wdb_dec}]
set left {}
dict for {pin path} $paths {
  set latency [lindex [dict get $sinks $pin] 1]
  if {$latency > $target} {
    lappend left [list $latency $pin $path]
  }
}
foreach entry [lrange [lsort -real -decreasing -index 0 $left] 0 29] {
  lassign $entry latency pin path
  set cells {}
  foreach name $path {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    lappend cells [format "%s(%s %.0f,%.0f %s)" $name [[$inst getMaster] getName] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {[dict exists $held $name] ? "held" : ""}]]
  }
  puts [format "clock_balance.tcl: late %.1f %s: %s" $latency $pin [join [lrange $cells 0 6] " "]]
}

if {[info exists ::env(BALANCE_LOCAL_SKEW)] && $::env(BALANCE_LOCAL_SKEW)} {
  set ::clock_pairs_over {}
  set local [clock_local_skew [clock_sinks {wdb_dec}] "" 50.0]
  puts "clock_balance.tcl: local skew $local"
  puts "clock_balance.tcl: [llength $::clock_pairs_over] pairs over 50 ps"
}

write_db $::env(RESULTS_DIR)/6_0_eco_in.odb

# =============================================================================
# clock.tcl  SRAM clock pins and clock gates around the clock tree
# =============================================================================
# The tree builder puts SRAMs on the macro tree with the clock gates and
# partitions, which clocks them well apart from the flops that read and
# write them. Their clock pins leave the clock net before the tree is built
# and join the register tree's nearest leaf afterwards.

proc sram_clock_detach {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "clock.tcl: SRAM [$inst getName] has no clock net"
    }
    lappend pins [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
  puts "clock.tcl: [llength $pins] SRAM clock pins off the tree"
  return $pins
}

# Nets of the built tree below a clock net that drive flop clock pins, each
# with its driving buffer, found by walking the tree's buffers down
proc clock_leaf_nets {clock} {
  set leaves {}
  set queue [list [[ord::get_db_block] findNet $clock]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set flops 0
    set driver NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[regexp {^BUFx} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} $master]} {
        incr flops
      }
    }
    if {$driver ne "NULL" && $flops > 0} {
      lappend leaves [list $net $driver]
    }
  }
  return $leaves
}

proc sram_clock_attach {pins} {
  set block [ord::get_db_block]
  foreach entry $pins {
    lassign $entry name clock
    set iterm [[$block findInst $name] findITerm clk]
    set leaves [clock_leaf_nets $clock]
    if {[llength $leaves] == 0} {
      error "clock.tcl: no leaf net of $clock for $name"
    }
    set pin [$iterm getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    # The leaf net with a pin nearest the SRAM's pin, so that the SRAM adds a
    # short branch to the net's wire. Measured from the leaf buffers, one
    # lane table hung 33.6 um from its buffer and came 54 ps after the flops
    # beside it.
    set best {}
    set distance {}
    foreach leaf $leaves {
      foreach sink [[lindex $leaf 0] getITerms] {
        lassign [[$sink getInst] getLocation] bx by
        set d [expr {abs($bx - $px) + abs($by - $py)}]
        if {$distance eq "" || $d < $distance} {
          set distance $d
          set best [lindex $leaf 0]
        }
      }
    }
    $iterm connect $best
    puts "clock.tcl: $name clk on [$best getName], [expr {$distance / 1000.0}] um from its nearest pin"
  }
}

# -----------------------------------------------------------------------------
# Clock gates that drive their flops directly
# -----------------------------------------------------------------------------
# Every clock gate is set to one master, and a gate with more than group_size
# flops, or with flops spread over more than `span` um (half perimeter), is
# cloned: one clone for each group of nearby flops, every clone on the gate's
# clock, enable and scan enable, placed at the centroid of its group. The
# tree then has the gates and the ungated flops as leaves of one level.
proc clock_gate_sinks {gate} {
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $x $y $iterm]
    }
  }
  return $sinks
}

# A group wider than span (dbu, half perimeter) is halved across its longer
# side until none is. At 24 flops over up to 60 um, ICGx4 gave clock
# transitions of up to 154 ps at TT, against the 60 ps limit.
proc clock_group_split {group span} {
  set xs [lmap sink $group {lindex $sink 0}]
  set ys [lmap sink $group {lindex $sink 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$dx + $dy <= $span || [llength $group] < 2} {
    return [list $group]
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $group]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clock_group_split [lrange $sorted 0 [expr {$half - 1}]] $span] \
    [clock_group_split [lrange $sorted $half end] $span]]
}

# Groups of at most size sinks: columns across x, then runs along y
proc clock_sink_groups {sinks size} {
  set count [expr {int(ceil(double([llength $sinks]) / $size))}]
  set columns [expr {max(1, int(round(sqrt($count))))}]
  set per_column [expr {int(ceil(double([llength $sinks]) / $columns))}]
  set groups {}
  set sorted [lsort -integer -index 0 $sinks]
  for {set c 0} {$c < $columns} {incr c} {
    set column [lsort -integer -index 1 [lrange $sorted [expr {$c * $per_column}] [expr {($c + 1) * $per_column - 1}]]]
    set runs [expr {int(ceil(double([llength $column]) / $size))}]
    if {$runs == 0} continue
    set per_run [expr {int(ceil(double([llength $column]) / $runs))}]
    for {set r 0} {$r < $runs} {incr r} {
      lappend groups [lrange $column [expr {$r * $per_run}] [expr {($r + 1) * $per_run - 1}]]
    }
  }
  return $groups
}

proc clock_gate_to_centroid {gate group} {
  set sx 0
  set sy 0
  foreach sink $group {
    incr sx [lindex $sink 0]
    incr sy [lindex $sink 1]
  }
  $gate setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
  $gate setPlacementStatus PLACED
}

proc clock_gates_direct {master_name group_size span} {
  set block [ord::get_db_block]
  set gate_master [[ord::get_db] findMaster $master_name]
  if {$gate_master eq "NULL"} {
    error "clock.tcl: $master_name not found"
  }
  set gate_sinks $group_size
  set gate_span [expr {round($span * [$block getDbUnitsPerMicron])}]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set clones 0
  foreach gate $gates {
    $gate swapMaster $gate_master
    set sinks [clock_gate_sinks $gate]
    if {[llength $sinks] <= 1} continue
    set groups {}
    foreach group [clock_sink_groups $sinks $gate_sinks] {
      lappend groups {*}[clock_group_split $group $gate_span]
    }
    # The gate itself moves to the centroid of the first group. Left where
    # placement had put it, a gate drove its group over up to 83 um of wire
    # and gave 146 ps of clock transition at TT (beat_data).
    clock_gate_to_centroid $gate [lindex $groups 0]
    foreach group [lrange $groups 1 end] {
      set name "[$gate getName]_clone_$clones"
      set clone [odb::dbInst_create $block $gate_master $name]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "${name}_gclk"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $net
      }
      clock_gate_to_centroid $clone $group
      incr clones
    }
  }
  puts "clock.tcl: [llength $gates] clock gates at $master_name, $clones clones added, each driving at most $gate_sinks flops within $span um"
  return $clones
}

# -----------------------------------------------------------------------------
# Clock trunk
# -----------------------------------------------------------------------------
# A chain of buffers from a clock port to a point (um), one at the port and
# one every at most `step` um, the last one at the point. Every load of the
# port's net moves to the net of the last buffer, which is returned: the tree
# is then built on that net alone.
proc clock_trunk {port master_name x y step} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "clock.tcl: $master_name not found"
  }
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock.tcl: no net on port $port"
  }
  set root  [$bterm getNet]
  set loads [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set box   [$bterm getBBox]
  set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
  set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
  set x1 [expr {round($x * $dbu)}]
  set y1 [expr {round($y * $dbu)}]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {max(1, int(ceil($length / ($step * $dbu))))}]
  set input $root
  for {set index 0} {$index <= $stages} {incr index} {
    set fraction [expr {double($index) / $stages}]
    set inst [odb::dbInst_create $block $master "${port}_trunk_buffer_$index"]
    $inst setLocation [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block "${port}_trunk_$index"]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    set input $output
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  puts [format "clock.tcl: trunk of %d %s from %s to (%.1f, %.1f) um, %d loads on %s" \
    [expr {$stages + 1}] $master_name $port $x $y [llength $loads] [$input getName]]
  return [$input getName]
}

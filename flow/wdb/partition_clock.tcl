# =============================================================================
# partition_clock.tcl  Partition clock pins against the built tree
# =============================================================================
# The tree builder put the partitions on its macro tree with the top's 295
# clock gates and delayed the gates to match the partitions' internal
# insertion, which left the top's registers 840 to 1,130 ps from the port. The
# partitions' clock pins now leave the clock net before the tree is built.
# Afterwards each pin gets a buffer on the ungated tree net whose arrival,
# plus the insertion delay that the partition's timing model gives, comes
# nearest the mean latency of the top's registers.

proc partition_clock_detach {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    if {[string match fakeram* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "partition_clock: [$inst getName] has no clock net"
    }
    lappend pins [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
  if {[llength $pins] == 0} {
    error "partition_clock: no partition found"
  }
  puts "partition_clock: [llength $pins] partition clock pins off the tree"
  return $pins
}

# Mean of the partition's earliest and latest internal insertion (rise, ps)
# from its slow timing model
proc partition_insertion {lib_file} {
  set text [read [set channel [open $lib_file]]]
  close $channel
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value($kind)]} {
      error "partition_clock: no ${kind}_clock_tree_path rise in $lib_file"
    }
  }
  return [expr {($value(min) + $value(max)) / 2.0}]
}

# Late rise arrival (ps) at a pin
proc clock_pin_arrival {pin} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq ""} {
    error "partition_clock: no clock arrival at $pin"
  }
  return [expr {[$path arrival] * 1e12}]
}

# Tree nets below a clock net: {net gated} pairs, walked down through
# buffers and clock gates
proc clock_tree_nets {root} {
  set nets {}
  set queue [list [list $root 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net gated
    set queue [lrange $queue 1 end]
    lappend nets [list $net $gated]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUF} $master]} {
        set next $gated
      } elseif {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set next 1
      } else {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] $next]
        }
      }
    }
  }
  return $nets
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Parasitics from placement, and arrivals searched
proc clock_timing_update {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# A chain of count clock buffers evenly spaced from (x0, y0) towards
# (x1, y1), the first fed by net tap; buffers and nets are named
# prefix_buffer_N and prefix_N. Returns the buffers and the last net.
proc clock_chain {block master prefix tap x0 y0 x1 y1 count} {
  set points {}
  for {set index 0} {$index < $count} {incr index} {
    set fraction [expr {double($index) / $count}]
    lappend points [expr {int($x0 + $fraction * ($x1 - $x0))}] [expr {int($y0 + $fraction * ($y1 - $y0))}]
  }
  return [clock_chain_at $block $master $prefix $tap $points]
}

# Buffers evenly spaced on the way from a tap's driver to a pin
# Points of count buffers spread evenly along a path of corners
# {x y x y ...}, the first at its start, and the path's length
proc clock_path_points {path count} {
  set legs {}
  set length 0
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    set size [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend legs [list $x0 $y0 $x1 $y1 $size]
    set length [expr {$length + $size}]
  }
  set points {}
  for {set index 0} {$index < $count} {incr index} {
    set at [expr {double($length) * $index / $count}]
    foreach leg $legs {
      lassign $leg x0 y0 x1 y1 size
      if {$at <= $size} break
      set at [expr {$at - $size}]
    }
    set fraction [expr {$size > 0 ? $at / $size : 0.0}]
    lappend points [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}]
  }
  return [list $length $points]
}

# A placed clock buffer driven from input, driving a new clock net
proc clock_buffer {block master name net_name x y input} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $net_name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $inst
}

proc clock_chain_at {block master prefix tap points} {
  set chain {}
  set input $tap
  set index 0
  foreach {x y} $points {
    set inst [clock_buffer $block $master ${prefix}_buffer_$index ${prefix}_$index $x $y $input]
    lappend chain $inst
    set input [[$inst findITerm Y] getNet]
    incr index
  }
  return [list $chain $input]
}

# A chain from the tap's driver to a partition's pin runs along x first,
# then north, so that a chain from the root under the column of SRAMs
# passes under it and not through it
proc clock_chain_build {block master name tap driver pin count} {
  lassign [[$driver getInst] getLocation] x0 y0
  set box [$pin getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [clock_path_points [list $x0 $y0 $px $y0 $px $py] $count] - points
  lassign [clock_chain_at $block $master ${name}_clock $tap $points] chain input
  $pin connect $input
  return $chain
}

proc clock_chain_remove {chain pin} {
  $pin disconnect
  foreach inst $chain {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# Pads: small buffers between the chain's end and the pin. A low-Vt BUFx2
# added more than twice the shortfall at u_dec1 (17.4 ps early) and was
# taken out again (wdb_route_11), so each pad is the one of these that
# lands nearest the target.
set ::partition_clock_pads {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
                            BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}

proc clock_pad_insert {block master name pin index} {
  set input [$pin getNet]
  $pin disconnect
  set inst [clock_buffer $block $master ${name}_clock_pad_buffer_$index ${name}_clock_pad_$index \
              [[$pin getBBox] xMin] [[$pin getBBox] yMin] $input]
  $pin connect [[$inst findITerm Y] getNet]
  return $inst
}

proc clock_pad_remove {inst pin} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  $pin disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  $pin connect $input
}

# A tap west of the column of SRAMs at the band's center serves no pin east
# of it, nor the reverse; the root, under the column, serves every pin
proc clock_same_side {x px} {
  if {$x < $::column_x0} {
    return [expr {$px < $::column_x0}]
  }
  if {$x > $::column_x1} {
    return [expr {$px > $::column_x1}]
  }
  return 1
}

proc partition_clock_attach {pins port lib_file buffer} {
  set block [ord::get_db_block]
  set insertion [partition_insertion $lib_file]
  clock_timing_update

  # Mean latency of the top's flops on this clock
  set tree [clock_tree_nets [[$block findBTerm $port] getNet]]
  set sum 0.0
  set count 0
  set taps {}
  foreach entry $tree {
    lassign $entry net gated
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        set sum [expr {$sum + [clock_pin_arrival [$inst getName]/CLK]}]
        incr count
      }
    }
    set driver [net_driver $net]
    if {!$gated && $driver ne "NULL"} {
      lappend taps [list $net $driver]
    }
  }
  if {$count == 0} {
    error "partition_clock: no flop below port $port"
  }
  set mean [expr {$sum / $count}]
  set target [expr {$mean - $insertion}]
  puts [format "partition_clock: %d flops at %.1f ps mean, partition insertion %.1f ps, pin target %.1f ps" \
          $count $mean $insertion $target]

  set master [[ord::get_db] findMaster $buffer]
  foreach entry $pins {
    lassign $entry name
    set iterm [[$block findInst $name] findITerm clk]
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]

    # Tap nets ranked by the estimated arrival at the pin: the tap's own
    # arrival and a buffer stage every 100 um on the way (about 52 ps each
    # at SS with BUFx12f at SL). The estimate aims a little early, since a
    # chain that arrives early can be padded and one that arrives late
    # cannot.
    set ranked {}
    foreach tap $taps {
      lassign $tap net driver
      if {![clock_same_side [lindex [[$driver getInst] getLocation] 0] $px]} continue
      set arrival [clock_pin_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      lassign [[$driver getInst] getLocation] bx by
      set um [expr {(abs($bx - $px) + abs($by - $py)) / 1000.0}]
      set estimate [expr {$arrival + 52.0 * (1 + int($um / 100.0))}]
      lappend ranked [list [expr {abs($estimate - ($target - 15.0))}] $net $driver $um]
    }
    set ranked [lsort -real -index 0 $ranked]

    # The four ranked first and the trunk's nets, the earliest taps, are
    # built, with a buffer every 100 um. The one nearest the target from
    # below is kept; a late chain counts only where no chain arrives early.
    # From the ranked taps alone the east partitions' pins came 37 and
    # 125 ps after their target in the trial wdb_cts_5. From the root to
    # u_dec0's pin, 347 um, a chain of BUFx12 at L every 60 um arrived at
    # 364.7 ps, every 100 um at 343.1 ps, and of BUFx12f at SL every 100 um
    # at 279.8 ps (placement estimate, wdb_route_17's trial).
    set candidates {}
    foreach candidate [lrange $ranked 0 3] {
      lappend candidates [concat $candidate 100.0]
    }
    foreach candidate [lrange $ranked 4 end] {
      if {[regexp "^${port}_trunk_\[0-9\]+\$" [[lindex $candidate 1] getName]]} {
        lappend candidates [concat $candidate 100.0]
      }
    }
    set best {}
    foreach candidate $candidates {
      lassign $candidate - net driver um step
      set chain [clock_chain_build $block $master $name $net $driver $iterm [expr {1 + int($um / $step)}]]
      clock_timing_update
      set arrival [clock_pin_arrival $name/clk]
      set score [expr {$arrival <= $target + 5.0 ? $target - $arrival : 1000.0 + $arrival - $target}]
      if {$best eq "" || $score < [lindex $best 4]} {
        set best [list $arrival $net $driver [llength $chain] $score]
      }
      clock_chain_remove $chain $iterm
    }
    lassign $best arrival net driver count
    set chain [clock_chain_build $block $master $name $net $driver $iterm $count]

    # Small buffers beside the pin bring an early chain up to the target
    set pads 0
    while {$arrival < $target - 3.0 && $pads < 8} {
      set choice {}
      foreach pad_name $::partition_clock_pads {
        set pad [clock_pad_insert $block [[ord::get_db] findMaster $pad_name] $name $iterm $pads]
        clock_timing_update
        set padded [clock_pin_arrival $name/clk]
        clock_pad_remove $pad $iterm
        if {$choice eq "" || abs($padded - $target) < abs([lindex $choice 1] - $target)} {
          set choice [list $pad_name $padded]
        }
      }
      lassign $choice pad_name padded
      if {abs($padded - $target) >= $target - $arrival} {
        break
      }
      clock_pad_insert $block [[ord::get_db] findMaster $pad_name] $name $iterm $pads
      set arrival $padded
      incr pads
    }
    puts [format "partition_clock: %s clk from %s through %d buffers and %d pads, %.1f ps (target %.1f)" \
            $name [$net getName] $count $pads $arrival $target]
  }
  clock_timing_update
}

# =============================================================================
# cts.tcl  Top clock tree completion and timing repair
# =============================================================================
source $::env(WDB_FLOW_DIR)/supplies.tcl

sram_clock_attach $::sram_clock_pins

# Port budgets follow the tree, so the constraints are read again before
# repair
set ::clock_tree_built 1
read_sdc $::env(WDB_SDC_FILE)

proc flop_mean_arrival {roots} {
  set sum 0.0
  set count 0
  foreach root $roots {
    foreach entry [clock_tree_nets [[ord::get_db_block] findNet $root]] {
      foreach iterm [[lindex $entry 0] getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
          set sum [expr {$sum + [clock_pin_arrival [$inst getName]/CLK]}]
          incr count
        }
      }
    }
  }
  if {$count == 0} {
    error "cts.tcl: no flop below $roots"
  }
  return [expr {$sum / $count}]
}

# A buffer at the driver of net, ahead of all its loads
proc clock_root_delay {block master net name} {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set inst [clock_buffer $block $master $name ${name}_out {*}[[[net_driver $net] getInst] getLocation] $net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect [[$inst findITerm Y] getNet]
  }
  return $inst
}

proc clock_root_delay_remove {inst} {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  [$inst findITerm A] disconnect
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Delay buffers at a root until its flops' mean comes within 3 ps below
# target: BUFx12 at L while the gap is over 40 ps, then the flavor that
# lands nearest
proc clock_root_delay_to {block root target} {
  set net [$block findNet $root]
  set mean [flop_mean_arrival $root]
  set delays 0
  while {$delays < 16 && $target - $mean >= 3.0} {
    set gap [expr {$target - $mean}]
    set names [expr {$gap > 40.0 ? "BUFx12_ASAP7_75t_L" : "BUFx12_ASAP7_75t_SL BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_R"}]
    set choice {}
    foreach name $names {
      set inst [clock_root_delay $block [[ord::get_db] findMaster $name] $net ${root}_delay_buffer_$delays]
      clock_timing_update
      set trial [flop_mean_arrival $root]
      clock_root_delay_remove $inst
      if {$choice eq "" || abs($trial - $target) < abs([lindex $choice 1] - $target)} {
        set choice [list $name $trial]
      }
    }
    lassign $choice name trial
    if {abs($trial - $target) >= $gap} break
    clock_root_delay $block [[ord::get_db] findMaster $name] $net ${root}_delay_buffer_$delays
    set mean $trial
    incr delays
  }
  clock_timing_update
  return [list $delays $mean]
}

# Band delay
# A partition's flops come its insertion delay after its clock pin, and the
# band's flops must wait for the latest partition. A trial chain from the
# root to each partition pin, built as the partition chains below are,
# gives the pin's earliest arrival, and each side's root then takes delay
# buffers until its flops' mean reaches the latest partition's flops.
set block [ord::get_db_block]
set chain_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set insertion [partition_insertion $::env(WDB_DEC_SLOW_LIB)]
set tap [$block findNet $::clock_tap]
set tap_driver [net_driver $tap]
lassign [[$tap_driver getInst] getLocation] rx ry
set dbu [$block getDbUnitsPerMicron]
set band_target 0.0
foreach entry $::partition_clock_pins {
  set name [lindex $entry 0]
  set iterm [[$block findInst $name] findITerm clk]
  set box [$iterm getBBox]
  set distance [expr {double(abs([$box xMin] - $rx) + abs([$box yMin] - $ry)) / $dbu}]
  set chain [clock_chain_build $block $chain_master $name $tap $tap_driver $iterm [expr {1 + int($distance / 100.0)}]]
  clock_timing_update
  set arrival [clock_pin_arrival $name/clk]
  clock_chain_remove $chain $iterm
  set band_target [expr {max($band_target, $arrival + $insertion + 5.0)}]
  puts [format "cts.tcl: %s clk %.1f ps at the earliest, %.0f um from the root" $name $arrival $distance]
}
clock_timing_update

# Neither side may end before the other, nor less than 30 ps after the
# strip, which a delay can only make later
foreach root $::band_clock_nets {
  set band_target [expr {max($band_target, [flop_mean_arrival $root])}]
}
set band_target [expr {max($band_target, [flop_mean_arrival $::strip_clock_net] + 30.0)}]
foreach root $::band_clock_nets {
  set before [flop_mean_arrival $root]
  lassign [clock_root_delay_to $block $root $band_target] delays mean
  puts [format "cts.tcl: %s mean %.1f to %.1f ps behind %d delay buffers, target %.1f ps" \
          $root $before $mean $delays $band_target]
}

# North strip delay
# The strip's clock climbs the middle channel on wire and the band's tree is
# cells, so the strip comes earliest at SS: its port registers came 103.6 ps
# before the mean at SS, 67.0 at TT and 46.1 at FF (wdb_signoff_2), against
# a port skew limit of 50 ps. By this stage's estimate on that tree the
# strip's mean was 69 ps before the band's and its earliest leaf, which
# holds the reset synchronizer's first flop, 133 ps before; routed at SS
# that flop came 104 ps early, so the estimate counts the strip about 30 ps
# earlier than routing does. Buffers at the strip's root bring its mean to
# 30 ps before the band's by estimate, and buffers on the strip's early
# leaves bring each to within 20 ps of the strip's mean.
set delay_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set band_mean  [flop_mean_arrival $::band_clock_nets]
set strip_mean [flop_mean_arrival $::strip_clock_net]
set strip_delays 0
while {$strip_mean < $band_mean - 30.0 && $strip_delays < 12} {
  clock_root_delay $block $delay_master [$block findNet $::strip_clock_net] strip_delay_buffer_$strip_delays
  clock_timing_update
  set strip_mean [flop_mean_arrival $::strip_clock_net]
  incr strip_delays
}
puts [format "cts.tcl: north strip mean %.1f ps behind %d delay buffers, band mean %.1f ps" \
        $strip_mean $strip_delays $band_mean]

set leaf_delays 0
foreach entry [clock_tree_nets [$block findNet $::strip_clock_net]] {
  set net [lindex $entry 0]
  set flops {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops [$inst getName]/CLK
    }
  }
  if {[llength $flops] == 0} continue
  for {set step 0} {$step < 4} {incr step} {
    set sum 0.0
    foreach pin $flops {
      set sum [expr {$sum + [clock_pin_arrival $pin]}]
    }
    if {$sum / [llength $flops] >= $strip_mean - 20.0} break
    clock_root_delay $block $delay_master $net strip_leaf_delay_buffer_$leaf_delays
    clock_timing_update
    incr leaf_delays
  }
}
puts "cts.tcl: $leaf_delays buffers on early leaves of the north strip"

partition_clock_attach $::partition_clock_pins clk $::env(WDB_DEC_SLOW_LIB) BUFx12f_ASAP7_75t_SL

# Flops on inner tree nets
# The builder hangs a few flops on nets that also drive the next level of
# the tree: u_cbstore/write_addr[0] stood 24 um from a level-5 buffer that
# drove 20 loads, with 72.7 ps of clock slew at TT against 60, and it was
# clocked a level early (wdb_signoff_2). Each such flop moves to the nearest
# leaf net of its tree, one that drives no buffer of the builder's.
proc tree_leaves {root} {
  set leaves {}
  set inner {}
  foreach entry [clock_tree_nets [[ord::get_db_block] findNet $root]] {
    lassign $entry net gated
    if {$gated} continue
    set buffers 0
    set flops {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match clkbuf* [[$iterm getInst] getName]]} {
        incr buffers
      } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
        lappend flops $iterm
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    if {$buffers == 0 && [llength $flops] > 0} {
      lappend leaves [list $net {*}[[$driver getInst] getLocation]]
    } elseif {$buffers > 0 && [llength $flops] > 0} {
      lappend inner {*}$flops
    }
  }
  return [list $leaves $inner]
}

set moved 0
foreach root [list {*}$::band_clock_nets $::strip_clock_net] {
  lassign [tree_leaves $root] leaves inner
  foreach iterm $inner {
    lassign [[$iterm getInst] getLocation] fx fy
    set best {}
    foreach leaf $leaves {
      lassign $leaf net lx ly
      set distance [expr {abs($lx - $fx) + abs($ly - $fy)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $net $distance]
      }
    }
    if {$best eq ""} continue
    $iterm disconnect
    $iterm connect [lindex $best 0]
    incr moved
  }
}
puts "cts.tcl: $moved flops moved from inner tree nets to their nearest leaf"
clock_timing_update

# Far sinks
# The builder leaves a few registers placed by their partition's pins on a
# leaf net far from them: u_split/bs_valid[3] stood 142 um from its leaf
# buffer and saw 140 ps of clock slew at TT, against 60 ps (wdb_route_9 and
# every top run before it). Each register or clock gate more than 60 um from
# its clock net's driver gets a buffer of its own beside it.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set far {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [[$driver getInst] getLocation] dx dy
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] sx sy
    if {abs($sx - $dx) + abs($sy - $dy) > 60 * $dbu} {
      lappend far [list $iterm $sx $sy]
    }
  }
}
set index 0
foreach entry $far {
  lassign $entry iterm sx sy
  set inst [$iterm getInst]
  set buffer [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L \
    -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
    -location [list [expr {double($sx) / $dbu}] [expr {double($sy) / $dbu}]] \
    -buffer_name far_sink_clock_buffer_$index -net_name far_sink_clock_$index]
  [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
  incr index
}
puts "cts.tcl: $index clock sinks over 60 um from their driver buffered"

# The gate clones of the tree set-up share their gate's enable net, which
# then reaches clones all over their flops' area, and no repair had seen it:
# in wdb_route_4 an AND3x4 drove some twenty u_mcast clones over 269 ps of
# wire, the gates' setup time read 152 ps at the transition it left, and
# setup after the tree was -53.8 ps at those enables. Repair of slew,
# capacitance and long wires runs here, before the delay cells are allowed
# (on the tree database of wdb_route_4 it took 9 s, repaired 109 nets,
# touched no clock net and left the clk group at -8.5 ps by estimate).
estimate_parasitics -placement
repair_design_helper

# Hold repair may use the kit's delay cells (HB1xp67 to HB4xp67), which the
# platform's *xp* pattern bars. The ingress inputs have a zero minimum delay
# from the mean clock arrival, and the slice's flops in the north strip,
# 500 um of wire from the clock port, cannot be clocked early enough to hold
# them: with buffers alone, hold repair put 774 to 1,388 buffers into the
# 8 um strip, which overflowed its routing (wdb_cts_5).
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

repair_timing_helper
detailed_placement
check_placement -verbose

connect_supplies

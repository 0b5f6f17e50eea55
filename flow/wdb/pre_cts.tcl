# =============================================================================
# pre_cts.tcl  Top clock tree set-up
# =============================================================================
source $::env(WDB_FLOW_DIR)/../common/clock.tcl
source $::env(WDB_FLOW_DIR)/partition_clock.tcl
source $::env(WDB_FLOW_DIR)/plan.tcl

# Clock wires are estimated at M5's resistance, as in the partition
set_wire_rc -clock -layer M5

# The partitions and SRAMs join the tree after it is built
set ::sram_clock_pins [sram_clock_detach]
set ::partition_clock_pins [partition_clock_detach]

# Clock gates drive at most 16 flops each within 15 um, as in the partition. With
# a tree under each gate the builder delayed the register tree by 53 buffers
# at its root to match them (wdb_cts_4).
clock_gates_direct ICGx4_ASAP7_75t_R 16 15.0
detailed_placement

# Column of SRAMs at the band's center
set block [ord::get_db_block]
set column {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend column [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $column] != 4} {
  error "pre_cts.tcl: [llength $column] SRAMs in the band, 4 expected"
}
set column_x0 [tcl::mathfunc::min {*}[lmap box $column {lindex $box 0}]]
set column_y0 [tcl::mathfunc::min {*}[lmap box $column {lindex $box 1}]]
set column_x1 [tcl::mathfunc::max {*}[lmap box $column {lindex $box 2}]]
set column_y1 [tcl::mathfunc::max {*}[lmap box $column {lindex $box 3}]]
set column_mid [expr {($column_x0 + $column_x1) / 2}]
set ::column_x0 $column_x0
set ::column_x1 $column_x1

# Root
# clk enters on the south edge below the column, and one root buffer stands
# in the rows under the column. Every branch starts with a buffer beside it,
# so that the root drives one short net. The branches to the strip and the
# partitions are chains of BUFx12f at SL, one every 100 um: from the root to
# u_dec0's pin, 347 um, such a chain arrived at 279.8 ps at SS where BUFx12
# at L every 60 um arrived at 364.7 ps (placement estimate).
set um [expr {1.0 / $::plan(dbu)}]
set chain_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set port_net [[$block findBTerm clk] getNet]
set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set root [odb::dbInst_create $block $chain_master clk_trunk_buffer_0]
$root setLocation $column_mid [expr {$column_y0 / 2}]
$root setPlacementStatus PLACED
[$root findITerm A] connect $port_net
set tap [odb::dbNet_create $block clk_trunk_0]
$tap setSigType CLOCK
[$root findITerm Y] connect $tap
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $tap
}
set ::clock_tap [$tap getName]
puts [format "pre_cts.tcl: root at (%.1f, %.1f) um, %d loads on %s" \
        [expr {$column_mid * $um}] [expr {$column_y0 / 2 * $um}] [llength $loads] $::clock_tap]

# North strip: the ingress slice's gates and control flops and the port's
# reset synchronizer. Left on the trunk's last net, they got no tree from
# the builder, repair after the tree cloned the trunk's last buffer to drive
# them over 175 um of wire and across the 153 um slice, and the gates' slow
# clock transitions clocked the slice's flops about 200 ps late: hold -113 ps
# by estimate at FF on the ingress inputs, -87.8 ps after 2,643 hold buffers
# (wdb_route_6). A chain from the trunk's last net, one buffer every 100 um,
# takes them to the strip, where the builder gives them a tree of their own.
set tap [$block findNet $::clock_tap]
set strip_y [expr {$::plan(part_y) + $::plan(part_h)}]
set strip {}
set driver NULL
foreach iterm [$tap getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver $iterm
  } elseif {[[[$iterm getInst] getBBox] yMin] >= $strip_y} {
    lappend strip $iterm
  }
}
if {[llength $strip] == 0 || $driver eq "NULL"} {
  error "pre_cts.tcl: no north strip sink or no driver on $::clock_tap"
}
set sx 0.0
foreach iterm $strip {
  set sx [expr {$sx + [[$iterm getBBox] xMin]}]
}
set sx [expr {$sx / [llength $strip]}]
set end [lindex [lsort -real -index 0 [lmap iterm $strip {
  list [expr {abs([[$iterm getBBox] xMin] - $sx)}] $iterm}]] 0 1]

# The chain runs up the column's west flank and over its top to the foot of
# the middle channel, then climbs the channel to the strip. Spaced every
# 100 um on the straight line, its second buffer stood at the channel's foot
# and drove 176 um of wire up to the strip (82 ps and 248 ps of slew at FF),
# which clocked the strip later than the mean the input budget counts from:
# 525 hold misses at FF after routing, -50.9 ps into the slice's input
# registers (wdb_route_8). The channel has no rows, so buffers meant for it
# are legalised to its two ends: four spaced every 50 um stood in pairs
# there and clocked the strip 90 ps after the band's mean at FF, with
# -34.2 ps of hold into the slice (wdb_route_9). One buffer now stands at
# each end.
lassign [[$driver getInst] getLocation] dx dy
set row_h   [[[lindex [$block getRows] 0] getSite] getHeight]
set channel [[lindex [$block getBlockages] 0] getBBox]
set foot_y  [expr {[$channel yMin] - 2 * $row_h}]
set head_y  [expr {[$channel yMax] + $row_h}]
set flank_x [expr {$column_x0 - [um 2.0]}]
set over_y  [expr {$column_y1 + 2 * $row_h}]
set path [list $dx $dy $flank_x $dy $flank_x $over_y $::plan(mid_x) $over_y $::plan(mid_x) $foot_y]

lassign [clock_path_points $path 1] length
set count [expr {max(1, int(ceil($length / (100.0 * $::plan(dbu)))))}]
lassign [clock_chain_at $block $chain_master strip_clock $tap [lindex [clock_path_points $path $count] 1]] chain input
lassign [clock_chain $block $chain_master strip_riser_clock $input \
  $::plan(mid_x) $foot_y $::plan(mid_x) [expr {2 * $head_y - $foot_y}] 2] chain input
$end connect $input
incr count 2
set strip_net [$end getNet]
foreach iterm $strip {
  if {$iterm ne $end} {
    $iterm disconnect
    $iterm connect $strip_net
  }
}
puts "pre_cts.tcl: [llength $strip] north strip sinks on [$strip_net getName], $count buffers from $::clock_tap"

# Band: one tree each side of the column
# The builder's branch points stood east of the column while the leaves
# they fed stood west of it, so level-5 nets crossed the column: in
# wdb_route_16 clkbuf_5_18__f at (289, 8) um drove 12 leaves between x = 210
# and 261 um over 208.7 um of wire, and the latest sink came at 669.7 ps
# after the tree's balance. Each side's sinks hang on a root buffer of their
# own at their centroid, beside the column, and the builder grows a tree on
# each side, so that only the two root nets pass the column. The cts stage
# delays both roots to the latest partition and to each other.
set sides [dict create west {} east {}]
foreach iterm [$tap getITerms] {
  if {![$iterm isInputSignal] || [[$iterm getInst] getName] eq "strip_clock_buffer_0"} continue
  lassign [[$iterm getInst] getLocation] x y
  dict lappend sides [expr {$x < $column_mid ? "west" : "east"}] [list $iterm $x $y]
}
set root_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set ::band_clock_nets {}
dict for {side sinks} $sides {
  if {[llength $sinks] == 0} {
    error "pre_cts.tcl: no band sink $side of the column"
  }
  set cx 0
  set cy 0
  foreach sink $sinks {
    incr cx [lindex $sink 1]
    incr cy [lindex $sink 2]
  }
  set cx [expr {$cx / [llength $sinks]}]
  set cy [expr {$cy / [llength $sinks]}]
  set cx [expr {$side eq "west" ? min($cx, $column_x0 - [um 2.0]) : max($cx, $column_x1 + [um 2.0])}]
  lassign [clock_chain $block $root_master band_${side}_clock_branch $tap $dx $dy $dx $dy 1] - branch
  set root [odb::dbInst_create $block $root_master band_${side}_clock_root]
  $root setLocation $cx $cy
  $root setPlacementStatus PLACED
  [$root findITerm A] connect $branch
  set net [odb::dbNet_create $block band_${side}_clock]
  $net setSigType CLOCK
  [$root findITerm Y] connect $net
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  lappend ::band_clock_nets [$net getName]
  puts [format "pre_cts.tcl: %d band sinks %s of the column on %s, root at (%.1f, %.1f) um" \
          [llength $sinks] $side [$net getName] [expr {$cx * $um}] [expr {$cy * $um}]]
}
set ::strip_clock_net [$strip_net getName]

# The builder clusters clock gates, which it takes for macros, in fours
# within a diameter that it sets from the die: 334.8 um here (wdb_route_6),
# so a leaf wire could cross a third of the band. It is held to 30 um.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -distance_between_buffers 100 \
  -macro_clustering_max_diameter 30 \
  -clk_nets [list {*}$::band_clock_nets $::strip_clock_net cfg_clk]]

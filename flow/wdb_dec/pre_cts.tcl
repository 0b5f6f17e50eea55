# =============================================================================
# pre_cts.tcl  Decode partition clock tree set-up
# =============================================================================
source [file dirname [info script]]/../common/clock.tcl

# The platform estimates clock wires at 51 ohm/um, about the resistance of
# M2, while the tree is routed from M4 up; M5's figure is used instead, so the
# builder does not add buffers for resistance that the wires won't have.
set_wire_rc -clock -layer M5

set ::sram_clock_pins [sram_clock_detach]

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------
# A tree under each gate put two or three buffer levels behind it, and the
# builder then delayed the whole register tree by four buffers at its root to
# match (insertion 400.3 ps, local skew 73.8 ps). Driving only the 192 small
# gates directly left the large gated trees 60 ps behind the register tree.
# Every gate therefore drives at most gate_sinks flops directly at the
# largest ICG size: a gate with more is cloned, one clone for each group of
# nearby flops, every clone on the same clock, enable and scan enable. The
# tree then has the clock gates and the registers as leaves of one level.
set gate_sinks 24
set gate_span  [expr {round(20.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
if {$gate_master eq "NULL"} {
  error "pre_cts: ICGx4_ASAP7_75t_R not found"
}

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
  foreach group [lrange $groups 1 end] {
    set name "[$gate getName]_clone_$clones"
    set clone [odb::dbInst_create $block $gate_master $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "${name}_gclk"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    set sx 0
    set sy 0
    foreach sink $group {
      lassign $sink x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sx $x
      incr sy $y
    }
    $clone setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
    $clone setPlacementStatus PLACED
    incr clones
  }
}
puts "pre_cts: [llength $gates] clock gates at ICGx4, $clones clones added, each driving at most $gate_sinks flops within 20 um"
detailed_placement

# Only the clock root gets a tree; the flow reads the tree's arguments after
# this hook
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets clk]

# =============================================================================
# clock_groups.tcl  Sink latency by kind of clock driver
# =============================================================================
# Run through the flow's make (run RUN_SCRIPT=scripts/clock_groups.tcl) with
# CLOCK_GROUPS_STAGE naming the stage's database, such as 4_cts.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOCK_GROUPS_STAGE).odb $::env(CLOCK_GROUPS_STAGE).sdc
source scripts/clock_tree.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Group of a sink: free (no clock gate above it), gate (driven by a gate
# directly) or gate_tree (buffers between it and a gate)
proc sink_group {iterm} {
  set net [$iterm getNet]
  set depth 0
  while {$net ne "NULL" && $depth < 40} {
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [expr {$depth == 0 ? "gate" : "gate_tree"}]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
    incr depth
  }
  return free
}

set groups [dict create]
dict for {pin entry} [clock_sinks] {
  lassign $entry clock latency name
  set inst [sta::sta_to_db_inst [get_cells $name]]
  set clock_pin [$inst findITerm CLK]
  set group [expr {$clock_pin eq "NULL" ? "other" : [sink_group $clock_pin]}]
  dict lappend groups $group $latency
}

dict for {group latencies} $groups {
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  puts [format "%-9s %5d sinks, latency mean %.1f ps, least %.1f ps, most %.1f ps" $group \
    [llength $latencies] $mean [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
}

# =============================================================================
# func.sdc  Top functional mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clock clk
# -----------------------------------------------------------------------------
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# -----------------------------------------------------------------------------
# Clock cfg_clk
# -----------------------------------------------------------------------------
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk cfg_clk}]
}

# -----------------------------------------------------------------------------
# Test
# -----------------------------------------------------------------------------
# Scan shift and test mode are off in functional operation: every scan flop
# takes D, every clock gate follows its enable, the reset synchronizers are in
# the reset path and the clamps follow the sequencer.
# The flow leaves scan_en and test_mode free instead (flow.sdc), so that the
# shift paths get hold repair on the same tree and repair sees the nets that
# test_mode selects (the reset bypass net, 1.20 ns of transition across the
# die in the first top layout, sat under the case analysis).
if {![info exists ::flow_scan_free]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Tester's share of the clock period at the scan ports
set scan_share 0.1

source constraints/wdb/ocv.sdc
source constraints/wdb/interfaces.sdc
source constraints/wdb/crossings.sdc
source constraints/wdb/register_crossing.sdc

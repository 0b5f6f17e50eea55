# =============================================================================
# wdb_model.tcl  Timing model of the top at one corner
# =============================================================================
# One corner a session: with several corners loaded, the fast model takes
# the slow corner's clock-to-output.
set corner $::env(HANDOFF_CORNER)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_WDB_DB)
read_spef $::env(HANDOFF_WDB_SPEF)

# The functional constraints without the driving cell on the inputs, which
# the model would otherwise count into every arc from an input port. The
# port budgets stay, so that every timed port gets its arcs.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
report_checks -path_delay min_max -group_path_count 1 -format end
write_timing_model -library_name wdb_$corner -cell_name wdb $::env(HANDOFF_OUT)

# =============================================================================
# post_global_route.tcl  Second design repair, then the plan's routing layers
# =============================================================================
# The flow repairs slew and capacitance once on global-route parasitics, then
# routes the repaired nets again, and the reroute can lengthen nets that the
# repair had passed. In wdb_route_12 synthesis buffers (BUFx2) of u_mcast
# that drive ten loads along the south edge came out of this stage at 0.34
# to 0.37 ns of slew by this estimate, with 35 to 36 fF of wire against 17
# fF at placement, and at 0.32 to 0.38 ns at SS in sign-off (39 pins,
# wdb_signoff_3). A second pass with the same margins runs here, on the
# parasitics of the final global route, while the global-routing layers are
# still set (global_route.tcl), and the nets it changes are routed again.
proc slew_misses {label} {
  estimate_parasitics -global_routing
  set count [sta::max_slew_violation_count]
  puts [format "post_global_route.tcl: %s, %d pins over their slew limit by this estimate" $label $count]
  return $count
}

if {[slew_misses "before the second repair"] > 0 || [sta::max_capacitance_violation_count] > 0} {
  global_route -start_incremental
  repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  detailed_placement
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_second_repair.rpt
  slew_misses "after the second repair"
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

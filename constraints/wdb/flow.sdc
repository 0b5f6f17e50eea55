# =============================================================================
# flow.sdc  Top constraints for implementation
# =============================================================================
# The functional mode with scan_en free, so that the QN to SI paths get hold
# repair on the functional tree.
set ::flow_scan_free 1
source constraints/wdb/func.sdc

# scan_en and test_mode change only at the 10 ns shift clock, where the
# tester takes half the period. Its input delay here gives its tree the same 5 ns against the
# 1 ns clock. The hold bound stays at zero.
set_input_delay {*}$clk_ref -max -4000 [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_ref -min 0     [get_ports {scan_en test_mode}]

# With test_mode free, the reset synchronizer's test bypass joins cfg_rst_n to
# reg_ack through combinational cells, and the 2 ns bound from the reset pin
# less the port's 4 ns output budget can never be met. The path exists only
# through the bypass mux's test_mode input: in the functional modes sign-off
# holds test_mode low by case analysis, which disables it, and in shift mode
# the register port is timed on the shift constraints. The same holds for
# test_mode itself, whose clk-based delay above would otherwise be timed
# across to reg_ack's cfg_clk budget (-72.9 ps in the flow of wdb_route_7,
# a path that sign-off's modes do not have).
set_false_path -from [get_ports cfg_rst_n] -to [get_ports reg_ack]
set_false_path -from [get_ports test_mode] -to [get_ports reg_ack]

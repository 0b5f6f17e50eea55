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

# clk enters on the west edge. A trunk takes it to the band's center, where
# the builder's tree starts (the plan's clock section). With the builder's
# default buffer distance the register tree was 9 to 10 buffers deep (mean
# 633.6 ps); at 100 um it was 5 to 6 (567.0 ps) in wdb_cts_4.
set um [expr {1.0 / $::plan(dbu)}]
set ::clock_tap [clock_trunk clk BUFx12_ASAP7_75t_L \
  [expr {$::plan(die_w) / 2 * $um}] [expr {$::plan(band_h) / 2 * $um}] 100.0]

set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -distance_between_buffers 100 \
  -clk_nets [list $::clock_tap cfg_clk]]

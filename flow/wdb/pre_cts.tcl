# =============================================================================
# pre_cts.tcl  Top clock tree set-up
# =============================================================================
source $::env(WDB_FLOW_DIR)/../common/clock.tcl
source $::env(WDB_FLOW_DIR)/partition_clock.tcl

# Clock wires are estimated at M5's resistance, as in the partition
set_wire_rc -clock -layer M5

# The partitions and SRAMs join the tree after it is built
set ::sram_clock_pins [sram_clock_detach]
set ::partition_clock_pins [partition_clock_detach]

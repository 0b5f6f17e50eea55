# =============================================================================
# cts.tcl  Top clock tree completion and timing repair
# =============================================================================
source $::env(WDB_FLOW_DIR)/supplies.tcl

sram_clock_attach $::sram_clock_pins

# Port budgets follow the tree, so the constraints are read again before
# repair
set ::clock_tree_built 1
read_sdc $::env(WDB_SDC_FILE)
partition_clock_attach $::partition_clock_pins clk $::env(WDB_DEC_SLOW_LIB) BUFx12_ASAP7_75t_L

repair_timing_helper
detailed_placement
check_placement -verbose

connect_supplies

# =============================================================================
# cts.tcl  Decode partition clock tree completion and timing repair
# =============================================================================

# -----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# -----------------------------------------------------------------------------
sram_clock_attach $::sram_clock_pins

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again
# before repair.
set ::clock_tree_built 1
read_sdc $::env(DEC_SDC_FILE)
estimate_parasitics -placement

repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose

# Supplies of the tree and repair buffers
global_connect

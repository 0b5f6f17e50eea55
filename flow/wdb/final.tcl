# =============================================================================
# final.tcl  Top final report set-up
# =============================================================================
# The platform gives M8 and M9 no resistance, which stops the grid analysis
# (PSM-0021). The extraction rules' sheet resistances are used, with M7's
# capacitance, since these layers carry only supply straps.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01

# Patches of the via stacks that the floorplan took off the SRAM pin tracks
# are left connected to nothing (supply_patches.tcl)
source $::env(WDB_FLOW_DIR)/../common/supply_patches.tcl
supply_patches_remove

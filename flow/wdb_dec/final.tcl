# =============================================================================
# final.tcl  Decode partition final report set-up
# =============================================================================
# Patches of the via stacks that the floorplan took off the SRAM pin tracks
# are left connected to nothing (supply_patches.tcl); they go before the
# final database and its connectivity check are written.
source [file dirname [info script]]/../common/supply_patches.tcl
supply_patches_remove

# =============================================================================
# check_pin_tracks.tcl  No supply via pad on a macro pin track
# =============================================================================
# Run with the database as CHECK_PIN_DB; fails where a pad of the grid lies
# on the M4 track of an SRAM pin within 14.4 um of the macro, which the
# floorplan's pin_tracks_clear should have left free.
read_db $::env(CHECK_PIN_DB)
source [file dirname [info script]]/../flow/common/pin_tracks.tcl
set reach 14.4
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M4]
set pins  [llength [pin_tracks_macro_pins $block $layer]]
if {$pins == 0} {
  error "pin_tracks: no macro pin on M4 found"
}
set left [llength [pin_tracks_blocking $block $layer $reach]]
if {$left > 0} {
  error "pin_tracks: FAIL $left supply pads block macro pin tracks within $reach um ($pins pins)"
}
puts "pin_tracks: PASS no supply pad on the tracks of $pins macro pins within $reach um"

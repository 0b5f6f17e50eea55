# =============================================================================
# check_pin_tracks.tcl  Supply via stacks against macro pin tracks
# =============================================================================
# Run with the database as CHECK_PIN_DB. Fails where a rail segment has no
# via stack to the straps, or where a supply via with an M4 pad on the track
# of an SRAM pin within 14.4 um of the macro is anything but the only stack
# of its rail segment, which is all that the floorplan's pin_tracks_clear
# leaves there.
read_db $::env(CHECK_PIN_DB)
source [file dirname [info script]]/../flow/common/pin_tracks.tcl
set reach 14.4
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M4]
set pins  [llength [pin_tracks_macro_pins $block $layer]]
if {$pins == 0} {
  error "pin_tracks: no macro pin on M4 found"
}
set rails [pin_tracks_rail_stacks $block]
set bare 0
set sole [dict create]
dict for {rail keys} $rails {
  if {[llength $keys] == 0} {
    incr bare
  } elseif {[llength $keys] == 1} {
    dict set sole [lindex $keys 0] 1
  }
}
set blocked 0
foreach hit [pin_tracks_blocking $block $layer $reach] {
  lassign $hit box net vx vy
  if {![dict exists $sole "$net $vx $vy"]} {
    incr blocked
  }
}
if {$bare > 0 || $blocked > 0} {
  error "pin_tracks: FAIL $bare rail segments without a via stack, $blocked supply vias on macro pin tracks within $reach um ([dict size $rails] rail segments, $pins pins)"
}
puts "pin_tracks: PASS [dict size $rails] rail segments each with a via stack, no supply via on the tracks of $pins macro pins within $reach um but where it is its rail's only stack"

# =============================================================================
# pins.tcl  Decode partition signal pins on the south edge
# =============================================================================
# Pins are placed after the grid, so that no pin shares an M5 track with a
# strap.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set layer [[ord::get_db_tech] findLayer M5]

# Supply via stacks off the SRAM pin tracks (pin_tracks.tcl)
source [file dirname [info script]]/../common/pin_tracks.tcl
pin_tracks_clear 14.4

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------
# West to east: the beat bus and the clock, reset and scan enable left of
# center, the staged words under the packer, then credits, status, scan
# chains and the reload bus.
set groups {
  {bs_valid bs_lane[*] bs_head bs_data[*]}
  {clk rst_n scan_en}
  {sw_credit sw_valid sw_mask[*] sw_data[*]}
  {bs_credit[*]}
  {dec_idle lane_busy[*]}
  {scan_in[*] scan_out[*]}
  {cb_valid cb_lanes[*] cb_addr[*] cb_wdata[*] cb_desc}
}
set pitch_tracks 3
set group_gap    9

proc bit_of {name} {
  if {[regexp {\[(\d+)\]$} $name -> bit]} {
    return $bit
  }
  return 0
}

set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_pins [$bterm getName]
  }
}

set ordered {}
set taken {}
foreach group $groups {
  set members {}
  foreach pattern $group {
    set matched {}
    foreach name $signal_pins {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $name] && $name ni $taken} {
        lappend matched [list [bit_of $name] $name]
      }
    }
    if {[llength $matched] == 0} {
      error "pins: no port matches $pattern"
    }
    foreach entry [lsort -integer -index 0 $matched] {
      lappend members [lindex $entry 1]
      lappend taken [lindex $entry 1]
    }
  }
  lappend ordered $members
}
foreach name $signal_pins {
  if {$name ni $taken} {
    error "pins: port $name is in no group"
  }
}

# -----------------------------------------------------------------------------
# Free M5 tracks
# -----------------------------------------------------------------------------
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set straps [lsort -unique $straps]

set grid [$block findTrackGrid $layer]
set keepout [expr {round(0.072 * $dbu) + [$layer getWidth] / 2}]
set slots {}
foreach x [$grid getGridX] {
  if {$x < [$core xMin] || $x > [$core xMax]} continue
  set clear 1
  foreach strap $straps {
    lassign $strap x0 x1
    if {$x > $x0 - $keepout && $x < $x1 + $keepout} {
      set clear 0
      break
    }
  }
  if {$clear} {
    lappend slots $x
  }
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# Every third free track takes a pin, with a gap between groups, and the row
# of pins is centred on the edge.
set used [expr {([llength $taken] - [llength $groups]) * $pitch_tracks + ([llength $groups] - 1) * $group_gap}]
set index [expr {([llength $slots] - $used) / 2}]
if {$index < 0} {
  error "pins: [llength $taken] pins do not fit on [llength $slots] free tracks"
}
set length 0.192
foreach members $ordered {
  foreach name $members {
    set x [expr {[lindex $slots $index] / double($dbu)}]
    place_pin -pin_name $name -layer M5 -location [list $x [expr {$length / 2}]] \
      -pin_size [list [expr {[$layer getWidth] / double($dbu)}] $length] -force_to_die_boundary
    incr index $pitch_tracks
  }
  incr index [expr {$group_gap - $pitch_tracks}]
}
puts "pins: [llength $taken] signal pins on the south edge, [llength $slots] free M5 tracks"

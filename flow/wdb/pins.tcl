# =============================================================================
# pins.tcl  Port placement by interface and edge
# =============================================================================
source $::env(WDB_FLOW_DIR)/plan.tcl

set block [ord::get_db_block]
set ::placed [dict create]

# Bus bits in index order
proc bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      regexp {\[(\d+)\]$} $name -> index
      lappend names [list [expr {[info exists index] ? $index : 0}] $name]
      unset -nocomplain index
    }
  }
  return [lmap entry [lsort -integer -index 0 $names] {lindex $entry 1}]
}

proc put {name layer x y} {
  set um [expr {1.0 / $::plan(dbu)}]
  if {$layer eq "M4"} {
    set size {0.192 0.024}
  } else {
    set size {0.024 0.192}
  }
  place_pin -pin_name $name -layer $layer -location [list [expr {$x * $um}] [expr {$y * $um}]] \
    -pin_size $size -force_to_die_boundary
  dict set ::placed $name 1
}

# Tracks: M5 at 0.012 um plus 0.048 um steps, M4 likewise in y
proc m5_track {x} { return [expr {(($x - [um 0.012]) / [um 0.048]) * [um 0.048] + [um 0.012]}] }
proc m4_track {y} { return [expr {(($y - [um 0.012]) / [um 0.048]) * [um 0.048] + [um 0.012]}] }

# The grid's M5 strap pairs (pdn.tcl: 0.312 um every 5.4 um, the first
# strap centred 0.3 um past the core edge) run to within 0.3 um of the die
# edge. A pin on their tracks left the router 190 markers for its first 12
# passes, so an M5 pin moves east to the next track clear of a strap by
# 0.06 um.
proc m5_clear {x} {
  set pitch [um 5.4]
  set start [expr {$::plan(core_x0) + [um 0.3] - [um 0.06] - [um 0.06] - [um 0.012]}]
  set width [expr {[um 0.312] + 2 * [um 0.06] + [um 0.024]}]
  while {$x >= $start && ($x - $start) % $pitch < $width} {
    incr x [um 0.048]
  }
  return $x
}

# Pins of a group every step from x, each on a clear track
proc m5_row {names x step y} {
  foreach name $names {
    set x [m5_clear $x]
    put $name M5 $x $y
    incr x $step
  }
}

# =============================================================================
# North edge: ingress
# =============================================================================
# Centred over the middle channel, low data half to the west, high half to the
# east, handshake between them, one pin every fourth M5 track
set north [concat [lrange [bits {in_tdata*}] 0 127] [bits in_tvalid] [bits in_tready] \
  [bits in_tlast] [lrange [bits {in_tdata*}] 128 255]]
set pitch [um 0.192]
set x [m5_track [expr {$::plan(mid_x) - ([llength $north] - 1) * $pitch / 2}]]
m5_row $north $x $pitch $::plan(die_h)

# =============================================================================
# South edge: columns
# =============================================================================
# Column c owns one sixteenth of the edge, column 0 at the west end. Its data
# pins flank its valid and credit pins, one pin every sixth M5 track.
set col_data   [bits {col_data*}]
set col_valid  [bits {col_valid*}]
set col_credit [bits {col_credit*}]
set pitch [um 0.288]
for {set c 0} {$c < 16} {incr c} {
  set group [concat [lrange $col_data [expr {64 * $c}] [expr {64 * $c + 31}]] \
    [lindex $col_valid $c] [lindex $col_credit $c] \
    [lrange $col_data [expr {64 * $c + 32}] [expr {64 * $c + 63}]]]
  set centre [expr {$::plan(die_w) * (2 * $c + 1) / 32}]
  set x [m5_track [expr {$centre - ([llength $group] - 1) * $pitch / 2}]]
  m5_row $group $x $pitch 0
}

# clk enters between columns 7 and 8, under the column of SRAMs at the
# band's center, where the clock tree's root stands
put clk M5 [m5_clear [m5_track [expr {$::plan(die_w) / 2}]]] 0

# =============================================================================
# West edge: test, cfg_clk, resets, power handshake, register port
# =============================================================================
# From south to north, centred on the band beside the register file, crossing
# and sequencer, one pin every twelfth M4 track
# The chains of the two west partitions and the top's own enter here, and
# those of the two east partitions on the east edge, so that no chain port
# is more than half the die from its partition.
proc chain_bits {pattern chains} {
  return [lmap index $chains {lindex [bits $pattern] $index}]
}
set west_chains {0 1 2 3 4 5 6 7 16 17 18 19 20}
set east_chains {8 9 10 11 12 13 14 15}

set west [concat [lreverse [chain_bits {scan_out*} $west_chains]] [lreverse [chain_bits {scan_in*} $west_chains]] \
  [bits scan_en] [bits test_mode] [bits rst_n] [bits cfg_clk] [bits cfg_rst_n] \
  [bits pwr_good] [bits pwr_en] [bits reg_req] [bits reg_we] [bits {reg_addr*}] \
  [bits {reg_wdata*}] [bits reg_ack] [bits {reg_rdata*}]]
set pitch [um 0.576]
set y [m4_track [expr {$::plan(band_h) / 2 - ([llength $west] - 1) * $pitch / 2}]]
foreach name $west {
  put $name M4 0 $y
  incr y $pitch
}

# =============================================================================
# East edge: the east partitions' scan chains
# =============================================================================
set east [concat [lreverse [chain_bits {scan_out*} $east_chains]] [lreverse [chain_bits {scan_in*} $east_chains]]]
set y [m4_track [expr {$::plan(band_h) / 2 - ([llength $east] - 1) * $pitch / 2}]]
foreach name $east {
  put $name M4 $::plan(die_w) $y
  incr y $pitch
}

# =============================================================================
# Check
# =============================================================================
set missing {}
foreach bterm [$block getBTerms] {
  if {![dict exists $::placed [$bterm getName]]} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  error "pins.tcl: no place for [llength $missing] ports: [lrange $missing 0 9]"
}
puts "Placed [dict size $::placed] ports"

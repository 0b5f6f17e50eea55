# =============================================================================
# macros.tcl  Partition and SRAM placement
# =============================================================================
source $::env(WDB_FLOW_DIR)/plan.tcl

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocationOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Placed %-32s %-4s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] $orient \
    [expr {double([$box xMin]) / $::plan(dbu)}] [expr {double([$box yMin]) / $::plan(dbu)}] \
    [expr {double([$box xMax]) / $::plan(dbu)}] [expr {double([$box yMax]) / $::plan(dbu)}]]
}

proc find_one {pattern master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros.tcl: [llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

# =============================================================================
# Partitions
# =============================================================================
for {set k 0} {$k < 4} {incr k} {
  place_fixed [find_one u_dec$k wdb_dec] $::plan(part_x,$k) $::plan(part_y) R0
}

# =============================================================================
# Band SRAMs
# =============================================================================
# Two columns meet on the band's axis. The west column faces its pins west and
# the east column, mirrored, faces them east, toward the ingress and codebook
# logic on either side. Master codebooks sit at the bottom, the ingress buffer
# above them.
set ingress_low  [find_one {u_ingress*u_sram_low*}  fakeram_256x128]
set ingress_high [find_one {u_ingress*u_sram_high*} fakeram_256x128]
set master_0     [find_one {u_cbstore*u_master0*}   fakeram_256x64]
set master_1     [find_one {u_cbstore*u_master1*}   fakeram_256x64]

set sram_w  [[$ingress_low getMaster] getWidth]
set west_x  [expr {(($::plan(mid_x) - $sram_w) / $::plan(x_step)) * $::plan(x_step)}]
set east_x  [expr {$west_x + $sram_w}]
# The SRAMs' pins lie on the M4 tracks only with the origin on the 48 nm
# track pitch; off it, none of them had a track through its centre
# (DRT-0419), and detailed routing found no path to some (DRT-0255).
set m4_pitch [um 0.048]
set base_y  [expr {($::plan(sram_base_rows) * $::plan(row) / $m4_pitch) * $m4_pitch}]
# The ingress SRAMs stand six M4 tracks above the codebook SRAMs. Abutted,
# the router left M4 spacing markers where an ingress SRAM's lowest read-data
# pin wire met the codebook SRAM's top edge.
set upper_y [expr {$base_y + [[$master_0 getMaster] getHeight] + 6 * $m4_pitch}]

place_fixed $master_0     $west_x $base_y  R0
place_fixed $master_1     $east_x $base_y  MY
place_fixed $ingress_low  $west_x $upper_y R0
place_fixed $ingress_high $east_x $upper_y MY

set top_y [expr {$upper_y + [[$ingress_low getMaster] getHeight]}]
if {$top_y > $::plan(band_h) - [um 8.0]} {
  error "macros.tcl: the SRAM column reaches [expr {double($top_y) / $::plan(dbu)}] um, too near the band's top"
}

# =============================================================================
# pdn.tcl  Decode partition power grid and M6 bands
# =============================================================================
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_h  [expr {[$core dy] / double($dbu)}]

# -----------------------------------------------------------------------------
# M6 bands
# -----------------------------------------------------------------------------
# A third of the M6 tracks, in three bands across the whole width, carry no
# wire of the partition, so that the top can route its buses over it.
set m6 [$tech findLayer M6]
set bands $::env(DEC_M6_BANDS)
foreach {low high} $bands {
  odb::dbObstruction_create $block $m6 [$die xMin] [expr {round(($core_y0 + $low) * $dbu)}] \
    [$die xMax] [expr {round(($core_y0 + $high) * $dbu)}]
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
# Rails on M1 and M2, vertical M5 straps everywhere and horizontal M6 straps
# between the bands. The M6 straps are the block's supply pins.
#
# Inside an M6 band the supply reaches the rails only along the M5 straps, up
# to 9 um from the nearest M6 strap. With 0.12 um straps every 4.32 um the
# first run dropped 1.02% on VSS there, against 0.2% between the bands, so
# the M5 straps stand every 2.88 um instead, 1.5 times the metal, which also
# shortens the rails' run to a strap.
set strap_pitch 4.32
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.88 -offset 1.08

set edges [concat 0 $bands $core_h]
foreach {low high} $edges {
  set straps [expr {int(($high - $low - 0.768) / $strap_pitch)}]
  if {$straps < 1} continue
  set margin [expr {($high - $low - ($straps - 1) * $strap_pitch - 0.672) / 2}]
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch \
    -offset [expr {$low + $margin}] -number_of_straps $straps
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# -----------------------------------------------------------------------------
# SRAM grids
# -----------------------------------------------------------------------------
# The SRAM supply pins are M4 bars across each macro, reached from the M5
# straps that pass over it.
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $srams} {
    lappend srams [$master getName]
  }
}
define_pdn_grid -name sram -macro -cells $srams -voltage_domains CORE \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid sram -layers {M4 M5}

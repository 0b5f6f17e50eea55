# =============================================================================
# macros.tcl  Decode partition macro placement
# =============================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Origins go on the M4 pitch, which puts the fakeram pins on track, rounded
# down so that a macro never crosses the core's north edge
proc on_pitch {y} {
  set step 0.048
  return [expr {floor($y / $step + 1e-6) * $step}]
}

proc macro_size {master} {
  set cell [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$cell getWidth] / double($dbu)}] [expr {[$cell getHeight] / double($dbu)}]]
}

# -----------------------------------------------------------------------------
# Lane tables
# -----------------------------------------------------------------------------
# Lanes 0 and 1 stand on the west edge and lanes 2 and 3 on the east edge,
# stacked against the north edge, each lane's logic beside its table. The
# fakeram pins are all on the macro's west side, so the west column is
# mirrored to face the core.
set tables [macros_of fakeram7_256x32 *g_lane*u_table*]
if {[llength $tables] != 4} {
  error "macros: expected 4 lane tables, found [llength $tables]"
}
lassign [macro_size fakeram7_256x32] table_w table_h

# Stacked tables keep six M4 tracks apart. Abutted, the router left M4
# spacing markers where the upper table's lowest data pin wire met the
# lower table's edge.
set table_gap 0.288

foreach name $tables lane {0 1 2 3} {
  set row [expr {$lane % 2}]
  set y [on_pitch [expr {$core_y1 - (2 - $row) * $table_h - (1 - $row) * $table_gap}]]
  if {$lane < 2} {
    place_macro -macro_name $name -location [list $core_x0 $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list [expr {$core_x1 - $table_w}] $y] -orientation R0
  }
}

# -----------------------------------------------------------------------------
# Staging banks
# -----------------------------------------------------------------------------
# The banks sit side by side above the south band that holds the port
# registers and the output queue, pins facing each other across a channel
# for the packer.
set banks [macros_of fakeram_256x64 *u_pack*g_bank*]
if {[llength $banks] != 2} {
  error "macros: expected 2 staging banks, found [llength $banks]"
}
lassign [macro_size fakeram_256x64] bank_w bank_h

set south_band 10.8
set channel    21.6
set center     [expr {($core_x0 + $core_x1) / 2}]
set bank_y     [on_pitch [expr {$core_y0 + $south_band}]]

place_macro -macro_name [lindex $banks 0] \
  -location [list [expr {$center - $channel / 2 - $bank_w}] $bank_y] -orientation MY
place_macro -macro_name [lindex $banks 1] \
  -location [list [expr {$center + $channel / 2}] $bank_y] -orientation R0

# -----------------------------------------------------------------------------
# Lane regions
# -----------------------------------------------------------------------------
# Each lane's cells are held to its half of the core beside its table, the
# lower lanes down to the banks, so that the placer does not pull a lane to
# the middle after the beat bus. The regions are inclusive: the packer and
# the repair buffers may use them too.
set dbu_center [expr {round($center * $dbu)}]
set bank_top   [expr {round(($bank_y + $bank_h + $::env(MACRO_ROWS_HALO_Y)) * $dbu)}]

# The upper and lower lanes of each side share the height above the banks
# equally. Split at the tables' joint, the upper lanes had 40 um against the
# lower lanes' 68 um, and their logic routed with 1,100 violations left
# beside the tables' pins where the lower lanes had almost none.
set split [expr {([$core yMax] + $bank_top) / 2}]
foreach name $tables {
  set table  [$block findInst $name]
  set box    [$table getBBox]
  set prefix [string range $name 0 [expr {[string first u_table/ $name] - 1}]]
  if {[$box xMin] < $dbu_center} {
    set x0 [$core xMin]
    set x1 $dbu_center
  } else {
    set x0 $dbu_center
    set x1 [$core xMax]
  }
  if {[$box yMax] >= [$core yMax]} {
    set y0 $split
    set y1 [$core yMax]
  } else {
    set y0 $bank_top
    set y1 $split
  }
  set region [odb::dbRegion_create $block region_$prefix]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region group_$prefix]
  set members 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0 && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
      incr members
    }
  }
  puts [format "macros: region of %s, %d cells in %.2f %.2f %.2f %.2f" $prefix $members \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

foreach name [concat $tables $banks] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macros: %-40s %-3s %8.3f %8.3f %8.3f %8.3f" $name [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

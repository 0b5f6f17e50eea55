# =============================================================================
# check_faults.tcl  Faulty database copies for the own checks' selftest
# =============================================================================
# FAULT names the fault: slvt swaps every cell that has an SLVT twin to it,
# east moves u_dec1 3 um east, south moves u_dec0 10 um south, abut moves
# the lower west lane table up against the upper one, pad puts a supply via
# with an M4 pad on the track of a lane table pin, 5 um from the table.
read_db $::env(FAULT_DB)
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc move {name dx dy} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "check_faults: no instance $name"
  }
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + round($dx * $::dbu)}] [expr {$y + round($dy * $::dbu)}]
  puts "Moved $name by ($dx, $dy) um"
}

switch $::env(FAULT) {
  slvt {
    set swapped 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} twin]} continue
      set master [$db findMaster $twin]
      if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr swapped
      }
    }
    if {$swapped == 0} {
      error "check_faults: no cell could be swapped to SLVT"
    }
    puts "Swapped $swapped cells to SLVT"
  }
  east {
    move u_dec1 3.0 0.0
  }
  south {
    move u_dec0 0.0 -10.0
  }
  abut {
    set upper [$block findInst {g_lane\[1\].u_lane/u_table/u_macro}]
    set lower [$block findInst {g_lane\[0\].u_lane/u_table/u_macro}]
    if {$upper eq "NULL" || $lower eq "NULL"} {
      error "check_faults: lane tables 0 and 1 not found"
    }
    set gap [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]
    if {$gap < 0} {
      error "check_faults: lane table 0 is not below lane table 1"
    }
    move [$lower getName] 0.0 [expr {double($gap) / $dbu}]
  }
  pad {
    source [file dirname [info script]]/../flow/common/pin_tracks.tcl
    set m4 [[ord::get_db_tech] findLayer M4]
    set table [$block findInst {g_lane\[1\].u_lane/u_table/u_macro}]
    if {$table eq "NULL"} {
      error "check_faults: lane table 1 not found"
    }
    # a via of the grid that has an M4 shape, and the swire that holds it
    set found {}
    foreach pad [pin_tracks_supply_pads $block $m4] {
      lassign $pad box net
      if {$net eq "VDD"} {
        set found $box
        break
      }
    }
    if {$found eq ""} {
      error "check_faults: no VDD via with an M4 shape"
    }
    set via [$found getBlockVia]
    if {$via eq "NULL" || $via eq ""} {
      error "check_faults: the VDD via is not a block via"
    }
    set pin [lindex [pin_tracks_macro_pins $block $m4] 0]
    lassign $pin edge side p0 p1
    set x [expr {$edge + $side * round(5.0 * $dbu)}]
    set y [expr {($p0 + $p1) / 2}]
    odb::dbSBox_create [$found getSWire] $via $x $y STRIPE
    puts "Put a VDD via at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) um on a lane table pin track"
  }
  default {
    error "check_faults: no fault named $::env(FAULT)"
  }
}

write_db $::env(FAULT_OUT)

# =============================================================================
# place.tcl  Placement guides along the data flow and scan chains
# =============================================================================
source $::env(WDB_FLOW_DIR)/plan.tcl
source $::env(WDB_FLOW_DIR)/../common/scan.tcl

set block [ord::get_db_block]

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Guides: after global placement each group's cells that lie outside their
# box are spread over it, in the order of their placed positions, and
# legalization then settles them. Regions in the database would hold them
# harder, but global placement diverges with regions present (GPL-0304, a
# negative free area in every region) and legalization cannot move enough
# cells into them (DPL-0017).
proc guide {name cells x0 y0 x1 y1} {
  set outside {}
  foreach inst [lsort -unique $cells] {
    set box [$inst getBBox]
    if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} {
      lassign [$inst getLocation] x y
      lappend outside [list $x $y $inst]
    }
  }
  set count [llength $outside]
  if {$count > 0} {
    set width  [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set columns [expr {max(1, int(ceil(sqrt(double($count) * $width / $height))))}]
    set per_column [expr {int(ceil(double($count) / $columns))}]
    set sorted [lsort -integer -index 0 $outside]
    for {set c 0} {$c < $columns} {incr c} {
      set column [lsort -integer -index 1 [lrange $sorted [expr {$c * $per_column}] [expr {($c + 1) * $per_column - 1}]]]
      set r 0
      foreach entry $column {
        set inst [lindex $entry 2]
        set box [$inst getBBox]
        set x [expr {$x0 + ($c * $width + $width / 2) / $columns - [$box getDX] / 2}]
        set y [expr {$y0 + ($r * $height + $height / 2) / $per_column - [$box getDY] / 2}]
        $inst setLocation [expr {min(max($x, $x0), $x1 - [$box getDX])}] [expr {min(max($y, $y0), $y1 - [$box getDY])}]
        incr r
      }
    }
  }
  puts [format "Guide %-6s %5d cells, %5d moved in, box (%.1f, %.1f) to (%.1f, %.1f)" $name \
    [llength [lsort -unique $cells]] $count \
    [expr {double($x0) / $::plan(dbu)}] [expr {double($y0) / $::plan(dbu)}] \
    [expr {double($x1) / $::plan(dbu)}] [expr {double($y1) / $::plan(dbu)}]]
}

proc is_flop {inst} {
  return [regexp {^(S?DFF|SDF)} [[$inst getMaster] getName]]
}

# Flops that drive a net through at most four single-input cells (buffers,
# inverters), and with chain set, those cells too
proc driving_flops {net {depth 4} {chain 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      lappend found $inst
    } elseif {$depth > 0} {
      if {$chain} {
        lappend found $inst
      }
      set inputs {}
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          lappend inputs [$pin getNet]
        }
      }
      if {[llength $inputs] == 1} {
        lappend found {*}[driving_flops [lindex $inputs 0] [expr {$depth - 1}] $chain]
      }
    }
  }
  return $found
}

# Flops that a net reaches through at most two cells
proc loading_flops {net {depth 2}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      lappend found $inst
    } elseif {$depth > 0 && [[$inst getMaster] getType] ne "BLOCK"} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend found {*}[loading_flops [$pin getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# =============================================================================
# Register file, crossing and sequencer
# =============================================================================
# At the west end of the band, beside their pins
set west {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_regs|u_cdc|u_pwrseq|u_cfg_rstsync)\.} [plain_name $inst]]} {
    lappend west $inst
  }
}
guide west $west $::plan(core_x0) $::plan(core_y0) [expr {$::plan(core_x0) + [um 40.0]}] $::plan(band_h)

# =============================================================================
# Partition interfaces
# =============================================================================
# Under each partition, across its width in the top 30 um of the band: the
# beat-bus and reload-bus registers that drive its pins and the receive
# queue that takes its words from the clamps. A register that drives the pins
# of several partitions (the beat data) stays where global placement puts it,
# between them.
set owners [dict create]
for {set k 0} {$k < 4} {incr k} {
  set partition [$block findInst u_dec$k]
  set cells {}
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      foreach flop [driving_flops $net] {
        if {[regexp {^u_(split|cbstore|mcast)/} [plain_name $flop]]} {
          lappend cells $flop
        }
      }
    } else {
      foreach load [$net getITerms] {
        if {[$load getInst] eq $partition} continue
        foreach pin [[$load getInst] getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            foreach flop [loading_flops [$pin getNet]] {
              if {[string match u_mcast/* [plain_name $flop]]} {
                lappend cells $flop
              }
            }
          }
        }
      }
    }
  }
  set part_cells($k) [lsort -unique $cells]
  foreach flop $part_cells($k) {
    dict lappend owners $flop $k
  }
}

for {set k 0} {$k < 4} {incr k} {
  set cells {}
  foreach flop $part_cells($k) {
    if {[llength [dict get $owners $flop]] == 1} {
      lappend cells $flop
    }
  }
  set x0 $::plan(part_x,$k)
  guide part$k $cells $x0 [expr {$::plan(band_h) - [um 30.0]}] \
    [expr {$x0 + $::plan(part_w)}] $::plan(band_h)
}

# =============================================================================
# Column output registers
# =============================================================================
# Each column's data registers, with the inverters and port buffers between
# them and their pins, in its sixteenth of the south edge within 20 um of the
# pins
for {set c 0} {$c < 16} {incr c} {
  set cells {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^col_(data|valid)\[(\d+)\]$} $name -> kind index]} continue
    set column [expr {$kind eq "data" ? $index / 64 : $index}]
    if {$column != $c} continue
    lappend cells {*}[driving_flops [$bterm getNet] 4 1]
  }
  guide col$c $cells [expr {max($::plan(core_x0), $::plan(die_w) * $c / 16)}] \
    $::plan(core_y0) [expr {min($::plan(core_x1), $::plan(die_w) * ($c + 1) / 16)}] [um 20.0]
}

# =============================================================================
# Ingress slice and port enables
# =============================================================================
# Each handshake port group has a reset synchronizer chain and a reset leaf of
# its own, which stand with the test-mode bypass and the gate behind them
# beside the port's registers. The ingress register slice stands in the north
# strip under the ingress pins, so that the ports' paths are short stubs and
# the wire to the band gets a cycle of its own.
proc forward_cells {inst depth} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set cell [$load getInst]
      if {![$load isInputSignal] || [is_flop $cell]} continue
      if {[regexp {^u_(ingress|mcast)/} [plain_name $cell]]} continue
      lappend found $cell
      if {$depth > 1} {
        lappend found {*}[forward_cells $cell [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

proc cells_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "place.tcl: no cell matches $pattern"
  }
  return $found
}

# Synchronizer chain, its leaf, and the gates they drive
proc port_enable_cells {chain leaf} {
  set cells [concat [cells_matching "u_rstsync.first\\\[$chain\\\]*"] \
    [cells_matching "u_rstsync.second\\\[$chain\\\]*"] [cells_matching $leaf]]
  foreach flop [lrange $cells 1 end] {
    lappend cells {*}[forward_cells $flop 2]
  }
  return $cells
}

# Combinational cells in the fan-in of a flop's data and enable pins, back to
# the flops and ports that feed them. Synthesis flattens the slice into the
# top, so its control logic has no instance path to find it by.
proc fanin_cells {inst depth} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} continue
      set cell [$driver getInst]
      if {[is_flop $cell] || [[$cell getMaster] getType] eq "BLOCK"} continue
      lappend found $cell
      if {$depth > 1} {
        lappend found {*}[fanin_cells $cell [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

set north_pins {}
foreach bterm [$block getBTerms] {
  if {[string match in_t* [$bterm getName]]} {
    lappend north_pins [[$bterm getBBox] xMin] [[$bterm getBBox] xMax]
  }
}
# The slice's box reaches 50 um past the pins on each side. Held to the pins'
# 50 um, its 1,579 cells (flops, inverters, skid muxes, port buffers) filled
# the 7 um strip there, spilled east, and global routing overflowed on their
# local nets in the strip (wdb_route_5: 15,789 overflowed tiles after 15
# extra iterations, 95% at x 150 to 350 um, y 325 to 350 um).
set north_x0 [expr {[tcl::mathfunc::min {*}$north_pins] - [um 50.0]}]
set north_x1 [expr {[tcl::mathfunc::max {*}$north_pins] + [um 50.0]}]
set cells [concat [cells_matching {u_inslice.*}] [port_enable_cells 1 {rst_inslice_n*}] \
  [driving_flops [[$block findBTerm in_tready] getNet] 4 1]]
# The fan-in of every slice flop and clock gate, the beat flops' included:
# with only the control flops' fan-in, synthesis's buffers on the skid flag's
# select net stood by the band, and its path ran down a partition channel
# and back up the middle one (wdb_route_8: -507.3 ps at the final report,
# 505 ps on one wire of 88 fF).
foreach flop [cells_matching {u_inslice.*}] {
  lappend cells {*}[fanin_cells $flop 6]
}
# The beat flops' outputs: the inverter that restores the stored value's
# polarity after the scan flop's QN, and after the skid register's, the mux
# in front of the output register. Left to the
# placer, they stood in the band by the ingress buffer, so each main beat
# bit went down to its inverter and back up to its skid flop: 787 nets ran
# between the strip and the band through the 10 um middle channel, and
# global routing overflowed there (wdb_cts_5 with delay cells, 11,496
# overflowed tiles after 15 extra iterations).
foreach flop [cells_matching {u_inslice.*_beat*}] {
  lappend cells {*}[forward_cells $flop 2]
}

# The ingress input buffers. Each feeds the skid flop and the output mux, and
# left where global placement put them, 257 of them stood about 180 um south
# by the band, so each in_tdata path ran down and back up (wdb_route_8 first
# placement: -3.6 ps at placement for in_tdata[12], whose buffer stood at
# y 150 um).
foreach bterm [$block getBTerms] {
  if {![string match in_t* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    lappend cells [$iterm getInst]
  }
}
guide north $cells $north_x0 [expr {$::plan(core_y1) - $::plan(strip_h) + [um 1.0]}] \
  $north_x1 $::plan(core_y1)

for {set g 0} {$g < 4} {incr g} {
  guide enable$g [port_enable_cells [expr {$g + 2}] "rst_col_n\\\[$g\\\]*"] \
    [expr {max($::plan(core_x0), $::plan(die_w) * $g / 4)}] $::plan(core_y0) \
    [expr {min($::plan(core_x1), $::plan(die_w) * ($g + 1) / 4)}] [um 20.0]
}

# =============================================================================
# West and east edge port buffers
# =============================================================================
# The buffers of the test, reset, clock, power and register ports stand at
# their pins, so that repair buffers the long wires inside the block. Left
# free, the placer pulled the partition scan outputs' buffers 300 um east.
proc guide_edge_ports {name edge_x x0 x1} {
  set cells {}
  set low {}
  set high {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set box [$bterm getBBox]
    if {[$box xMin] > $edge_x || [$box xMax] < $edge_x || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
      if {[scan_is_buffer [$iterm getInst]]} {
        lappend cells [$iterm getInst]
      }
    }
    set low  [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
    set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
  }
  guide $name $cells $x0 [expr {$low - [um 5.0]}] $x1 [expr {$high + [um 5.0]}]
}
guide_edge_ports westports 0 $::plan(core_x0) [expr {$::plan(core_x0) + [um 8.0]}]
guide_edge_ports eastports $::plan(die_w) [expr {$::plan(core_x1) - [um 8.0]}] $::plan(core_x1)

source $::env(WDB_FLOW_DIR)/scan_stitch.tcl

# =============================================================================
# pin_tracks.tcl  Macro pin tracks kept clear of supply via stacks
# =============================================================================
# The SRAM pins are M4 stubs on one edge of each macro, 0.528 um apart. The
# grid joins the M2 rails to each M5 strap through a via stack whose M4 pad
# sits on every other rail, 0.54 um apart. The two pitches beat, so about a
# third of the pins have a pad on their own track at every strap near the
# macro. With the straps every 2.88 um, detailed routing left markers and
# shorts at the straps beside one lane table in two runs in a row (at the
# 4.32 um pitch of the run before, it had none), so each stack whose M4 pad
# blocks a pin's track within `reach` um of the macro edge loses its M3-M4
# and M4-M5 vias. Its rail keeps the M2-M3 via, and an M3 jumper along the
# strap joins it to the nearest stack of the same net in that column that
# keeps all its vias: the M3 tracks under a strap are taken by the stacks'
# pads already. Removing whole stacks instead left the rails beside the
# lane tables fed from 12 um or more away, and the drop there rose from 0.60%
# to 1.43% (wdb_dec_signoff_4).

# M4 shapes of supply via stacks: list of {sbox net x y x0 y0 x1 y1}, one per
# via box that has an M4 shape, in DBU
proc pin_tracks_supply_pads {block layer} {
  set pads {}
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL" || $via eq ""} {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] vx vy
        foreach vbox [$via getBoxes] {
          if {[$vbox getTechLayer] eq $layer} {
            lappend pads [list $box [$net getName] $vx $vy \
              [expr {$vx + [$vbox xMin]}] [expr {$vy + [$vbox yMin]}] \
              [expr {$vx + [$vbox xMax]}] [expr {$vy + [$vbox yMax]}]]
          }
        }
      }
    }
  }
  return $pads
}

# Signal pins of block masters on the layer: list of {x_edge side y_low y_high},
# side +1 where the pin wire leaves eastward and -1 westward, in DBU
proc pin_tracks_macro_pins {block layer} {
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set ibox [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} continue
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geom [$mpin getGeometry] {
          if {[$geom getTechLayer] ne $layer} continue
          set bbox [$iterm getBBox]
          if {abs([$bbox xMax] - [$ibox xMax]) < abs([$bbox xMin] - [$ibox xMin])} {
            lappend pins [list [$ibox xMax] 1 [$bbox yMin] [$bbox yMax]]
          } else {
            lappend pins [list [$ibox xMin] -1 [$bbox yMin] [$bbox yMax]]
          }
          break
        }
      }
    }
  }
  return $pins
}

# Pads that block a pin track: list of {sbox net x y}
proc pin_tracks_blocking {block layer reach} {
  set dbu   [$block getDbUnitsPerMicron]
  set reach [expr {round($reach * $dbu)}]
  set clear [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set pins  [pin_tracks_macro_pins $block $layer]
  set found {}
  foreach pad [pin_tracks_supply_pads $block $layer] {
    lassign $pad box net vx vy x0 y0 x1 y1
    foreach pin $pins {
      lassign $pin edge side p0 p1
      set dx [expr {$side > 0 ? $x0 - $edge : $edge - $x1}]
      if {$dx < 0 || $dx > $reach} continue
      set track [expr {($p0 + $p1) / 2}]
      if {$y0 < $track + $clear && $y1 > $track - $clear} {
        lappend found [list $box $net $vx $vy]
        break
      }
    }
  }
  return $found
}

# Via stacks of each rail segment: dict rail -> list of "net x y" keys of
# the M2-M3 vias on it, for every M2 rail shape of the supplies
proc pin_tracks_rail_stacks {block} {
  set m2 [[ord::get_db_tech] findLayer M2]
  set rails [dict create]
  set stacks [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    set name [$net getName]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL" || $via eq ""} {
            set via [$box getTechVia]
          }
          if {[$via getBottomLayer] eq $m2} {
            lassign [$box getViaXY] vx vy
            lappend vias($name) [list $vx $vy]
          }
        } elseif {[$box getTechLayer] eq $m2} {
          dict lappend rails "$name [$box yMin]" [list [$box xMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set result [dict create]
  dict for {key boxes} $rails {
    lassign $key name y0
    foreach box $boxes {
      dict set result "$key [lindex $box 0]" {}
    }
  }
  foreach name [array names vias] {
    foreach xy $vias($name) {
      lassign $xy vx vy
      # the rail is the M2 shape of the net that holds the via's origin
      foreach key [dict keys $rails "$name *"] {
        set y0 [lindex $key 1]
        if {$vy < $y0} continue
        foreach box [dict get $rails $key] {
          lassign $box x0 x1 y1
          if {$vy <= $y1 && $vx >= $x0 && $vx <= $x1} {
            dict lappend result "$key $x0" "$name $vx $vy"
          }
        }
      }
    }
  }
  return $result
}

# M3 box of a via (its top or bottom shape on M3), or an empty list
proc pin_tracks_via_m3 {box m3} {
  set via [$box getBlockVia]
  if {$via eq "NULL" || $via eq ""} {
    set via [$box getTechVia]
  }
  lassign [$box getViaXY] vx vy
  foreach vbox [$via getBoxes] {
    if {[$vbox getTechLayer] eq $m3} {
      return [list [expr {$vx + [$vbox xMin]}] [expr {$vx + [$vbox xMax]}]]
    }
  }
  return {}
}

# Takes the upper vias off each blocking stack and joins its rail by an M3
# jumper to the nearest whole stack of its column; returns the number of
# stacks changed. A stack with no whole stack in its column stays whole.
proc pin_tracks_clear {reach} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set m2 [$tech findLayer M2]
  set m3 [$tech findLayer M3]
  set m4 [$tech findLayer M4]
  set blocking {}
  foreach hit [pin_tracks_blocking $block $m4 $reach] {
    lassign $hit box net vx vy
    dict set blocking "$net $vx $vy" 1
  }
  set changed 0
  set kept 0
  set removed_vias 0
  set jumper_um 0.0
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    set name [$net getName]
    # stacks of the net by column: the M2-M3 vias, with their M3 extent in x
    set columns [dict create]
    set upper [dict create]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL" || $via eq ""} {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] vx vy
        set bottom [$via getBottomLayer]
        if {$bottom eq $m2} {
          dict lappend columns $vx [list $vy [pin_tracks_via_m3 $box $m3] $swire]
        } elseif {$bottom eq $m3 || $bottom eq $m4} {
          dict lappend upper "$vx $vy" $box
        }
      }
    }
    dict for {vx stacks} $columns {
      set whole {}
      set hits {}
      foreach stack $stacks {
        if {[dict exists $blocking "$name $vx [lindex $stack 0]"]} {
          lappend hits $stack
        } else {
          lappend whole [lindex $stack 0]
        }
      }
      if {[llength $hits] == 0} continue
      set whole [lsort -integer $whole]
      foreach stack $hits {
        lassign $stack vy m3x swire
        set nearest {}
        foreach wy $whole {
          if {$nearest eq "" || abs($wy - $vy) < abs($nearest - $vy)} {
            set nearest $wy
          }
        }
        if {$nearest eq "" || [llength $m3x] != 2} {
          incr kept
          continue
        }
        foreach box [dict get $upper "$vx $vy"] {
          odb::dbSBox_destroy $box
          incr removed_vias
        }
        lassign $m3x x0 x1
        odb::dbSBox_create $swire $m3 $x0 [expr {min($vy, $nearest)}] $x1 [expr {max($vy, $nearest)}] STRIPE
        set jumper_um [expr {$jumper_um + abs($nearest - $vy) / double([$block getDbUnitsPerMicron])}]
        incr changed
      }
    }
  }
  puts [format "pin_tracks: %d via stacks within %.2f um of macro pins lost %d upper vias and got M3 jumpers (%.1f um in all), %d kept whole" \
    $changed $reach $removed_vias $jumper_um $kept]
  set left [llength [pin_tracks_blocking $block $m4 $reach]]
  if {$left > 0} {
    error "pin_tracks: $left supply pads still block macro pin tracks"
  }
  return $changed
}

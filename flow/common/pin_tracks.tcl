# =============================================================================
# pin_tracks.tcl  Macro pin tracks kept clear of supply via stacks
# =============================================================================
# The SRAM pins are M4 stubs on one edge of each macro, 0.528 um apart. The
# grid joins the M2 rails to each M5 strap through a via stack whose M4 pad
# sits on every other rail, 0.54 um apart. The two pitches beat, so about a
# third of the pins have a pad on their own track at every strap near the
# macro. With the straps every 2.88 um, detailed routing left markers and
# shorts at the straps beside one lane table in two runs in a row (at the
# 4.32 um pitch of the run before, it had none), so the stacks whose M4 pad
# blocks a pin's track within `reach` um of the macro edge are removed. The
# rails there still reach the straps through the stacks on either side; a
# rail segment whose every stack would go (in the channel between the two
# staging banks, whose pins face each other) keeps its middle one, since the
# first run without that rule left those rows without VDD (PSM-0069).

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

# Removes every via of a blocking stack (M2 to M5), but for the middle one
# of a rail segment that would lose all of its stacks, and returns the
# number of stacks removed
proc pin_tracks_clear {reach} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set layer [$tech findLayer M4]
  set blocking {}
  foreach hit [pin_tracks_blocking $block $layer $reach] {
    lassign $hit box net vx vy
    dict set blocking "$net $vx $vy" 1
  }
  set stacks {}
  set kept 0
  dict for {rail keys} [pin_tracks_rail_stacks $block] {
    set hits [lmap key $keys {expr {[dict exists $blocking $key] ? $key : [continue]}}]
    if {[llength $hits] == [llength $keys] && [llength $keys] > 0} {
      set sorted [lsort -integer -index 1 $hits]
      set middle [lindex $sorted [expr {[llength $sorted] / 2}]]
      set hits [lsearch -all -inline -exact -not $sorted $middle]
      incr kept
    }
    foreach key $hits {
      dict set stacks $key 1
    }
  }
  set stack_layers {M2 M3 M4}
  set removed_vias 0
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        lassign [$box getViaXY] vx vy
        if {![dict exists $stacks "[$net getName] $vx $vy"]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL" || $via eq ""} {
          set via [$box getTechVia]
        }
        if {[[$via getBottomLayer] getName] in $stack_layers} {
          odb::dbSBox_destroy $box
          incr removed_vias
        }
      }
    }
  }
  puts [format "pin_tracks: %d via stacks (%d vias) removed within %.2f um of macro pins, %d kept as the last of their rail" \
    [dict size $stacks] $removed_vias $reach $kept]
  pin_tracks_check $reach
  return [dict size $stacks]
}

# Fails where a rail segment has no via stack, or where a stack that blocks
# a pin track is not the only one of its rail segment
proc pin_tracks_check {reach} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M4]
  set pins  [llength [pin_tracks_macro_pins $block $layer]]
  if {$pins == 0} {
    error "pin_tracks: no macro pin on M4 found"
  }
  set blocking {}
  foreach hit [pin_tracks_blocking $block $layer $reach] {
    lassign $hit box net vx vy
    dict set blocking "$net $vx $vy" 1
  }
  set bare 0
  set blocked 0
  set rails [pin_tracks_rail_stacks $block]
  dict for {rail keys} $rails {
    if {[llength $keys] == 0} {
      incr bare
    } elseif {[llength $keys] > 1} {
      foreach key $keys {
        if {[dict exists $blocking $key]} {
          incr blocked
        }
      }
    }
  }
  if {$bare > 0 || $blocked > 0} {
    error "pin_tracks: FAIL $bare rail segments without a via stack, $blocked stacks on macro pin tracks within $reach um beside other stacks ([dict size $rails] rail segments, $pins pins)"
  }
  puts "pin_tracks: PASS [dict size $rails] rail segments each with a via stack, none on the tracks of $pins macro pins within $reach um but a rail's last"
}

# =============================================================================
# clamps.tcl  Clamp cells under their partition pins
# =============================================================================
source $::env(WDB_FLOW_DIR)/plan.tcl

set block [ord::get_db_block]

# Supply via stacks off the SRAM pin tracks (pin_tracks.tcl)
source $::env(WDB_FLOW_DIR)/../common/pin_tracks.tcl
pin_tracks_clear 14.4

# =============================================================================
# Rows below the partitions
# =============================================================================
# The rows of the channel under the partitions, nearest the partitions first,
# each with the spans already taken by taps and end caps
set found {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $::plan(band_h) && [$box yMax] <= $::plan(part_y)} {
    lappend found [list [$box yMin] $row]
  }
}
set ::rows [lmap entry [lsort -integer -decreasing -index 0 $found] {lindex $entry 1}]
if {[llength $::rows] == 0} {
  error "clamps.tcl: no rows in the channel under the partitions"
}

array set ::taken {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[$box yMin] < $::plan(band_h) || [$box yMax] > $::plan(part_y)} continue
  foreach row $::rows {
    if {[[$row getBBox] yMin] == [$box yMin]} {
      lappend ::taken([$row getName]) [list [$box xMin] [$box xMax]]
    }
  }
}

proc span_free {row_name low high} {
  if {![info exists ::taken($row_name)]} {
    return 1
  }
  foreach span $::taken($row_name) {
    if {$low < [lindex $span 1] && $high > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# =============================================================================
# Clamps
# =============================================================================
# Each clamp goes into the highest row where a free place lies within 1 um of
# the point under its partition pin. The clamp and the net from the pin are
# fixed, so that the pin keeps exactly one load, its clamp.
set tolerance [um 1.0]
set worst 0
set lowest 0
set count 0
for {set k 0} {$k < 4} {incr k} {
  set partition [$block findInst u_dec$k]
  set clamps {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match "g_clamp\\\[$k\\\].u_clamp*" $name]} continue
    set net [[$inst findITerm A] getNet]
    set pin NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $partition} {
        set pin $iterm
      }
    }
    if {$pin eq "NULL" || [llength [$net getITerms]] != 2} {
      error "clamps.tcl: [$inst getName] is not the only load of a pin of u_dec$k"
    }
    set box [$pin getBBox]
    lappend clamps [list [expr {([$box xMin] + [$box xMax]) / 2}] $inst $net]
  }
  if {[llength $clamps] == 0} {
    error "clamps.tcl: no clamps found for u_dec$k"
  }

  foreach entry [lsort -integer -index 0 $clamps] {
    lassign $entry pin_x inst net
    set width [[$inst getMaster] getWidth]
    set placed 0
    set depth 0
    foreach row $::rows {
      set origin [lindex [$row getOrigin] 0]
      set site   [[$row getSite] getWidth]
      set start  [expr {$origin + (($pin_x - $width / 2 - $origin) / $site) * $site}]
      foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9} {
        set low  [expr {$start + $step * $site}]
        set high [expr {$low + $width}]
        if {abs(($low + $high) / 2 - $pin_x) > $tolerance} continue
        if {$low < [[$row getBBox] xMin] || $high > [[$row getBBox] xMax]} continue
        if {![span_free [$row getName] $low $high]} continue
        $inst setOrient [$row getOrient]
        $inst setLocation $low [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        $net setDoNotTouch 1
        lappend ::taken([$row getName]) [list $low $high]
        set worst  [expr {max($worst, abs(($low + $high) / 2 - $pin_x))}]
        set lowest [expr {max($lowest, $depth)}]
        set placed 1
        break
      }
      if {$placed} break
      incr depth
    }
    if {!$placed} {
      error "clamps.tcl: no place for [$inst getName] under its pin"
    }
    incr count
  }
}
puts [format "Placed %d clamps, at most %.3f um off their pins, in the top %d rows under the partitions" \
  $count [expr {double($worst) / $::plan(dbu)}] [expr {$lowest + 1}]]

# =============================================================================
# Clamp control
# =============================================================================
# Each partition's clamp_n and clamp reach its clamps through one buffer
# under the middle of that partition. Each keeps 2 um free to its east, into
# which repair may size it up: two fixed buffers side by side overlapped
# once one was resized (DPL-0033), and a buffer kept from repair stops the
# repair of the net that drives it (RSZ-3006). The resizer cannot buffer a
# net whose loads are fixed (RSZ-3006), so these last nets are built here and
# fixed too, and only the nets from the sequencer to the buffers are left to it.
proc control_buffer {name master_name control clamps x} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm A] connect $control
  [$buffer findITerm Y] connect $net
  foreach clamp $clamps {
    set pin [$clamp findITerm B]
    $clamp setDoNotTouch 0
    $pin disconnect
    $pin connect $net
    $clamp setDoNotTouch 1
  }
  $net setDoNotTouch 1
  return $buffer
}

proc place_near {inst x} {
  set width [[$inst getMaster] getWidth]
  foreach row $::rows {
    set origin [lindex [$row getOrigin] 0]
    set site   [[$row getSite] getWidth]
    set start  [expr {$origin + (($x - $width / 2 - $origin) / $site) * $site}]
    for {set step 0} {$step < 200} {incr step} {
      foreach low [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        set high [expr {$low + $width}]
        if {$low < [[$row getBBox] xMin] || $high > [[$row getBBox] xMax]} continue
        if {![span_free [$row getName] $low $high]} continue
        $inst setOrient [$row getOrient]
        $inst setLocation $low [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        lappend ::taken([$row getName]) [list $low [expr {$high + [um 2.0]}]]
        return
      }
    }
  }
  error "clamps.tcl: no place for [$inst getName]"
}

# The control net of partition k's clamps of one kind, found from the clamps
proc control_net {k kind} {
  set clamps {}
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "g_clamp\\\[$k\\\].u_clamp*.g_bit*.g_$kind.u_cell" [string map {\\ {}} [$inst getName]]]} {
      lappend clamps $inst
      lappend nets [[$inst findITerm B] getNet]
    }
  }
  set nets [lsort -unique $nets]
  if {[llength $clamps] == 0 || [llength $nets] != 1} {
    error "clamps.tcl: partition $k has [llength $clamps] $kind clamps on [llength $nets] control nets"
  }
  return [list [lindex $nets 0] $clamps]
}

# Each partition's clamps have a control register of their own in the
# sequencer, which the placer brings to the buffer.
for {set k 0} {$k < 4} {incr k} {
  lassign [control_net $k and] clamp_n and_clamps
  lassign [control_net $k or] clamp or_clamps
  set centre [expr {$::plan(part_x,$k) + $::plan(part_w) / 2}]
  place_near [control_buffer clamp_n_buffer_$k BUFx12f_ASAP7_75t_R $clamp_n $and_clamps $centre] $centre
  place_near [control_buffer clamp_buffer_$k BUFx2_ASAP7_75t_R $clamp $or_clamps $centre] $centre
  puts "Partition $k: [llength $and_clamps] AND and [llength $or_clamps] OR clamps behind their own control buffers"
}

# The new buffers take their supplies from the grid's connection rules
global_connect


# =============================================================================
# clock_tree.tcl  Clock latency and skew at the tree's sinks
# =============================================================================

# Sinks are the clock pins of flops and SRAMs. Clock gates are part of the
# tree, not sinks. A sink's latency is the mean of its early and late arrival
# at its active edge, so that the derates cancel, counted from the clock's
# edge at its source port.

proc clock_active_edge {vertex} {
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {setup "Reg Clk to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}

# Clock and arrival (s) of the worst path of one side, or an empty list
proc clock_arrival {vertex edge side} {
  set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
  if {$path eq "NULL" || $path eq ""} {
    return {}
  }
  # A clock pin that case analysis cuts from every clock (a clamped gate in
  # mode off) has an unclocked path: no arrival
  if {[string match "* unclocked *" [$path tag]]} {
    return {}
  }
  if {![regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock (prop|ideal)\)} [$path tag] -> clock kind]} {
    error "clock_tree: cannot read the clock of the path tag '[$path tag]'"
  }
  if {$kind ne "prop"} {
    error "clock_tree: clock $clock is ideal at [get_full_name [$vertex pin]]"
  }
  return [list $clock [$path arrival]]
}

# Dict of sinks: pin name -> {clock latency_ps instance}. Instances of the
# masters in skip are left out. Sinks that no clock reaches are counted in
# ::clock_unclocked.
proc clock_sinks {{skip {}}} {
  set sinks [dict create]
  set ::clock_unclocked 0
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  foreach pin [all_registers -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst ref_name] in $skip} continue
    set vertex [lindex [$pin vertices] 0]
    set edge [clock_active_edge $vertex]
    if {$edge eq ""} {
      error "clock_tree: no active edge found at [get_full_name $pin]"
    }
    set late  [clock_arrival $vertex $edge max]
    set early [clock_arrival $vertex $edge min]
    if {![llength $late] || ![llength $early]} {
      incr ::clock_unclocked
      continue
    }
    set clock [lindex $late 0]
    set edge_time [[sta::find_clock $clock] time $edge]
    set latency [expr {(([lindex $late 1] + [lindex $early 1]) / 2 - $edge_time) * 1e12}]
    dict set sinks [get_full_name $pin] [list $clock $latency [get_full_name $inst]]
  }
  return $sinks
}

# Per clock: {count min max mean min_pin max_pin}
proc clock_spread {sinks} {
  set spread [dict create]
  dict for {pin entry} $sinks {
    lassign $entry clock latency
    if {![dict exists $spread $clock]} {
      dict set spread $clock [list 0 $latency $latency 0.0 $pin $pin]
    }
    lassign [dict get $spread $clock] count low high sum low_pin high_pin
    if {$latency < $low} {
      set low $latency
      set low_pin $pin
    }
    if {$latency > $high} {
      set high $latency
      set high_pin $pin
    }
    dict set spread $clock [list [incr count] $low $high [expr {$sum + $latency}] $low_pin $high_pin]
  }
  dict for {clock entry} $spread {
    lassign $entry count low high sum low_pin high_pin
    dict set spread $clock [list $count $low $high [expr {$sum / $count}] $low_pin $high_pin]
  }
  return $spread
}

# Local skew: capture latency less launch latency over every pair of sinks
# on one clock joined by a data path. Returns per group
# {pairs worst_late worst_late_pair worst_early worst_early_pair}, where late
# is the capture clocked after the launch (hold side) and early before it
# (setup side). Startpoints are taken from each sink's whole fan-in cone, so
# a pair counts whether or not the mode's case analysis enables its path.
# The group of a pair is its clock, or what the command prefix group returns
# for clock, launch instance and capture instance; an empty group drops it.
# With a limit `over`, every pair whose skew exceeds it in either direction is
# appended to ::clock_pairs_over as {skew launch_pin capture_pin}.
proc clock_local_skew {sinks {group ""} {over ""}} {
  set by_instance [dict create]
  dict for {pin entry} $sinks {
    dict set by_instance [lindex $entry 2] $pin
  }
  set data_pins [dict create]
  foreach pin [all_registers -data_pins] {
    set inst [get_full_name [$pin instance]]
    if {[dict exists $by_instance $inst]} {
      dict lappend data_pins $inst $pin
    }
  }

  set result [dict create]
  dict for {inst pins} $data_pins {
    set capture_pin [dict get $by_instance $inst]
    lassign [dict get $sinks $capture_pin] clock capture
    foreach start [get_fanin -to $pins -startpoints_only -flat] {
      set start_name [get_full_name $start]
      if {![dict exists $sinks $start_name]} continue
      lassign [dict get $sinks $start_name] start_clock launch start_inst
      if {$start_clock ne $clock} continue
      set key [expr {$group eq "" ? $clock : [{*}$group $clock $start_inst $inst]}]
      if {$key eq ""} continue
      set skew [expr {$capture - $launch}]
      if {$over ne "" && abs($skew) > $over} {
        lappend ::clock_pairs_over [list $skew $start_name $capture_pin]
      }
      if {![dict exists $result $key]} {
        dict set result $key [list 0 0.0 {} 0.0 {}]
      }
      lassign [dict get $result $key] pairs late late_pair early early_pair
      incr pairs
      if {$skew > $late} {
        set late $skew
        set late_pair [list $start_name $capture_pin]
      }
      if {$skew < $early} {
        set early $skew
        set early_pair [list $start_name $capture_pin]
      }
      dict set result $key [list $pairs $late $late_pair $early $early_pair]
    }
  }
  return $result
}

# =============================================================================
# eco.tcl  Decode partition closing ECO on the routed database
# =============================================================================
# Sign-off of the routed partition found slews over the limit, a setup miss
# of a few ps on a lane's pointer loop and two M4 spacing markers that the
# router left beside the lane table SRAMs. This round repairs them on the
# final database with its extracted parasitics and reroutes only the nets
# that changed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_in.odb 6_0_eco_in.sdc

set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(DEC_ECO_SPEF)
}

proc report_state {label} {
  puts "\n== $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -violators -format end
}
report_state "before the ECO"

# Cells as they stand, to find what the repairs change
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers


# Repairs against the extracted parasitics, with margin for the slew limit
# and setup. Hold is repaired only where it misses: at a 10 ps margin the
# round on route 6 added 138 hold buffers where sign-off found hold met,
# and 1,691 nets lost their wires for a 0.5 ps setup fix (wdb_dec_eco_2).
repair_design -slew_margin 10 -verbose
repair_timing -setup -setup_margin 5 -verbose
repair_timing -hold -hold_margin 0 -verbose
detailed_placement
check_placement -verbose

# Nets on new, resized or moved cells lose their wires
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}

# So do the nets of the router's own remaining markers
set report [open $::env(DEC_ECO_DRC)]
foreach line [split [read $report] "\n"] {
  foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco.tcl: net $name of the router's report not found"
    }
    dict set nets $name $net
  }
}
close $report

foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco.tcl: [dict size $nets] nets to route again"

# Incremental global routing kept rerouting nets through the partition's
# full gcells for over an hour on 1,679 changed nets. A plain global route
# draws guides for the nets without wires only, in seconds. A few
# overflowed tiles are left to detailed routing (on route 6 the guides
# stopped on an overflow of 2).
global_route -congestion_iterations 30 -allow_congestion -verbose

# The router can stop on a pin of an untouched net that has lost its access
# points (DRT-1231). That net's wires go as well, and it is routed again.
proc eco_detailed_route {block} {
  set log $::env(LOG_DIR)/6_0_eco_route.log
  for {set round 1} {$round <= 6} {incr round} {
    set command [list detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
                   -verbose 1 -droute_end_iter 20]
    if {![catch {tee -file $log $command} message]} {
      return
    }
    if {$message ne "DRT-1231"} {
      error $message
    }
    set channel [open $log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {[llength $pins] == 0} {
      error "eco.tcl: DRT-1231 without a pin in $log"
    }
    foreach {- pin} $pins {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        error "eco.tcl: instance of $pin not found"
      }
      set net [[$inst findITerm [file tail $pin]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco.tcl: round $round, [$net getName] routed again for $pin"
    }
    global_route -congestion_iterations 30 -allow_congestion -verbose
  }
  error "eco.tcl: detailed routing still stops after 6 rounds"
}
eco_detailed_route $block

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

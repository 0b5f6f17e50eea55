# =============================================================================
# cell_growth.tcl  Cells a layout added to its netlist, by kind
# =============================================================================
# Run as
#   GROWTH_DB=<final.odb> openroad -exit -no_splash scripts/cell_growth.tcl
# Kinds follow the names that the flow's steps give their cells. Fill, decap,
# taps and macros are left out; what matches no kind is counted as logic.
read_db $::env(GROWTH_DB)

# Each kind is matched against the leaf of the instance name, after its last
# hierarchy separator. Clock tree buffers below a gated net carry the net's
# name (entry_clk_1, for one).
set kinds {
  hold       {^hold[0-9]+$}
  clock_tree {^(clkbuf|clkload|delaybuf|u_dec[0-9]+_clock|clk_trunk|strip_clock|strip_riser_clock|band_delay|band_(west|east)_clock)|_clk(_[0-9]+)?$}
  gate_clone {_clone_[0-9]+$}
  repair     {^(rebuffer|split|wire|gate|max_length|max_cap|max_slew|load_slew|place)[0-9]+$}
  ports      {^(input|output)[0-9]+$}
}
set skip {^(FILLER|DECAP|TAP|PHY_|fakeram|wdb_dec)}

set counts [dict create]
foreach {kind pattern} $kinds {
  dict set counts $kind 0
}
dict set counts logic 0
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp $skip $master] || [[$inst getMaster] isBlock]} continue
  set name [lindex [split [$inst getName] /] end]
  set found logic
  foreach {kind pattern} $kinds {
    if {[regexp $pattern $name]} {
      set found $kind
      break
    }
  }
  dict incr counts $found
  incr total
}
dict for {kind count} $counts {
  puts [format "%-10s %7d" $kind $count]
}
puts [format "%-10s %7d" total $total]

# =============================================================================
# write_netlist.tcl  Logic netlist of a layout database
# =============================================================================
read_db $::env(SCAN_ODB)

# Physical-only cells
# Fillers, decaps, taps and end caps go by their LEF class, and any other
# cell without a signal pin goes too, as in the flow's final netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    set type [$master getType]
    if {!$signal || [regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP)} $type]} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)

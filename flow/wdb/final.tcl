# =============================================================================
# final.tcl  Top final report set-up
# =============================================================================
# The platform gives M8 and M9 no resistance, which stops the grid analysis
# (PSM-0021). The extraction rules' sheet resistances are used, with M7's
# capacitance, since these layers carry only supply straps.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01

# The partition clock chains' buffers and the nets they drive were created
# with one name each, which Verilog forbids (Yosys stops on the final
# netlist). The buffers take a suffix before the netlist is written.
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regexp {^u_dec[0-9]+_clock_[0-9]+$} $name] && [[ord::get_db_block] findNet $name] ne "NULL"} {
    $inst rename "${name}_buffer"
    incr renamed
  }
}
puts "final.tcl: $renamed partition clock buffers renamed"

# ----------------------------------------------------------------------
# eqcheck_netlist.tcl   Layout netlist without scan outputs, for eqcheck
# ----------------------------------------------------------------------

# The scan outputs carry data only in layout, and the RTL ties them low.
# They leave this copy, and the flops that drove them keep their other
# loads.
read_db $::env(FLOW_IN)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
# Fill and taps carry no logic and have no timing view; a routed layout
# holds some 300,000 of them.
source [file join [file dirname [info script]] .. flow settings.tcl]
write_verilog -remove_cells [concat $fill_cells $tap_cell] [file join $::env(FLOW_OUT) gunsan_fec.v]

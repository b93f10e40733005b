# ----------------------------------------------------------------------
# final.tcl   Final database, netlists, abstract, SDC and SPEF
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]
open_stage {slow fast}
read_scenes 1

set views [report_file views]
file mkdir $views

# ----------------------------------------------------------------------
# Layout and netlists
# ----------------------------------------------------------------------

save_stage

# The plain netlist leaves out the cells that have no logic.  The one
# with supplies keeps every cell, for LVS and gate-level power.
set physical_only [concat $fill_cells $tap_cell]
write_verilog -remove_cells $physical_only [report_file $design_top.v]
write_verilog -include_pwr_gnd [report_file ${design_top}_power.v]

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers [file join $views $design_top.lef]

foreach mode {func shift} {
  set_mode $mode
  write_sdc [file join $views ${design_top}_$mode.sdc]
}
set_mode func

# One extraction serves both corners, as ASAP7 has one set of rules.
extract_timing
foreach corner {slow fast} {
  file copy -force [report_file $design_top.spef] [file join $views ${design_top}_$corner.spef]
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

stage_summary final
write_paths final
report_clock_skew > [report_file skew.rpt]
report_clock_skew -hold >> [report_file skew.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file electrical.rpt]

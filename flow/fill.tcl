# ----------------------------------------------------------------------
# fill.tcl   Filler cells in every row gap
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
open_stage

# Plain fillers only: the decap cells carry M1 that can break spacing to
# wires already routed.  Fill does not change the parasitics, so the
# routed stage's SPEF goes on with the design.
filler_placement $fill_cells
global_connect
check_placement

save_stage
file copy -force [file join [file dirname $flow_in] $design_top.spef] [report_file $design_top.spef]

# ----------------------------------------------------------------------
# global_place.tcl   First global placement, before the scan chains
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
open_stage
read_constraints func

# This placement only gives the scan chains their order.  The cells are
# placed again once the chains are in.
global_placement -timing_driven -routability_driven -density $place_density

save_stage

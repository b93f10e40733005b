# ----------------------------------------------------------------------
# move_pin.tcl   Wrong layout for the target check, pcs_valid moved
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
open_stage

# pcs_valid leaves the notch edge for the south edge, where only the AHB,
# clock, reset and test pins belong.
set x [expr {[um [[[ord::get_db_block] getDieArea] dx]] * 0.75}]
place_pin -pin_name pcs_valid -layer $pin_layer_bottom -location [list $x 0.24] -pin_size {0.024 0.48}

save_stage

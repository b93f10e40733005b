# ----------------------------------------------------------------------
# move_die.tcl   Wrong layout for the target check, die widened
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
open_stage

# The die grows by one tap pitch to the east, as a floorplan that sized
# the die from the netlist again would do.
set block [ord::get_db_block]
set die   [$block getDieArea]
set wider [odb::Rect]
$wider init [$die xMin] [$die yMin] [expr {[$die xMax] + 1080}] [$die yMax]
$block setDieArea $wider

save_stage

# ----------------------------------------------------------------------
# eco_options.tcl   laypnr's own options for the ECO stages
# ----------------------------------------------------------------------

# Sourced by the ECO repair stage when ECO_TOOL_OPTIONS names this file.
# Hold repair pads only the ends that miss the margin, since laypnr
# otherwise pads every end that meets hold narrowly, all over the
# release.  No cell is moved and the die is not placed again.
set tool_eco_repair_options {-hold_missed_only -skip_cell_moves -skip_placing_again}

# ----------------------------------------------------------------------
# layout_options.tcl   laypnr's own options for the layout stages
# ----------------------------------------------------------------------

# Sourced by flow/load.tcl when FLOW_TOOL_OPTIONS names this file.  The
# values come from flow/settings.tcl.

# clock_tree_synthesis: slew aim at the register clock pins, bound on skew
set tool_cts_options [list -max_slew $clock_slew_aim -max_skew $clock_skew_limit]

# repair_design: nets of ports under case analysis are buffered too
set tool_repair_options {-case_ports}

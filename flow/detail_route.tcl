# ----------------------------------------------------------------------
# detail_route.tcl   Detailed routing on the global guides
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]
open_stage {slow fast}
read_scenes 1

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
read_guides [file join [file dirname $flow_in] $design_top.guide]

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

# The thread count is set when the stage opens and stays pinned, so that
# a rerun gives the same wires.
lassign $signal_layers bottom_layer top_layer
detailed_route -output_drc [report_file route_drc.rpt] \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed 1 -verbose 1

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------

# The ASAP7 technology LEF carries no antenna rules, so the check finds
# nothing and no diode is ever placed.  It runs so that a platform with
# rules would show its violations here.
set antenna_count [check_antennas -report_file [report_file antenna.rpt]]
puts "detail_route  antenna violations: $antenna_count"

# ----------------------------------------------------------------------
# Save and time
# ----------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches from the design.
save_stage

set markers [open [report_file route_drc.rpt]]
set drc_count [regexp -all -line {^\s*violation type} [read $markers]]
close $markers
puts "detail_route  router violations left: $drc_count"

extract_timing
stage_summary detail_route
write_paths detail_route

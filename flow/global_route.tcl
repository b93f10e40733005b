# ----------------------------------------------------------------------
# global_route.tcl   Global routing, repair on its wires
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]
open_stage {slow fast}
read_scenes 1

# ----------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------

# The placement's trial route used 13 % of M2, 20 % of M3, 26 % of M4 and
# 10 to 20 % above, with no overflow, so every layer can keep tracks
# back for the detailed router.  M2 keeps the most, for pin access under
# the M1 rails, and M3 the next most.  Heavier settings (0.45 to 0.50 on
# M2, 0.20 to 0.25 on M4) left one to four edges over the derated
# capacity at a dense spot of the Chien unit near x = 99, y = 93 um.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set layer_adjustment {
  M2  0.35
  M3  0.25
  M4  0.15
  M5  0.15
  M6  0.15
  M7  0.15
}
foreach {layer share} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $share
}

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

global_route -congestion_report_file [report_file congestion.rpt] -verbose
estimate_parasitics -global_routing
stage_summary global_route_before_repair

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Repair on the routed estimates, then route the changed nets again.
# Extraction later reads setup better and hold worse than these estimates.
# The hold margin is 4 ps above the clock tree stage's: with the register
# gates, a scan_in port path into a flop behind a gate lost 7.5 ps from
# here to the routed design, and the Vt recovery needs 5 ps left there.
global_route -start_incremental
free_test_ports 1
repair_design
free_test_ports 0
repair_timing -setup -hold -setup_margin 10 -hold_margin 16
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file [report_file congestion_after_repair.rpt]
estimate_parasitics -global_routing

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

stage_summary global_route
write_paths global_route
write_guides [report_file $design_top.guide]

save_stage

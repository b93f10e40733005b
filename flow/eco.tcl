# ----------------------------------------------------------------------
# eco.tcl   Last timing repairs on the routed design
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]
open_stage {slow fast}
read_scenes 1
read_input_parasitics

set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ----------------------------------------------------------------------
# What is left
# ----------------------------------------------------------------------

set misses {}
foreach scene $scene_names {
  set setup [sta::worst_slack -max -scene $scene]
  set hold  [sta::worst_slack -min -scene $scene]
  if {$setup < 0 || $hold < 0} {
    lappend misses [format "%s setup %.1f hold %.1f" $scene $setup $hold]
  }
}
free_test_ports 1
with_output_to_variable electrical {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
free_test_ports 0
if {[string trim $electrical] ne ""} {
  lappend misses "slew, capacitance or fanout limits"
}

if {![llength $misses]} {
  puts "eco  nothing to mend: every scene meets setup and hold, and no limit is broken"
  save_stage
  file copy -force [file join [file dirname $flow_in] $design_top.spef] [report_file $design_top.spef]
  stage_summary eco
  exit 0
}
puts "eco  to mend: [join $misses {; }]"

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Cells as they stand, to find the nets that the repair touches.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental
free_test_ports 1
repair_design
free_test_ports 0
repair_timing -setup -hold -setup_margin 5 -hold_margin 8
detailed_placement
check_placement

# Every net on a new, resized or moved cell loses its wires and is
# routed again from new guides.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now  [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco  nets routed again: [dict size $touched]"

global_route -end_incremental -congestion_report_file [report_file congestion.rpt]
lassign $signal_layers bottom_layer top_layer
detailed_route -output_drc [report_file route_drc.rpt] \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed 1 -verbose 1

# ----------------------------------------------------------------------
# Save and time
# ----------------------------------------------------------------------

save_stage
extract_timing
stage_summary eco
write_paths eco

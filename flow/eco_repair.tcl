# ----------------------------------------------------------------------
# eco_repair.tcl   Timing repair of an ECO with the release cells in place
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] eco_query.tcl]
open_stage {slow fast}
read_scenes 1
read_input_parasitics

# Options that only the team's router takes
set tool_eco_repair_options {}
if {[info exists ::env(ECO_TOOL_OPTIONS)]} {
  source $::env(ECO_TOOL_OPTIONS)
}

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
  puts "eco_repair  nothing to mend: every scene meets setup and hold, and no limit is broken"
  save_stage
  file copy -force [file join [file dirname $flow_in] $design_top.spef] [report_file $design_top.spef]
  stage_summary eco_repair
  exit 0
}
puts "eco_repair  to mend: [join $misses {; }]"

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# The release's cells may be neither resized nor moved, so they are held
# with dont_touch and locked.  Repair then buffers and sizes only the
# cells that the ECO added.
set new_flops [eco_new_flops]
set before [dict create]
set held   [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set before $name [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![is_eco_cell $inst $new_flops]} {
    dict set held $name [$inst getPlacementStatus]
  }
}
set held_cells [lmap name [dict keys $held] { get_cells -quiet [string map {\\ {}} $name] }]
set_dont_touch $held_cells

global_route -start_incremental
free_test_ports 1
repair_design
free_test_ports 0
repair_timing -setup -hold -setup_margin 5 -hold_margin 8 {*}$tool_eco_repair_options
unset_dont_touch $held_cells

legalize_around $held

# Every net on a new or changed cell loses its wires and is routed again.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now  [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  if {[dict exists $held $name]} {
    error "eco_repair: release cell $name changed"
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco_repair  cells added or changed: $changed, nets routed again: [dict size $touched]"
route_again [dict values $touched]

# ----------------------------------------------------------------------
# Save and time
# ----------------------------------------------------------------------

save_stage
extract_timing
stage_summary eco_repair
write_paths eco_repair

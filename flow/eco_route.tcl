# ----------------------------------------------------------------------
# eco_route.tcl   Incremental routing of the nets an ECO touched
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] eco_query.tcl]
open_stage {slow fast}
read_scenes 1

set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ----------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------

# Every net on a new cell, every net whose pin was rewired and every net
# that lost a pin to the sweep loses its wires.  The rest keep theirs.
set new_flops [eco_new_flops]

global_route -start_incremental

set touched [dict create]
foreach inst [$block getInsts] {
  if {![is_eco_cell $inst $new_flops]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach list $::env(ECO_TOUCHED) {
  set source [open $list]
  foreach name [split [string trim [read $source]] \n] {
    set net [$block findNet $name]
    if {$name ne "" && $net ne "NULL"} {
      dict set touched $name $net
    }
  }
  close $source
}

set clock_nets 0
foreach net [dict values $touched] {
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_nets
  }
}
puts "eco_route  nets routed again: [dict size $touched], clock nets among them: $clock_nets"

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

route_again [dict values $touched]

set antenna_count [check_antennas -report_file [report_file antenna.rpt]]
puts "eco_route  antenna violations: $antenna_count"

# ----------------------------------------------------------------------
# Save and time
# ----------------------------------------------------------------------

save_stage

set markers [open [report_file route_drc.rpt]]
set drc_count [regexp -all -line {^\s*violation type} [read $markers]]
close $markers
puts "eco_route  router violations left: $drc_count"

set report [open [report_file route.rpt] w]
puts $report [format "%-24s %d" "nets routed again" [dict size $touched]]
puts $report [format "%-24s %d" "router violations" $drc_count]
foreach name [lsort [dict keys $touched]] {
  puts $report "routed  $name"
}
close $report

extract_timing
stage_summary eco_route
write_paths eco_route

# ----------------------------------------------------------------------
# clock_latency.tcl   Clock insertion delay and spread at one corner
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

# One corner's Liberty per session, as for the timing views, so that the
# fast figures never take slow arcs.
set corner $::env(LATENCY_CORNER)
open_corner $corner
set label [dict get {slow SS fast FF} $corner]

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# By default the functional constraints are read without their driving
# cells, as for the timing views, so the pin sees an ideal edge.  With
# LATENCY_DRIVEN=1 they are read as they stand, and the latencies then
# hold the modelled BUFx4 and its slower edge, as the port budgets do.
set driven [expr {[info exists ::env(LATENCY_DRIVEN)] && $::env(LATENCY_DRIVEN)}]
set pin_drive [expr {$driven ? "driven" : "ideal"}]
set sdc_file [file join $project_root constraints func.sdc]
if {!$driven} {
  set sdc_file [report_file func_undriven.sdc]
  write_undriven_sdc $sdc_file
}

set ::clock_tree_built 1
read_sdc $sdc_file
read_spef [file join [file dirname $flow_in] $design_top.spef]

# ----------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------

# Early and late rising arrival of a clock at a pin, in ps
proc rise_arrival {clock pin} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  set rest [string range $text [expr {$at + [string length $head]}] end]
  if {$at < 0 || [scan $rest %f:%f early late] != 2} {
    error "clock_latency: no rising $clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

# The sinks are those of the port budgets: rising-edge flops, without
# the SRAMs and the clock gates.  Every latency counts from the clock pin.
set result [open [report_file clock_latency_${corner}_$pin_drive.rpt] w]
puts $result [format "%-10s %-6s %-7s %6s %9s %9s %9s %9s" \
  clock corner pin sinks "mean ps" "min ps" "max ps" "spread ps"]

foreach clock {core_clk fab_clk} {
  set latencies {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} {
      continue
    }
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    lassign [rise_arrival $clock $pin] early late
    lappend latencies [expr {($early + $late) / 2.0}]
  }
  if {![llength $latencies]} {
    error "clock_latency: $clock reaches no register"
  }

  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set low  [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  puts $result [format "%-10s %-6s %-7s %6d %9.1f %9.1f %9.1f %9.1f" \
    $clock $label $pin_drive [llength $latencies] $mean $low $high [expr {$high - $low}]]
}
close $result

report_clock_skew > [report_file clock_skew_${corner}_$pin_drive.rpt]
report_clock_skew -hold >> [report_file clock_skew_${corner}_$pin_drive.rpt]

# ----------------------------------------------------------------------
# eco_paths.tcl   Setup and hold at the endpoints of an ECO's nets
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]
open_stage {slow fast}
read_scenes 1
read_input_parasitics

set block [ord::get_db_block]

# Every flop input on a changed net is an endpoint of the ECO
set endpoints {}
set source [open $::env(ECO_NETS)]
foreach name [split [read $source] \n] {
  set net [$block findNet [string trim $name]]
  if {[string trim $name] eq "" || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] findMTerm CLK] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
      lappend endpoints "[$inst getName]/D"
    }
  }
}
close $source
if {![llength $endpoints]} {
  error "no flop input on the changed nets"
}

set report [open [report_file eco_paths.rpt] w]
puts $report [format "%-44s %12s %12s %12s" endpoint "setup SS ps" "hold FF ps" "hold SS ps"]
foreach pin [lsort $endpoints] {
  set row [list $pin]
  foreach {scene kind} {func_slow max func_fast min func_slow min} {
    set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay $kind -scenes $scene] 0]
    if {$path eq ""} {
      error "no $kind path to $pin at $scene"
    }
    lappend row [format "%.1f" [get_property $path slack]]
  }
  puts $report [format "%-44s %12s %12s %12s" {*}$row]
}
close $report
puts [exec cat [report_file eco_paths.rpt]]

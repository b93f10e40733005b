# ----------------------------------------------------------------------
# leakage.tcl   Leakage by threshold flavour at one corner
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

# LEAKAGE_CORNER is typical, slow or fast.  Only that corner's Liberty is
# read, so every cell takes its leakage from it.
set corner_tags {typical TT slow SS fast FF}
set corner $::env(LEAKAGE_CORNER)
if {![dict exists $corner_tags $corner]} {
  error "leakage: LEAKAGE_CORNER must be one of [dict keys $corner_tags], not '$corner'"
}
set tag [dict get $corner_tags $corner]

# ----------------------------------------------------------------------
# Open
# ----------------------------------------------------------------------

open_corner $corner

# ----------------------------------------------------------------------
# Sum
# ----------------------------------------------------------------------

# Fill, tap, decap and tie cells are left out, as in the Vt mix.
set counts  [dict create SL 0 L 0 R 0 macro 0]
set leakage [dict create SL 0.0 L 0.0 R 0.0 macro 0.0]
set scene   [lindex [sta::scenes] 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master in $macro_cells} {
    set group macro
  } elseif {[regexp {^(DECAP|FILLER|TAPCELL|TIEHI|TIELO)} $master]} {
    continue
  } elseif {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> group]} {
    error "leakage: cell $master of [get_full_name $cell] has no threshold flavour"
  }
  dict incr counts $group
  dict set leakage $group [expr {[dict get $leakage $group] + 1e6 * [lindex [sta::instance_power $cell $scene] 2]}]
}

set cell_count [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
if {$cell_count == 0} {
  error "leakage: no standard cell found in $flow_in"
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set file [open [report_file leakage_$corner.rpt] w]
set lines [list \
  [format "%-10s %s" corner "$corner ($tag Liberty)"] \
  [format "%-10s %s" design $flow_in] \
  "" \
  [format "%-10s %8s %8s %12s" flavour cells "%" "leakage uW"]]
set cell_leakage 0.0
foreach group {SL L R} {
  set count [dict get $counts $group]
  set cell_leakage [expr {$cell_leakage + [dict get $leakage $group]}]
  lappend lines [format "%-10s %8d %8.1f %12.2f" $group $count [expr {100.0 * $count / $cell_count}] [dict get $leakage $group]]
}
lappend lines \
  [format "%-10s %8d %8.1f %12.2f" cells $cell_count 100.0 $cell_leakage] \
  [format "%-10s %8d %8s %12.2f" macros [dict get $counts macro] . [dict get $leakage macro]]
foreach line $lines {
  puts "leakage  $line"
  puts $file $line
}
close $file

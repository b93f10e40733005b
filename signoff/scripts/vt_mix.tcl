# ----------------------------------------------------------------------
# vt_mix.tcl   Threshold-voltage mix of the standard cells
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow load.tcl]

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

if {![file exists $flow_in]} {
  error "vt_mix: no layout $flow_in"
}
switch [file extension $flow_in] {
  .def {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
      read_lef $lef
    }
    read_def $flow_in
  }
  .odb {
    read_db $flow_in
  }
  default {
    error "vt_mix: $flow_in is neither a DEF nor a database"
  }
}

# ----------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------

# Macros, taps, fill and decaps are left out.  Every other cell must carry
# one of the platform's three flavour suffixes.
set skipped 0
set count  [dict create R 0 L 0 SL 0]
set area   [dict create R 0.0 L 0.0 SL 0.0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
      || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr skipped
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    error "vt_mix: [$inst getName] is a $name, of no known flavour"
  }
  dict incr count $flavour
  dict set area $flavour [expr {[dict get $area $flavour] + [um [$master getWidth]] * [um [$master getHeight]]}]
}

set total [expr {[dict get $count R] + [dict get $count L] + [dict get $count SL]}]
if {$total == 0} {
  error "vt_mix: no standard cells in $flow_in"
}
set total_area [expr {[dict get $area R] + [dict get $area L] + [dict get $area SL]}]

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

proc share {value all} {
  return [expr {100.0 * $value / $all}]
}

# The specification's leakage limits, as shares of the cell count
set slvt_max 25.0
set rvt_min  35.0

set slvt [share [dict get $count SL] $total]
set rvt  [share [dict get $count R] $total]

set lines {}
lappend lines "vt_mix  layout $flow_in"
lappend lines [format "vt_mix  %-6s %8s %8s %12s %8s" flavour cells "share %" "area um2" "area %"]
foreach {flavour label} {R RVT L LVT SL SLVT} {
  lappend lines [format "vt_mix  %-6s %8d %8.2f %12.2f %8.2f" $label [dict get $count $flavour] \
    [share [dict get $count $flavour] $total] [dict get $area $flavour] \
    [share [dict get $area $flavour] $total_area]]
}
lappend lines [format "vt_mix  %-6s %8d %8.2f %12.2f %8.2f" total $total 100.0 $total_area 100.0]
lappend lines "vt_mix  $skipped macros, taps, fill and decap cells left out"

set failures 0
if {$slvt <= $slvt_max} {
  lappend lines [format "vt_mix  pass  SLVT %.2f%% of cells, at most %.0f%%" $slvt $slvt_max]
} else {
  lappend lines [format "vt_mix  FAIL  SLVT %.2f%% of cells, at most %.0f%%" $slvt $slvt_max]
  incr failures
}
if {$rvt >= $rvt_min} {
  lappend lines [format "vt_mix  pass  RVT %.2f%% of cells, at least %.0f%%" $rvt $rvt_min]
} else {
  lappend lines [format "vt_mix  FAIL  RVT %.2f%% of cells, at least %.0f%%" $rvt $rvt_min]
  incr failures
}

set report [open [report_file vt_mix.rpt] w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report

if {$failures} {
  exit 1
}

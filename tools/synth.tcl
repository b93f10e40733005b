# ----------------------------------------------------------------------
# synth.tcl   Synthesis of gunsan_fec with gatesyn
# ----------------------------------------------------------------------

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings.tcl

set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
set_dont_use $dont_use_synthesis
set_tie_cells -high $tie_high -low $tie_low

# ----------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------

# Registers keep their RTL names and are neither joined nor dropped when
# they look constant or equal, so that the sign-off RTL check can pair
# them.  --same-polarity keeps each register's true value, never its
# complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Logic is optimized across the units' borders, and each cell is then put
# into its unit, so that its name starts with the unit's instance.
set_keep_hierarchy -all -across

read_rtl -top $design_top {*}$::env(SYNTH_FILES)
link_design $design_top

# The RTL's clock gates stay as written, also any that is always on.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# Enable registers behind clock gates, also inside the RTL's gated units.
# The gates' test enables come tied low and are joined to scan_en in
# layout.  The power estimate also builds the netlist without them.
set gating [expr {![info exists ::env(SYNTH_NO_GATING)]}]
if {$gating} {
  set_clock_gating -cells $clock_gate_cell -min_bits $clock_gate_min_bits -max_bits $clock_gate_max_bits
}

# The level's functional constraints: FUNC_SDC, or the 900 MHz ones
set func_sdc $root/constraints/func.sdc
if {[info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) ne ""} {
  set func_sdc [file join $root $::env(FUNC_SDC)]
}
read_sdc -read_dir /opt/signoff $func_sdc

# Port activity of a bench run, for the power estimate only
if {[info exists ::env(SYNTH_ACTIVITY)]} {
  read_activity -scope gunsan_fec_tb/dut -clock core_clk $::env(SYNTH_ACTIVITY)
}

# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------

# The level's effort, or gatesyn's default
set effort {}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
  set effort [list -effort $::env(SYNTH_EFFORT)]
}
synthesize -stages $out/stages {*}$effort
if {$gating} {
  write_hints $out/hints
}
write_register_record -flat $out/registers.tsv
report_results
report_results > $out/results.rpt
if {[info exists ::env(SYNTH_ACTIVITY)]} {
  report_results -power > $out/power.rpt
  report_power >> $out/power.rpt
}
report_cell_usage > $out/cells.rpt
report_checks -path_delay max -group_path_count 10 > $out/paths.rpt
write_netlist -flat -paths $out/$design_top.v

# ----------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------

# Counted from the netlist, where a cell's name begins with its unit's
# instance.
set netlist [open $out/$design_top.v]
set count [dict create]
set area  [dict create]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+(\S+)\s+\\?(\S+)\s+\($} $line -> cell name]} {
    continue
  }
  if {![regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit]} {
    set unit "(top)"
  }
  set lib_cell [get_lib_cells -quiet */$cell]
  set cell_area [expr {[llength $lib_cell] ? [get_property $lib_cell area] : 0.0}]
  dict incr count $unit
  dict set area $unit [expr {([dict exists $area $unit] ? [dict get $area $unit] : 0.0) + $cell_area}]
}
close $netlist

set report [open $out/units.rpt w]
puts $report [format "%-14s %8s %10s" unit cells um2]
set total_cells 0
set total_area 0.0
foreach unit [lsort [dict keys $count]] {
  puts $report [format "%-14s %8d %10.1f" $unit [dict get $count $unit] [dict get $area $unit]]
  incr total_cells [dict get $count $unit]
  set total_area [expr {$total_area + [dict get $area $unit]}]
}
puts $report [format "%-14s %8d %10.1f" total $total_cells $total_area]
close $report
puts [read [open $out/units.rpt]]

# ----------------------------------------------------------------------
# clock_balance.tcl   Delay on early clock branches after the tree
# ----------------------------------------------------------------------

# Sourced by cts.tcl once the tree and the SRAM feeds stand, with the
# level's clock_balance_* variables set.

read_scenes 1
estimate_parasitics -placement
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Latency and delay cells
# ----------------------------------------------------------------------

# Mean of the early and late rising arrival in one scene, in ps
proc scene_latency {scene pin} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock_balance: no rising core_clk arrival at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

# Register clock pins behind a unit gate, through the register gates
# that synthesis inferred, without the SRAMs
proc branch_sinks {gate} {
  set sinks {}
  foreach pin [get_fanout -from [get_pins $gate.u_cell/GCLK] -endpoints_only] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    lappend sinks $pin
  }
  if {![llength $sinks]} {
    error "clock_balance: $gate clocks no register"
  }
  return $sinks
}

# {mean min max} of the sinks' latency in one scene
proc branch_latency {sinks scene} {
  set latencies [lmap pin $sinks { scene_latency $scene $pin }]
  return [list [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] \
    [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
}

proc branch_mean {gate} {
  global branch_pins
  estimate_parasitics -placement
  return [lindex [branch_latency [dict get $branch_pins $gate] func_fast] 0]
}

# A delay cell of the first candidate before the given pins, which must
# all lie on one net.  Returns the cell.
proc insert_delay {pins label} {
  global clock_balance_cells
  insert_buffer -load_pins $pins -buffer_cell [lindex $clock_balance_cells 0] \
    -buffer_name clkdly_$label -net_name clknet_dly_$label
  set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects [lindex $pins 0]]]]
  $net setSigType CLOCK
  return [[net_driver $net] getInst]
}

proc remove_delay {delay_cell} {
  set in_net  [[lindex [signal_iterms $delay_cell in] 0] getNet]
  set out_net [[lindex [signal_iterms $delay_cell out] 0] getNet]
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $delay_cell} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm connect $in_net
  }
  odb::dbInst_destroy $delay_cell
  odb::dbNet_destroy $out_net
}

# ----------------------------------------------------------------------
# Unit-gate branches
# ----------------------------------------------------------------------

set branch_pins [dict create]
set before      [dict create]
foreach gate $clock_balance_gates {
  if {[get_cells -quiet $gate.u_cell] eq ""} {
    error "clock_balance: no unit gate $gate.u_cell"
  }
  dict set branch_pins $gate [branch_sinks $gate]
  dict set before $gate [list [branch_latency [dict get $branch_pins $gate] func_fast] \
    [branch_latency [dict get $branch_pins $gate] func_slow]]
}

set latest ""
dict for {gate values} $before {
  set mean [lindex $values 0 0]
  if {$latest eq "" || $mean > $latest} {
    set latest $mean
  }
}

# An early branch takes a chain of delay cells on its gate's CLK pin,
# one cell at a time, each the candidate that leaves the smallest gap
# to the latest branch's FF mean.  A cell that would widen the gap, or
# take the branch past the latest by more than the aim, is left out, so
# a branch may stay early by less than a cell.  A late Chien branch
# moves the hold of its FIFO's write paths onto the data.
set changes [dict create]
foreach gate $clock_balance_gates {
  dict set changes $gate {}
  set gap [expr {$latest - [lindex [dict get $before $gate] 0 0]}]
  regsub -all {[^A-Za-z0-9]+} $gate _ label
  for {set step 0} {$step < $clock_balance_depth && $gap > $clock_balance_skew} {incr step} {
    set delay_cell [insert_delay [get_pins $gate.u_cell/CLK] ${label}_$step]
    set best ""
    foreach cell $clock_balance_cells {
      replace_cell [$delay_cell getName] $cell
      set residual [expr {$latest - [branch_mean $gate]}]
      if {$residual < -$clock_balance_skew} {
        continue
      }
      if {$best eq "" || abs($residual) < abs([lindex $best 1])} {
        set best [list $cell $residual]
      }
    }
    lassign $best cell residual
    if {$best eq "" || abs($residual) >= abs($gap)} {
      remove_delay $delay_cell
      break
    }
    replace_cell [$delay_cell getName] $cell
    dict lappend changes $gate "[$delay_cell getName] $cell"
    set gap $residual
  }
}
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Leaves that launch into the capture registers
# ----------------------------------------------------------------------

# The paths into the Chien FIFO are one inverter long, and the derated
# branches below the root's leaf buffer leave them short of the hold
# margin even where the launch and capture means agree.  Every leaf net
# whose registers start such a path below clock_balance_hold_aim at FF
# therefore takes one delay cell at the input of its leaf buffer, the
# smallest candidate that lifts the worst of these paths to the aim, or
# else the largest that the bounds allow.  The worst hold path into the
# leaf's registers must keep the aim at FF, and the worst setup path out
# of them clock_balance_setup_margin at SS.
proc capture_paths {capture_pins} {
  global clock_balance_hold_aim
  return [find_timing_paths -to $capture_pins -path_delay min -scenes func_fast \
    -group_path_count [llength $capture_pins] -endpoint_path_count 1 -slack_max $clock_balance_hold_aim]
}

# Worst slack of these paths by the leaf net of their start register
proc worst_by_leaf {paths} {
  set worst [dict create]
  foreach path $paths {
    set start [get_property $path startpoint]
    if {[$start is_top_level_port]} {
      continue
    }
    set inst [[ord::get_db_block] findInst [get_full_name [$start instance]]]
    if {![is_flop $inst]} {
      continue
    }
    set leaf  [[pin_net $inst CLK] getName]
    set slack [get_property $path slack]
    if {![dict exists $worst $leaf] || $slack < [dict get $worst $leaf]} {
      dict set worst $leaf $slack
    }
  }
  return $worst
}

proc path_slack {paths} {
  if {![llength $paths]} {
    return 1e6
  }
  return [get_property [lindex $paths 0] slack]
}

# Capture registers and the early leaves
set capture_pins {}
foreach inst [$block getInsts] {
  if {![is_flop $inst]} {
    continue
  }
  foreach pattern $clock_balance_capture {
    if {[string match $pattern [$inst getName]]} {
      lappend capture_pins [get_pins "[$inst getName]/D"]
      break
    }
  }
}
if {![llength $capture_pins]} {
  error "clock_balance: no register matches $clock_balance_capture"
}
set leaf_worst [worst_by_leaf [capture_paths $capture_pins]]

# One delay cell per leaf
set leaf_rows {}
foreach leaf [lsort -dictionary [dict keys $leaf_worst]] {
  set net [$block findNet $leaf]
  set clock_pins {}
  set data_pins  {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend clock_pins [get_pins "[$inst getName]/CLK"]
      lappend data_pins  [get_pins "[$inst getName]/D"]
    }
  }
  set driver [[net_driver $net] getInst]
  set source [source_of $net]
  set source [expr {[string match *dbITerm* $source] ? [[$source getInst] getName] : [$source getName]}]
  if {[is_repeater $driver]} {
    set root_pins [get_pins "[$driver getName]/[[[lindex [signal_iterms $driver in] 0] getMTerm] getName]"]
  } else {
    set root_pins $clock_pins
  }

  # Aim and bounds
  set worst      [dict get $leaf_worst $leaf]
  set need       [expr {$clock_balance_hold_aim - $worst}]
  set setup_out  [path_slack [find_timing_paths -from $clock_pins -path_delay max -scenes func_slow]]
  set hold_in    [path_slack [find_timing_paths -to $data_pins -path_delay min -scenes func_fast]]
  set fast_limit [expr {$hold_in - $clock_balance_hold_aim}]
  set slow_limit [expr {$setup_out - $clock_balance_setup_margin}]
  set probe      [lindex $clock_pins 0]
  set fast_start [scene_latency func_fast $probe]
  set slow_start [scene_latency func_slow $probe]

  # Trial of each candidate cell
  set choice ""
  if {$fast_limit > 0 && $slow_limit > 0} {
    regsub -all {[^A-Za-z0-9]+} $leaf _ label
    set delay_cell [insert_delay $root_pins $label]
    foreach cell $clock_balance_cells {
      replace_cell [$delay_cell getName] $cell
      estimate_parasitics -placement
      set fast_delay [expr {[scene_latency func_fast $probe] - $fast_start}]
      set slow_delay [expr {[scene_latency func_slow $probe] - $slow_start}]
      if {$fast_delay > $fast_limit || $slow_delay > $slow_limit} {
        continue
      }
      if {$choice eq ""} {
        set choice [list $cell $fast_delay]
        continue
      }
      set chosen [lindex $choice 1]
      if {($chosen < $need && $fast_delay > $chosen) || ($fast_delay >= $need && $fast_delay < $chosen)} {
        set choice [list $cell $fast_delay]
      }
    }
    if {$choice eq ""} {
      remove_delay $delay_cell
    } else {
      replace_cell [$delay_cell getName] [lindex $choice 0]
      set choice "[$delay_cell getName] [lindex $choice 0]"
    }
    estimate_parasitics -placement
  }
  lappend leaf_rows [list $leaf $source [llength $clock_pins] $worst $hold_in $setup_out \
    $fast_start $slow_start $probe [expr {$choice eq "" ? "-" : $choice}]]
}
detailed_placement
estimate_parasitics -placement
set leaf_after [worst_by_leaf [capture_paths $capture_pins]]

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set report [open [report_file clock_balance.rpt] w]
puts $report "Unit-gate branches, mean of early and late sink arrival, aim $clock_balance_skew ps at FF of the latest mean"
puts $report [format "%-24s %5s  %-20s %-20s %-20s %-20s  %s" branch sinks \
  "FF before mean/min/max" "FF after" "SS before" "SS after" "cells"]
foreach gate $clock_balance_gates {
  set sinks [dict get $branch_pins $gate]
  lassign [dict get $before $gate] fast_before slow_before
  set fast_after [branch_latency $sinks func_fast]
  set slow_after [branch_latency $sinks func_slow]
  set columns {}
  foreach values [list $fast_before $fast_after $slow_before $slow_after] {
    lappend columns [format "%6.1f %6.1f %6.1f" {*}$values]
  }
  set cells [expr {[llength [dict get $changes $gate]] ? [join [dict get $changes $gate] ", "] : "-"}]
  set line [format "%-24s %5d  %-20s %-20s %-20s %-20s  %s" $gate [llength $sinks] {*}$columns $cells]
  puts $report $line
  puts "clock_balance  $line"
}

puts $report ""
puts $report "Leaves that start hold paths into $clock_balance_capture below $clock_balance_hold_aim ps at FF, worst slack and sink arrival in ps"
puts $report [format "%-30s %-26s %5s  %13s  %8s %9s  %13s  %13s  %s" leaf source sinks \
  "FF hold b/a" "hold in" "setup out" "FF arrival b/a" "SS arrival b/a" cell]
foreach row $leaf_rows {
  lassign $row leaf source sinks worst hold_in setup_out fast_start slow_start probe cell
  set after [expr {[dict exists $leaf_after $leaf] ? [format %6.1f [dict get $leaf_after $leaf]] : [format "%6s" ">aim"]}]
  set line [format "%-30s %-26s %5d  %6.1f %6s  %8.1f %9.1f  %6.1f %6.1f  %6.1f %6.1f  %s" $leaf $source $sinks \
    $worst $after $hold_in $setup_out $fast_start [scene_latency func_fast $probe] \
    $slow_start [scene_latency func_slow $probe] $cell]
  puts $report $line
  puts "clock_balance  $line"
}
close $report

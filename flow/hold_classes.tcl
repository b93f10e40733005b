# ----------------------------------------------------------------------
# hold_classes.tcl   Hold buffers by stage, mode and path class
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan_query.tcl]
open_stage {slow fast}
read_scenes 1

set block [ord::get_db_block]

# A routed stage leaves its SPEF beside the database.  Earlier ones are
# timed on placement estimates.
set spef [file join [file dirname $flow_in] $design_top.spef]
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

# ----------------------------------------------------------------------
# Stage of each buffer
# ----------------------------------------------------------------------

# Repair names its hold buffers hold<n> from one counter, so a buffer
# belongs to the first stage whose DEF holds its name.  The stage folders
# lie beside the input's own.
set stage_order {cts global_route detail_route vt_recover eco fill final}
set input_stage [file tail [file dirname [file normalize $flow_in]]]
set stage_index [lsearch -exact $stage_order $input_stage]
if {$stage_index < 0} {
  error "hold_classes: the input lies in $input_stage, which is no stage from the clock tree on"
}
set stage_root [file dirname [file dirname [file normalize $flow_in]]]

proc hold_names_in {def} {
  set names [dict create]
  set channel [open $def]
  set inside 0
  while {[gets $channel line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
      set inside 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$inside && [regexp {^\s*-\s+(hold[0-9]+)\s} $line -> name]} {
      dict set names $name 1
    }
  }
  close $channel
  if {!$inside} {
    error "hold_classes: $def has no COMPONENTS section"
  }
  return $names
}

set earlier_names {}
foreach stage [lrange $stage_order 0 [expr {$stage_index - 1}]] {
  set def [file join $stage_root $stage $design_top.def]
  if {![file readable $def]} {
    error "hold_classes: cannot read $def, so the stage of a buffer cannot be told"
  }
  lappend earlier_names $stage [hold_names_in $def]
}

proc stage_of {name} {
  global earlier_names input_stage
  foreach {stage names} $earlier_names {
    if {[dict exists $names $name]} {
      return $stage
    }
  }
  return $input_stage
}

# ----------------------------------------------------------------------
# Endpoints behind each buffer
# ----------------------------------------------------------------------

# The fan-out is followed through buffers and logic to the pins that end
# a timing path: register, latch and clock-gate inputs, SRAM inputs and
# output ports.
proc is_sequential {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL"}]
}

proc endpoint_pins {net} {
  set found {}
  set seen  [dict create]
  set nets  [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [is_sequential $inst]} {
        lappend found $iterm
      } else {
        foreach out [signal_iterms $inst out] {
          if {[$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
  }
  return $found
}

proc pin_path {term} {
  if {[string match *dbBTerm* $term]} {
    return [$term getName]
  }
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc sta_pin {path} {
  if {[string first / $path] < 0} {
    return [get_ports $path]
  }
  return [get_pins $path]
}

# ----------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------

# The kind of an endpoint pin and of a path's start.  Anything else stops
# the run, since a buffer without a class would go uncounted.
proc endpoint_kind {term} {
  if {[string match *dbBTerm* $term]} {
    return output_port
  }
  set inst [$term getInst]
  set pin  [[$term getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    return sram
  }
  if {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
    return lockup
  }
  if {[is_scan_flop $inst] && $pin eq "SI"} {
    return scan_in
  }
  if {[is_flop $inst] && $pin eq "D"} {
    return data
  }
  if {[string match ICG* [[$inst getMaster] getName]] && $pin eq "ENA"} {
    return gate
  }
  error "hold_classes: no class for endpoint [pin_path $term] ([[$inst getMaster] getName])"
}

proc start_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set inst [$pin instance]
  set cell [get_full_name [$inst liberty_cell]]
  if {[string match fake* $cell]} {
    return sram
  }
  if {[is_sequential [[ord::get_db_block] findInst [get_full_name $inst]]]} {
    return register
  }
  error "hold_classes: no class for startpoint [get_full_name $pin] ($cell)"
}

set class_names {
  scan_in:register       "scan shift-in, flop to flop"
  scan_in:port           "scan shift-in, from scan_in"
  lockup:register        "scan lockup latch"
  data:register          "register to register"
  data:sram              "SRAM output to register"
  data:port              "input port to register"
  sram:register          "register to SRAM input"
  sram:port              "input port to SRAM input"
  output_port:register   "register to output port"
  gate:register          "register to clock-gate enable"
  gate:port              "input port to clock-gate enable"
  output_port:port       "feedthrough to output port"
}

# Breakdown lines count the buffers of a class whose worst endpoint and
# worst path's start register match the patterns given.  They are part
# of their class and do not add to the total.  Every u_chien.fifo_*
# register loads the lane's tr_t or tr_gamma, but the lane passes the
# erasure unit's snapshot straight through, so most of these paths start
# at u_erasure.snapshot_* rather than in u_kes.  The first label is the
# one that the revision's target check reads.
#                 class            label                               endpoint        start
set breakdowns {
                  data:register    "Chien FIFO written from the lane"  u_chien.fifo_*  *
                  data:register    "  starting in the erasure unit"    u_chien.fifo_*  u_erasure.*
                  data:register    "  starting in the lane"            u_chien.fifo_*  u_kes.*
                  data:register    "  starting in the Chien unit"      u_chien.fifo_*  u_chien.*
}

# Scan paths matter in shift and the rest in func.  The library's hold
# arcs at SI and D hold whatever SE is, so both modes time every one.
proc class_mode {key} {
  return [expr {[string match scan_in:* $key] || [string match lockup:* $key] ? "shift" : "func"}]
}

# Worst hold path to an endpoint at the fast corner, over both modes, as
# {slack start_kind func_slack shift_slack start_instance}.
set endpoint_cache [dict create]
proc endpoint_timing {path} {
  global endpoint_cache
  if {[dict exists $endpoint_cache $path]} {
    return [dict get $endpoint_cache $path]
  }
  set slacks [dict create]
  set worst  ""
  foreach scene {func_fast shift_fast} {
    set ends [find_timing_paths -to [sta_pin $path] -path_delay min -scenes $scene -group_path_count 1]
    if {![llength $ends]} {
      dict set slacks $scene ""
      continue
    }
    set end   [lindex $ends 0]
    set slack [get_property $end slack]
    dict set slacks $scene $slack
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_property $end startpoint]]
    }
  }
  if {$worst eq ""} {
    error "hold_classes: no hold path ends at $path"
  }
  lassign $worst slack start
  set start_name [expr {[$start is_top_level_port] ? [get_full_name $start] : [get_full_name [$start instance]]}]
  set result [list $slack [start_kind $start] [dict get $slacks func_fast] [dict get $slacks shift_fast] $start_name]
  dict set endpoint_cache $path $result
  return $result
}

# ----------------------------------------------------------------------
# Classify
# ----------------------------------------------------------------------

set counts  [dict create]
set mixed   0
set buffers 0
set rows    {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold[0-9]+$} $name]} {
    continue
  }
  incr buffers
  set out [lindex [signal_iterms $inst out] 0]
  if {$out eq "" || [$out getNet] eq "NULL"} {
    error "hold_classes: $name drives no net"
  }
  set ends [endpoint_pins [$out getNet]]
  if {![llength $ends]} {
    error "hold_classes: $name reaches no endpoint"
  }

  # The buffer takes the class of the worst endpoint behind it.
  set best ""
  set keys {}
  foreach term $ends {
    set path [pin_path $term]
    set kind [endpoint_kind $term]
    lassign [endpoint_timing $path] slack start func_slack shift_slack start_name
    set key $kind:$start
    if {![dict exists $class_names $key]} {
      error "hold_classes: no class for $key at $path"
    }
    lappend keys $key
    if {$best eq "" || $slack < [lindex $best 0]} {
      set best [list $slack $key $term $func_slack $shift_slack $start_name]
    }
  }
  lassign $best slack key term func_slack shift_slack start_name
  set path [pin_path $term]
  if {[llength [lsort -unique $keys]] > 1} {
    incr mixed
  }
  set stage [stage_of $name]
  dict incr counts [list $stage $key]
  foreach {class label end_pattern start_pattern} $breakdowns {
    if {$key eq $class && [string match $end_pattern [[$term getInst] getName]] && [string match $start_pattern $start_name]} {
      dict incr counts [list $stage $label]
    }
  }
  lappend rows [list $name $stage [class_mode $key] $key $path $func_slack $shift_slack [llength $ends] $start_name]
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set stages_seen {}
foreach stage $stage_order {
  foreach item [dict keys $counts] {
    if {[lindex $item 0] eq $stage && $stage ni $stages_seen} {
      lappend stages_seen $stage
    }
  }
}

set file [open [report_file hold_classes.rpt] w]
set header [format "%-32s %-6s" class mode]
foreach stage $stages_seen {
  append header [format " %12s" $stage]
}
append header [format " %8s %7s" total share]

set lines [list \
  "input        [file normalize $flow_in]" \
  "parasitics   $parasitics" \
  "hold buffers $buffers, of which $mixed reach endpoints of more than one class" \
  "" \
  $header]
dict for {key label} $class_names {
  set line [format "%-32s %-6s" $label [class_mode $key]]
  set total 0
  foreach stage $stages_seen {
    set count [expr {[dict exists $counts [list $stage $key]] ? [dict get $counts [list $stage $key]] : 0}]
    append line [format " %12d" $count]
    incr total $count
  }
  if {$total} {
    lappend lines [format "%s %8d %6.1f%%" $line $total [expr {100.0 * $total / $buffers}]]
  }
  foreach {class label end_pattern start_pattern} $breakdowns {
    if {$class ne $key} {
      continue
    }
    set line [format "%-32s %-6s" $label [class_mode $key]]
    set total 0
    foreach stage $stages_seen {
      set count [expr {[dict exists $counts [list $stage $label]] ? [dict get $counts [list $stage $label]] : 0}]
      append line [format " %12d" $count]
      incr total $count
    }
    lappend lines [format "%s %8d %6.1f%%" $line $total [expr {100.0 * $total / $buffers}]]
  }
}
set line [format "%-32s %-6s" total ""]
foreach stage $stages_seen {
  set total 0
  dict for {item count} $counts {
    if {[lindex $item 0] eq $stage && [dict exists $class_names [lindex $item 1]]} {
      incr total $count
    }
  }
  append line [format " %12d" $total]
}
lappend lines [format "%s %8d %6.1f%%" $line $buffers 100.0]

foreach line $lines {
  puts "hold_classes  $line"
  puts $file $line
}

# One line a buffer, for tracing a count back to its paths.  The slacks
# are those of the worst endpoint at FF in each mode, "-" where the mode
# does not time it.
proc slack_text {slack} {
  return [expr {$slack eq "" ? "-" : [format %.1f $slack]}]
}

puts $file ""
puts $file [format "# %-10s %-13s %-6s %-22s %8s %8s %4s  %s" buffer stage mode class "func ps" "shift ps" ends "worst endpoint, from"]
foreach row [lsort -index 0 -dictionary $rows] {
  lassign $row name stage mode key path func_slack shift_slack count start_name
  puts $file [format "%-12s %-13s %-6s %-22s %8s %8s %4d  %s  from %s" $name $stage $mode $key \
    [slack_text $func_slack] [slack_text $shift_slack] $count $path $start_name]
}
close $file

if {$buffers == 0} {
  puts "hold_classes  no hold buffers in [file normalize $flow_in]"
}

# ----------------------------------------------------------------------
# eco_sweep.tcl   Cells that drive nothing after an ECO, removed
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan_query.tcl]
open_stage

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------

# Only logic goes: registers, gates, latches, macros, ties and physical
# cells stay even without loads.
proc is_sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [is_flop $inst]} {
    return 0
  }
  set name [$master getName]
  if {[string match ICG* $name] || [string match DLL* $name] || [string match TIE* $name]} {
    return 0
  }
  return [llength [signal_iterms $inst out]]
}

proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# Only the fan-in of the nets that the rewired pins left is looked at, so
# cells of the release that had no loads stay as they were.
set pending {}
set source [open [file join [file dirname $flow_in] old_nets.txt]]
foreach name [split [string trim [read $source]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_sweep: no net $name"
  }
  lappend pending $net
}
close $source

set removed {}
set empty   0
set lost    {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[has_loads $net]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match *dbITerm* $driver]} {
    continue
  }
  set inst [$driver getInst]
  if {![is_sweepable $inst]} {
    continue
  }
  set dead 1
  foreach iterm [signal_iterms $inst out] {
    set out [$iterm getNet]
    if {$out ne "NULL" && [has_loads $out]} {
      set dead 0
    }
  }
  if {!$dead} {
    continue
  }
  set inputs  [lmap iterm [signal_iterms $inst in] { $iterm getNet }]
  set outputs [lmap iterm [signal_iterms $inst out] { $iterm getNet }]
  lappend removed [list [$inst getName] [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
  foreach net [concat $outputs $inputs] {
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      incr empty
    } elseif {$net in $inputs} {
      lappend lost [$net getName]
      if {$net ni $pending} {
        lappend pending $net
      }
    }
  }
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set report [open [report_file sweep.rpt] w]
puts $report [format "%-24s %d" "cells removed" [llength $removed]]
puts $report [format "%-24s %d" "empty nets removed" $empty]
foreach cell [lsort -index 0 $removed] {
  puts $report [format "removed  %-40s %s" {*}$cell]
}
close $report

# Nets that lost a pin keep wires to it and are routed again.
set list [open [report_file lost_nets.txt] w]
puts $list [join [lsort -unique [lmap name $lost { expr {[[ord::get_db_block] findNet $name] ne "NULL" ? $name : [continue]} }]] \n]
close $list
puts "eco_sweep  cells removed [llength $removed], empty nets removed $empty"

save_stage

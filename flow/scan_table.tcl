# ----------------------------------------------------------------------
# scan_table.tcl   Scan chains traced through the final database
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan_query.tcl]
open_stage

set block  [ord::get_db_block]
set domain [clock_domains]

# ----------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------

# Repair and hold fixing may have put buffers and inverters between two
# elements, so each step follows the net forward through repeaters.  The
# only loads that count are SI of a scan flop, D of a lockup latch and
# this chain's scan_out, and exactly one of them must be found.
proc trace_chain {k} {
  global block lockup_latch
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    error "scan_table: chain $k has no net on scan_in\[$k\]"
  }
  set net        [$scan_in getNet]
  set elements   {}
  set inversions 0
  set seen       [dict create]
  while {1} {
    set next {}
    foreach load [forward_loads $net] {
      lassign $load term inverted
      if {[string match *dbBTerm* $term]} {
        if {[$term getName] eq "scan_out\[$k\]"} {
          lappend next [list $term $inverted]
        }
        continue
      }
      set inst [$term getInst]
      set pin  [[$term getMTerm] getName]
      if {($pin eq "SI" && [is_scan_flop $inst]) || ($pin eq "D" && [[$inst getMaster] getName] eq $lockup_latch)} {
        lappend next [list $inst $inverted]
      }
    }
    set from [expr {[llength $elements] ? [[lindex $elements end] getName] : "scan_in\[$k\]"}]
    if {[llength $next] == 0} {
      error "scan_table: chain $k stops after $from ([llength $elements] elements)"
    }
    if {[llength $next] > 1} {
      error "scan_table: chain $k splits after $from into [llength $next] branches"
    }
    lassign [lindex $next 0] element inverted
    incr inversions $inverted
    if {[string match *dbBTerm* $element]} {
      break
    }
    if {[dict exists $seen [$element getName]]} {
      error "scan_table: chain $k meets [$element getName] twice"
    }
    dict set seen [$element getName] 1
    lappend elements $element

    if {[is_scan_flop $element]} {
      incr inversions
      set net [pin_net $element QN]
    } else {
      set net [pin_net $element Q]
    }
    if {$net eq "NULL"} {
      error "scan_table: chain $k stops at the open output of [$element getName]"
    }
  }
  return [list $elements [expr {$inversions % 2}]]
}

for {set k 0} {$k < $scan_chains} {incr k} {
  set chains($k) [trace_chain $k]
}

# ----------------------------------------------------------------------
# Chain map
# ----------------------------------------------------------------------

# The map of the stage that last ordered the chains must list the same
# elements in the same order.  Names are compared without escapes, as the
# map writes them.
if {[info exists ::env(CHAIN_MAP)]} {
  set source [open $::env(CHAIN_MAP)]
  set stitched [dict create]
  foreach line [split [read $source] \n] {
    if {[regexp {^(\d+)\s+\d+\s+(\S+)} $line -> k name]} {
      dict lappend stitched $k $name
    }
  }
  close $source
  for {set k 0} {$k < $scan_chains} {incr k} {
    set traced [lmap element [lindex $chains($k) 0] { string map {\\ {}} [$element getName] }]
    set mapped [expr {[dict exists $stitched $k] ? [dict get $stitched $k] : {}}]
    if {$traced ne $mapped} {
      set position 0
      while {[lindex $traced $position] eq [lindex $mapped $position]} {
        incr position
      }
      error "scan_table: chain $k differs from the chain map at position $position\
        ([llength $traced] traced, [llength $mapped] mapped)"
    }
  }
}

# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------

set scan_flops 0
foreach inst [$block getInsts] {
  incr scan_flops [is_scan_flop $inst]
}

set table [open [report_file ${design_top}_scan_chains.rpt] w]
set order [open [report_file ${design_top}_scan_order.txt] w]
puts $order "# chain  position  instance  cell  clock"

puts $table [format "%-5s  %-12s  %-13s  %6s  %-19s  %-7s  %s" \
  chain scan_in scan_out flops clocks inverts "lockup latches"]
set on_chains 0
for {set k 0} {$k < $scan_chains} {incr k} {
  lassign $chains($k) elements inverts
  set flops    0
  set lockups  {}
  set clocks   {}
  set position 0
  foreach element $elements {
    set name  [string map {\\ {}} [$element getName]]
    set clock [dict get $domain [$element getName]]
    if {[is_scan_flop $element]} {
      incr flops
      if {[lindex $clocks end] ne $clock} {
        lappend clocks $clock
      }
    } else {
      lappend lockups $name
    }
    puts $order [format "%d  %d  %s  %s  %s" $k $position $name [[$element getMaster] getName] $clock]
    incr position
  }
  incr on_chains $flops
  puts $table [format "%-5d  %-12s  %-13s  %6d  %-19s  %-7s  %s" \
    $k "scan_in\[$k\]" "scan_out\[$k\]" $flops [join $clocks ">"] \
    [expr {$inverts ? "yes" : "no"}] [expr {[llength $lockups] ? [join $lockups] : "none"}]]
}
puts $table ""
puts $table [format "%d of %d scan flops on %d chains" $on_chains $scan_flops $scan_chains]
close $order
close $table

puts "scan_table  $on_chains of $scan_flops scan flops traced on $scan_chains chains"

# ----------------------------------------------------------------------
# eco_clock.tcl   New flops of an ECO hung on existing clock leaves
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan_query.tcl]
source [file join [file dirname [info script]] eco_query.tcl]
open_stage

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# New flops and their reference registers
# ----------------------------------------------------------------------

set new_flops [eco_new_flops]

# ----------------------------------------------------------------------
# Leaves
# ----------------------------------------------------------------------

# The tree is left as built.  A new flop joins the leaf nearest to it
# among the leaves below the same gate or clock port as its reference
# register, so it shares that register's enable and insertion delay.
proc subtree_root {net} {
  set driver [net_driver $net]
  while {$driver ne "NULL" && [string match *dbITerm* $driver] && [is_repeater [$driver getInst]]} {
    set net [[lindex [signal_iterms [$driver getInst] in] 0] getNet]
    set driver [net_driver $net]
  }
  return $net
}

proc leaves_below {net} {
  set leaves {}
  set has_flop 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      lappend leaves {*}[leaves_below [[lindex [signal_iterms $inst out] 0] getNet]]
    } elseif {[is_flop $inst]} {
      set has_flop 1
    }
  }
  if {$has_flop} {
    lappend leaves $net
  }
  return $leaves
}

proc driver_distance {net inst} {
  set driver [net_driver $net]
  if {![string match *dbITerm* $driver]} {
    return 1e12
  }
  lassign [[$driver getInst] getLocation] dx dy
  lassign [$inst getLocation] x y
  return [expr {abs($dx - $x) + abs($dy - $y)}]
}

set joined {}
foreach name $new_flops {
  set inst [$block findInst $name]
  set reference [$block findInst [eco_reference_of $name]]
  if {$inst eq "NULL" || $reference eq "NULL"} {
    error "eco_clock: $name or its reference is missing"
  }
  if {[pin_net $inst CLK] ne "NULL"} {
    error "eco_clock: $name has a clock already"
  }
  set root [subtree_root [pin_net $reference CLK]]
  set best {}
  foreach leaf [leaves_below $root] {
    set cost [driver_distance $leaf $inst]
    if {![llength $best] || $cost < [lindex $best 0]} {
      set best [list $cost $leaf]
    }
  }
  lassign $best cost leaf
  [$inst findITerm CLK] connect $leaf
  lappend joined [list $name [$root getName] [$leaf getName] [um $cost]]
}

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------

# With the clocks in place every chain element has a domain, so the chain
# map of the ECO layout can be written for the shift check.
set chains [traced_chains]
write_chain_map [report_file chains.map] $chains

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set report [open [report_file clock.rpt] w]
puts $report [format "%-36s %-28s %-28s %10s" flop "below" leaf "driver um"]
foreach row $joined {
  puts $report [format "%-36s %-28s %-28s %10.1f" {*}$row]
}
close $report
puts "eco_clock  joined [llength $joined] flops to leaves"

save_stage

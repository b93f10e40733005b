# ----------------------------------------------------------------------
# eco_scan.tcl   New flops of an ECO made scan flops and stitched
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan_query.tcl]
source [file join [file dirname [info script]] eco_query.tcl]
open_stage

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------
# New flops and their clock domains
# ----------------------------------------------------------------------

# The patch lists the new registers.  Each takes the clock domain of the
# release register named beside its name prefix in the clock file.
set new_flops [eco_new_flops]

set domain [clock_domains]
set flop_domain [dict create]
foreach name $new_flops {
  set reference [[$block findInst [eco_reference_of $name]] getName]
  dict set flop_domain $name [dict get $domain $reference]
}

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

# As in the release's scan stage: the twin is made anew under the same
# name, in the same place, and takes over the nets.
foreach name $new_flops {
  set inst   [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_cells $master]} {
    error "eco_scan: $name is a $master, which has no scan twin"
  }
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_cells $master]] "$name.scan_twin"]
  $twin setLocation {*}[$inst getLocation]
  $twin setPlacementStatus PLACED
  foreach pin {CLK D QN} {
    set net [pin_net $inst $pin]
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  set db_name [$inst getName]
  odb::dbInst_destroy $inst
  $twin rename $db_name
}

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------

# The release has 12 chains within one flop of each other.  Each new
# flop goes in front of a flop of its own clock domain, in the chain and
# at the link that it lengthens least, and no chain may end up more than
# one flop longer than the shortest.
set chains [traced_chains]
set lengths {}
foreach chain $chains {
  lappend lengths [llength [lmap element $chain { expr {[is_scan_flop $element] ? 1 : [continue]} }]]
}
set total [expr [join $lengths +] + [llength $new_flops]]
set longest [expr {($total + [llength $chains] - 1) / [llength $chains]}]
set shortest [expr {$total / [llength $chains]}]
puts "eco_scan  chain flops before: $lengths, after at most $longest and at least $shortest"

proc center {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {$x + [[$inst getMaster] getWidth] / 2}] [expr {$y + [[$inst getMaster] getHeight] / 2}]]
}

proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# The scan enable comes from the branch of the nearest release flop, so
# that the new pin adds a short wire to a net that the tree already
# drives.
set release_flops [lmap inst [$block getInsts] { expr {[is_scan_flop $inst] && [plain_name $inst] ni $new_flops ? $inst : [continue]} }]

proc nearest_scan_flop {inst} {
  set best {}
  foreach flop $::release_flops {
    set cost [distance $flop $inst]
    if {![llength $best] || $cost < [lindex $best 0]} {
      set best [list $cost $flop]
    }
  }
  return [lindex $best 1]
}

# The fab_clk flops have few chains to choose from, so they go first.
set order [lsort -command {apply {{a b} {
  expr {([dict get $::flop_domain $a] eq "fab_clk" ? 0 : 1) - ([dict get $::flop_domain $b] eq "fab_clk" ? 0 : 1)}
}}} $new_flops]

set stitched {}
set remaining [llength $order]
foreach name $order {
  set inst [$block findInst $name]
  set clock [dict get $flop_domain $name]

  # Chains below the shortest length must take a flop when the flops
  # left are just enough for them.
  set short {}
  for {set k 0} {$k < [llength $chains]} {incr k} {
    if {[lindex $lengths $k] < $shortest} {
      lappend short $k
    }
  }
  set best {}
  for {set k 0} {$k < [llength $chains]} {incr k} {
    if {[lindex $lengths $k] >= $longest || ([llength $short] >= $remaining && $k ni $short)} {
      continue
    }
    set chain [lindex $chains $k]
    for {set p 1} {$p < [llength $chain]} {incr p} {
      set before [lindex $chain [expr {$p - 1}]]
      set after  [lindex $chain $p]
      if {![is_scan_flop $before] || ![is_scan_flop $after]} {
        continue
      }
      if {[dict get $domain [$before getName]] ne $clock || [dict get $domain [$after getName]] ne $clock} {
        continue
      }
      set cost [expr {[distance $before $inst] + [distance $inst $after] - [distance $before $after]}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $k $p]
      }
    }
  }
  if {![llength $best]} {
    error "eco_scan: no chain takes $name ($clock)"
  }
  lassign $best cost k p
  set chain [lindex $chains $k]
  set after [lindex $chain $p]

  # The new flop takes the shift data that its successor had, and its QN
  # net feeds that successor's SI.
  set shift_net [pin_net $after SI]
  [$after findITerm SI] disconnect
  [$inst findITerm SI] connect $shift_net
  set out [pin_net $inst QN]
  if {$out eq "NULL"} {
    set out [odb::dbNet_create $block "$::env(ECO_PREFIX)_scan_[llength $stitched]"]
    [$inst findITerm QN] connect $out
  }
  [$after findITerm SI] connect $out
  [$inst findITerm SE] connect [pin_net [nearest_scan_flop $inst] SE]

  lset chains $k [linsert $chain $p $inst]
  lset lengths $k [expr {[lindex $lengths $k] + 1}]
  incr remaining -1
  lappend stitched [list $name $k $p [plain_name $after] [um $cost]]
}

# ----------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------

# The scan twins are wider than the flops they replace.  Only new cells
# may move.
set new_cells [lmap inst [$block getInsts] { expr {[is_eco_cell $inst $new_flops] ? $inst : [continue]} }]
legalize_around [release_cells $new_cells]

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set report [open [report_file scan.rpt] w]
puts $report "chain flops after: $lengths"
puts $report [format "%-36s %5s %8s  %-36s %10s" flop chain position "in front of" "added um"]
foreach row $stitched {
  puts $report [format "%-36s %5d %8d  %-36s %10.1f" {*}$row]
}
close $report
puts "eco_scan  stitched [llength $stitched] flops, chain flops after: $lengths"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "eco_scan: chains differ by more than one flop"
}

save_stage

# ----------------------------------------------------------------------
# spare_extra.tcl   Extra spare modules in the kept placement
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan_query.tcl]
source [file join [file dirname [info script]] spare_module.tcl]
open_stage

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

if {![info exists spare_extra]} {
  error "spare_extra: the level sets no spare_extra modules"
}

# ----------------------------------------------------------------------
# Keep-outs, rows and occupied sites
# ----------------------------------------------------------------------

# The macros with their halos and the hard blockages, as for the grid.
# Every placed cell is in the way as well, since the placement is kept.
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box  [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    set grow [list $macro_halo $macro_halo $macro_halo $macro_halo]
  } else {
    set grow [list [um [$halo xMin]] [um [$halo yMin]] [um [$halo xMax]] [um [$halo yMax]]]
  }
  lappend keepouts [list \
    [expr {[um [$box xMin]] - [lindex $grow 0]}] [expr {[um [$box yMin]] - [lindex $grow 1]}] \
    [expr {[um [$box xMax]] + [lindex $grow 2]}] [expr {[um [$box yMax]] + [lindex $grow 3]}]]
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keepouts [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [format %.3f [um [$box yMin]]] [list [um [$box xMin]] [um [$box xMax]] [$row getOrient]]
}
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set core_x0    [um [[$block getCoreArea] xMin]]

proc row_orient {y x0 x1} {
  global rows
  set key [format %.3f $y]
  if {![dict exists $rows $key]} {
    return {}
  }
  foreach span [dict get $rows $key] {
    lassign $span left right orient
    if {$x0 >= $left - 1e-6 && $x1 <= $right + 1e-6} {
      return $orient
    }
  }
  return {}
}

proc overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 - 1e-6 && $a0 < $x1 - 1e-6 && $y0 < $b1 - 1e-6 && $b0 < $y1 - 1e-6} {
      return 1
    }
  }
  return 0
}

# Boxes of the placed cells near each listed place
set search 4.0
set taken {}
foreach {name group x y} $spare_extra {
  lappend taken {*}[lmap inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]
        || [um [$box xMax]] < $x - $search - 6.0 || [um [$box xMin]] > $x + $search + 6.0
        || [um [$box yMax]] < $y - $search - 1.0 || [um [$box yMin]] > $y + $search + 1.0} {
      continue
    }
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
  }]
}

# ----------------------------------------------------------------------
# Module shape
# ----------------------------------------------------------------------

set row_width {0.0 0.0}
foreach {role cell row tie} $spare_cells {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "spare_extra: no cell $cell"
  }
  lset row_width $row [expr {[lindex $row_width $row] + [um [$master getWidth]]}]
}
set module_width [tcl::mathfunc::max {*}$row_width]

# ----------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------

# Each module takes the clear place nearest its listed lower left corner,
# on whole sites and rows, one site clear of every keep-out, on free sites
# only and clear of the modules placed before it.
set steps {}
set reach_sites [expr {int($search / $site_width)}]
set reach_rows  [expr {int($search / $row_height)}]
for {set dy -$reach_rows} {$dy <= $reach_rows} {incr dy} {
  for {set dx -$reach_sites} {$dx <= $reach_sites} {incr dx} {
    lappend steps [list [expr {hypot($dx * $site_width, $dy * $row_height)}] $dx $dy]
  }
}
set steps [lsort -real -index 0 $steps]

set row_ys [lsort -real [dict keys $rows]]
set places {}
foreach {name group x y} $spare_extra {
  set lower [lindex $row_ys 0]
  foreach row_y $row_ys {
    if {abs($row_y - $y) < abs($lower - $y)} {
      set lower $row_y
    }
  }
  set left [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]

  set found {}
  foreach step $steps {
    lassign $step distance dx dy
    set try_left  [expr {$left + $dx * $site_width}]
    set try_lower [expr {$lower + $dy * $row_height}]
    set try_right [expr {$try_left + $module_width}]
    set try_upper [expr {$try_lower + 2 * $row_height}]
    set orients [list [row_orient $try_lower $try_left $try_right] \
                      [row_orient [expr {$try_lower + $row_height}] $try_left $try_right]]
    if {"" in $orients} {
      continue
    }
    set margin [list [expr {$try_left - $site_width}] $try_lower [expr {$try_right + $site_width}] $try_upper]
    set body   [list $try_left $try_lower $try_right $try_upper]
    if {[overlaps $margin $keepouts] || [overlaps $body $taken]} {
      continue
    }
    set found [list $name $group $try_left $try_lower $orients $distance]
    break
  }
  if {![llength $found]} {
    error "spare_extra: no clear place for $name within $search um of ($x, $y)"
  }
  lappend places $found
  lappend taken [list [lindex $found 2] [lindex $found 3] \
    [expr {[lindex $found 2] + $module_width}] [expr {[lindex $found 3] + 2 * $row_height}]]
}

# ----------------------------------------------------------------------
# Clock and scan enable
# ----------------------------------------------------------------------

# The counters' unit gate, as the grid's rule takes it
set counter_gate [$block findInst $spare_extra_gate]
if {$counter_gate eq "NULL"} {
  error "spare_extra: no unit gate $spare_extra_gate"
}
set clock_net [pin_net $counter_gate GCLK]

# scan_en already fans out through a buffer tree, so each flop takes the
# nearest net of that tree that carries it uninverted.
set enable_nets {}
foreach net [repeater_nets [[$block findBTerm scan_en] getNet]] {
  set inverted 0
  set driver [net_driver $net]
  while {[string match *dbITerm* $driver]} {
    set inverted [expr {$inverted ^ [string match INV* [[[$driver getInst] getMaster] getName]]}]
    set driver [net_driver [[lindex [signal_iterms [$driver getInst] in] 0] getNet]]
  }
  if {!$inverted} {
    lappend enable_nets $net
  }
}

proc nearest_enable {x y} {
  global enable_nets
  set best ""
  foreach net $enable_nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      set ix [expr {([$box xMin] + [$box xMax]) / 2}]
      set iy [expr {([$box yMin] + [$box yMax]) / 2}]
      set distance [expr {hypot([um $ix] - $x, [um $iy] - $y)}]
      if {$best eq "" || $distance < $best} {
        set best    $distance
        set nearest $net
      }
    }
  }
  return $nearest
}

proc flop_enable {inst} {
  set box [$inst getBBox]
  return [nearest_enable [um [$box xMin]] [um [$box yMin]]]
}

# ----------------------------------------------------------------------
# Insert
# ----------------------------------------------------------------------

set table [open [report_file spares.tsv] w]
puts $table "# module  column  line  grid_x_um  grid_y_um  clock_net  clock_source  votes  registers  cells  rule"
set held        {}
set new_flops   {}
set new_cells   {}
foreach place $places {
  lassign $place name group left lower orients distance
  set made [spare_module $name $left $lower $orients $clock_net flop_enable]
  set cells  [dict get $made roles]
  lappend new_cells {*}[dict get $made cells]
  lappend new_flops {*}[dict get $made flops]
  lappend held {*}[dict get $made held]
  set centre_x [expr {$left + $module_width / 2.0}]
  set centre_y [expr {$lower + $row_height}]
  puts $table [format "%s  -  -  %.3f  %.3f  %s  %s  -  -  %s  %s" $name $centre_x $centre_y \
    [$clock_net getName] $spare_extra_gate [join $cells ,] $group]
  puts [format "spare_extra  %s for %s at (%.3f, %.3f), %.2f um from its listed place" \
    $name $group $left $lower $distance]
}
close $table

foreach inst $held {
  $inst setDoNotTouch 1
}

# ----------------------------------------------------------------------
# Legalize the new cells alone
# ----------------------------------------------------------------------

# Every other cell is held where it stands for the legalizer and gets
# its own status back afterwards.
set status [dict create]
foreach inst [$block getInsts] {
  if {$inst ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} {
    dict set status [$inst getName] PLACED
    $inst setPlacementStatus FIRM
  }
}
set intended [lmap inst $new_cells {$inst getLocation}]
global_connect
detailed_placement
check_placement -verbose
set moved 0
foreach inst $new_cells location $intended {
  if {[$inst getLocation] ne $location} {
    incr moved
  }
}
puts "spare_extra  [llength $new_cells] new cells legal, $moved moved by the legalizer"

foreach name [dict keys $status] {
  [$block findInst $name] setPlacementStatus PLACED
}

# Gates and ties stay put for the rest of the flow, and the flops are
# free like the grid's after spare_free.
foreach inst $held {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------

set domain [clock_domains]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc span {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# A step from one chain cell to the next may take a spare flop where both
# are scan flops of the spare flop's clock and the QN of the first drives
# the SI net of the second directly.
proc open_step {from to clock} {
  global domain
  if {![is_scan_flop $from] || ![is_scan_flop $to]} {
    return 0
  }
  if {[dict get $domain [$from getName]] ne $clock || [dict get $domain [$to getName]] ne $clock} {
    return 0
  }
  set driver [net_driver [pin_net $to SI]]
  return [expr {[string match *dbITerm* $driver] && [$driver getInst] eq $from
                && [[$driver getMTerm] getName] eq "QN"}]
}

proc qn_net {inst} {
  global block
  set net [pin_net $inst QN]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName].QN.scan"]
    [$inst findITerm QN] connect $net
  }
  return $net
}

proc stitch_in {flop to} {
  set net [pin_net $to SI]
  [$to findITerm SI] disconnect
  [$flop findITerm SI] disconnect
  [$flop findITerm SI] connect $net
  [$to findITerm SI] connect [qn_net $flop]
}

proc stitch_out {flop to} {
  set net [pin_net $flop SI]
  [$to findITerm SI] disconnect
  [$flop findITerm SI] disconnect
  [$to findITerm SI] connect $net
}

# Steps of a chain open to a flop of the clock, each as {index, from
# centre, to centre, length}
proc open_steps {chain clock} {
  set steps {}
  for {set i 0} {$i < [llength $chain] - 1} {incr i} {
    set from [lindex $chain $i]
    set to   [lindex $chain [expr {$i + 1}]]
    if {[open_step $from $to $clock]} {
      set a [centre $from]
      set b [centre $to]
      lappend steps [list $i {*}$a {*}$b [span $a $b]]
    }
  }
  return $steps
}

# Cheapest of the steps for a point, as {added length, index}
proc cheapest {steps point} {
  lassign $point x y
  set best {}
  foreach step $steps {
    lassign $step i ax ay bx by length
    set added [expr {abs($ax - $x) + abs($ay - $y) + abs($bx - $x) + abs($by - $y) - $length}]
    if {![llength $best] || $added < [lindex $best 0]} {
      set best [list $added $i]
    }
  }
  return $best
}

proc flop_count {chain} {
  set count 0
  foreach element $chain {
    incr count [is_scan_flop $element]
  }
  return $count
}

set chains [traced_chains]
set before [lmap chain $chains {flop_count $chain}]

# Each new flop joins the chain with the cheapest step.
foreach flop $new_flops {
  set clock [dict get $domain [$flop getName]]
  set best {}
  for {set k 0} {$k < $scan_chains} {incr k} {
    set step [cheapest [open_steps [lindex $chains $k] $clock] [centre $flop]]
    if {[llength $step] && (![llength $best] || [lindex $step 0] < [lindex $best 0])} {
      set best [concat $step $k]
    }
  }
  if {![llength $best]} {
    error "spare_extra: no chain step of clock $clock for [$flop getName]"
  }
  lassign $best added index k
  set chain [lindex $chains $k]
  stitch_in $flop [lindex $chain [expr {$index + 1}]]
  lset chains $k [linsert $chain [expr {$index + 1}] $flop]
  puts [format "spare_extra  %s joins chain %d at %d, shift wire %+.1f um" \
    [$flop getName] $k [expr {$index + 1}] [um $added]]
}

# ----------------------------------------------------------------------
# Chain balance
# ----------------------------------------------------------------------

# The nearest chains of the counter block are among the longest, and the
# short ones lie at the east end.  Rather than run shift wires across the
# core, neighbouring chains pass one flop each across their shared edge,
# from west to east, until every chain is within one flop of the others.
# A passed flop is a functional scan flop, never a chain's first or last
# cell, taken from between two flops of its own clock.
set lengths [lmap chain $chains {flop_count $chain}]
set total   [tcl::mathop::+ {*}$lengths]
set floor   [expr {$total / $scan_chains}]
set longer  [expr {$total % $scan_chains}]
set ranked  {}
for {set k 0} {$k < $scan_chains} {incr k} {
  lappend ranked [list [lindex $lengths $k] $k]
}
set ranked  [lsort -integer -decreasing -index 0 $ranked]
set target  [lrepeat $scan_chains $floor]
foreach entry [lrange $ranked 0 [expr {$longer - 1}]] {
  lset target [lindex $entry 1] [expr {$floor + 1}]
}

proc pass_flop {giver taker} {
  global chains domain
  set from_chain [lindex $chains $giver]
  set to_chain   [lindex $chains $taker]
  set steps      [dict create]
  set best {}
  for {set i 1} {$i < [llength $from_chain] - 1} {incr i} {
    set flop [lindex $from_chain $i]
    if {[string match spare_* [$flop getName]] || ![is_scan_flop $flop]} {
      continue
    }
    set clock  [dict get $domain [$flop getName]]
    set before [lindex $from_chain [expr {$i - 1}]]
    set after  [lindex $from_chain [expr {$i + 1}]]
    if {![open_step $before $flop $clock] || ![open_step $flop $after $clock]} {
      continue
    }
    set saved [expr {[span [centre $before] [centre $flop]] + [span [centre $flop] [centre $after]]
                     - [span [centre $before] [centre $after]]}]
    if {![dict exists $steps $clock]} {
      dict set steps $clock [open_steps $to_chain $clock]
    }
    set step [cheapest [dict get $steps $clock] [centre $flop]]
    if {![llength $step]} {
      continue
    }
    set cost [expr {[lindex $step 0] - $saved}]
    if {![llength $best] || $cost < [lindex $best 0]} {
      set best [list $cost $i [lindex $step 1]]
    }
  }
  if {![llength $best]} {
    error "spare_extra: chain $giver has no flop to pass to chain $taker"
  }
  lassign $best cost i index
  set flop [lindex $from_chain $i]
  stitch_out $flop [lindex $from_chain [expr {$i + 1}]]
  lset chains $giver [lreplace $from_chain $i $i]
  stitch_in $flop [lindex $to_chain [expr {$index + 1}]]
  lset chains $taker [linsert $to_chain [expr {$index + 1}] $flop]
  return $cost
}

# Chains are numbered west to east, so chain k passes its surplus,
# with what it took from the west, on to chain k + 1, or takes the
# shortfall from it.
set passed 0
set added  0
set carry  0
for {set k 0} {$k < $scan_chains - 1} {incr k} {
  set carry [expr {$carry + [lindex $lengths $k] - [lindex $target $k]}]
  for {set n 0} {$n < abs($carry)} {incr n} {
    if {$carry > 0} {
      incr added [pass_flop $k [expr {$k + 1}]]
    } else {
      incr added [pass_flop [expr {$k + 1}] $k]
    }
    incr passed
  }
}
puts [format "spare_extra  %d flops passed between neighbouring chains, shift wire %+.1f um" \
  $passed [um $added]]

# ----------------------------------------------------------------------
# Chain map
# ----------------------------------------------------------------------

# The chains are traced again from the netlist, which must now hold the
# lengths aimed at.
set traced [traced_chains]
set after  [lmap chain $traced {flop_count $chain}]
for {set k 0} {$k < $scan_chains} {incr k} {
  puts [format "spare_extra  chain %2d  %4d flops before, %4d after" $k [lindex $before $k] [lindex $after $k]]
  if {[lindex $after $k] != [lindex $target $k]} {
    error "spare_extra: chain $k holds [lindex $after $k] flops, not [lindex $target $k]"
  }
}
write_chain_map [report_file chains.map] $traced

save_stage

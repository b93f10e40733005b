# ----------------------------------------------------------------------
# check_targets.tcl   Placed design against floorplan and scan targets
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan_query.tcl]
open_stage

set block    [ord::get_db_block]
set tech     [[ord::get_db] getTech]
set failures 0
set report   [open [report_file targets.rpt] w]

proc check {ok text} {
  global failures report
  if {$ok} {
    set line "check_targets  pass  $text"
  } else {
    set line "check_targets  FAIL  $text"
    incr failures
  }
  puts $line
  puts $report $line
}

proc note {text} {
  global report
  puts "check_targets  note  $text"
  puts $report "check_targets  note  $text"
}

proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

set die   [$block getDieArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------

# The floorplan stage records the netlist's area and the L core area that
# it derived.  The start must be the target, and the die the one derived.
set sizing [dict create]
set record [open $::env(SIZING)]
while {[gets $record line] >= 0} {
  if {[regexp {^(.*\S)\s{2,}(\S+)} $line -> label value]} {
    dict set sizing $label $value
  }
}
close $record

set start [dict get $sizing "start utilization, %"]
check [near $start $target_utilization 0.5] \
  [format "start utilization %.2f%% of the L core area, target %.1f%%" $start $target_utilization]
set l_area [l_core_area]
check [near $l_area [dict get $sizing "L core area, um2"] 1.0] \
  [format "L core area %.1f um2 is the one sized from the netlist" $l_area]
lassign [cell_areas] cell_area macro_area
note [format "placed utilization %.2f%% of the L core area" [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]

# ----------------------------------------------------------------------
# Outline and notch
# ----------------------------------------------------------------------

lassign $die_aspect aspect_x aspect_y
check [near [expr {$die_w / $die_h}] [expr {double($aspect_x) / $aspect_y}] 0.005] \
  [format "die %.3f x %.3f um is %s:%s" $die_w $die_h $aspect_x $aspect_y]

set keepout [notch_keepout]
set notch_x  $die_w
set notch_y  $die_h
check [llength $keepout] "the notch has a hard placement blockage"
if {[llength $keepout]} {
  lassign $keepout keep_x keep_y
  set notch_x [expr {$keep_x + $core_margin}]
  set notch_y [expr {$keep_y + $core_margin}]
  set width_share  [expr {($die_w - $notch_x) / $die_w}]
  set height_share [expr {($die_h - $notch_y) / $die_h}]
  check [near $width_share $notch_width_share 0.005] \
    [format "notch is %.1f%% of the width" [expr {100 * $width_share}]]
  check [near $height_share $notch_height_share 0.005] \
    [format "notch is %.1f%% of the height" [expr {100 * $height_share}]]

  # Every routing layer is blocked over the notch, up to a gap of two
  # tracks beside the pins.
  set open_layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] eq $layer && [um [$box xMin]] <= $notch_x + 0.1 && [um [$box yMin]] <= $notch_y + 0.001 \
          && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend open_layers [$layer getName]
    }
  }
  check [expr {![llength $open_layers]}] "the notch is blocked on every routing layer $open_layers"

  set rows_in 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box xMax]] > $keep_x + 1e-3 && [um [$box yMax]] > $keep_y + 1e-3} {
      incr rows_in
    }
  }
  check [expr {$rows_in == 0}] "no row reaches into the notch ($rows_in do)"

  set cells_in 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock] && [um [$box xMax]] > $keep_x + 1e-3 && [um [$box yMax]] > $keep_y + 1e-3} {
      incr cells_in
    }
  }
  check [expr {$cells_in == 0}] "no cell stands in the notch ($cells_in do)"
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

proc pin_side {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    incr pins
  }
  set dx [expr {$sum_x / $pins - ([$box xMin] + [$box xMax]) / 2.0}]
  set dy [expr {$sum_y / $pins - ([$box yMin] + [$box yMax]) / 2.0}]
  if {abs($dx) >= abs($dy)} {
    return [expr {$dx > 0 ? "east" : "west"}]
  }
  return [expr {$dy > 0 ? "north" : "south"}]
}

set core [$block getCoreArea]
set center_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
foreach {role cell orient} $macro_roles {
  if {[catch {find_macro $role} inst]} {
    check 0 "macro $role is in the design"
    continue
  }
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  check [expr {[[$inst getMaster] getName] eq $cell && [$inst getOrient] eq $orient && [$inst getPlacementStatus] in {FIRM LOCKED}}] \
    "macro $role is a fixed $cell, $orient ([$inst getOrient])"
  check [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
    "macro $role lies inside the core"

  # The pins face the core when their side points toward its center.
  set side [pin_side $inst]
  set dx [expr {$center_x - ([$box xMin] + [$box xMax]) / 2.0}]
  set dy [expr {$center_y - ([$box yMin] + [$box yMax]) / 2.0}]
  if {abs($dx) >= abs($dy)} {
    set inward [expr {$dx > 0 ? "east" : "west"}]
  } else {
    set inward [expr {$dy > 0 ? "north" : "south"}]
  }
  check [expr {$side eq $inward}] "macro $role has its pins on the $side, facing the core"

  # Keep-out.  No row within the halo, and a soft blockage along the pin
  # edge for hold buffers.
  set rows_near 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[um [$row_box xMax]] > $x0 - $macro_halo + 1e-3 && [um [$row_box xMin]] < $x1 + $macro_halo - 1e-3 \
        && [um [$row_box yMax]] > $y0 - $macro_halo + 1e-3 && [um [$row_box yMin]] < $y1 + $macro_halo - 1e-3} {
      incr rows_near
    }
  }
  check [expr {$rows_near == 0}] "macro $role has a $macro_halo um halo free of rows ($rows_near rows in it)"

  set strip 0
  foreach blockage [$block getBlockages] {
    set strip_box [$blockage getBBox]
    if {![$blockage isSoft]} {
      continue
    }
    switch $side {
      east  { set edge_gap [expr {[um [$strip_box xMin]] - $x1}] }
      west  { set edge_gap [expr {$x0 - [um [$strip_box xMax]]}] }
      north { set edge_gap [expr {[um [$strip_box yMin]] - $y1}] }
      south { set edge_gap [expr {$y0 - [um [$strip_box yMax]]}] }
    }
    if {$edge_gap >= 0 && $edge_gap <= $macro_halo + 1e-3} {
      set strip 1
    }
  }
  check $strip "macro $role has a strip kept for hold buffers on its pin edge"
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set bottom_ports {ahb_* core_clk fab_clk core_rst_n fab_rst_n scan_* test_mode}
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend wrong "$name (no pin)"
    continue
  }
  set box   [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  if {$name in {VDD VSS}} {
    set ok [expr {$layer eq $supply_pin_layer}]
  } elseif {[string match pcs_* $name]} {
    set ok [expr {[near $x1 $notch_x 0.001] && $y0 >= $notch_y && $y1 <= $die_h}]
  } elseif {[string match dfr_* $name]} {
    set ok [expr {[near $x0 0.0 0.001]}]
  } else {
    set ok 0
    foreach pattern $bottom_ports {
      if {[string match $pattern $name]} {
        set ok [expr {[near $y0 0.0 0.001]}]
      }
    }
  }
  if {!$ok} {
    lappend wrong [format "%s (%s at %.3f %.3f)" $name $layer $x0 $y0]
  }
}
check [expr {![llength $wrong]}] "every pin is on its side: pcs_ on the notch, dfr_ west, the rest south [lrange $wrong 0 9]"

set pcs_y {}
foreach port $pcs_pin_order {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL" && [llength [$bterm getBPins]]} {
    lappend pcs_y [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] yMin]
  }
}
check [expr {[llength $pcs_y] == [llength $pcs_pin_order] && $pcs_y eq [lsort -integer -decreasing -unique $pcs_y]}] \
  "pcs_ pins in the written order from the north"

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

set domain     [clock_domains]
set crossing   [crossing_first_stages $domain]
set reset_sync [reset_sync_flops]
set scan_en    [$block findBTerm scan_en]

# The next element of a chain is the scan flop whose SI, or the lockup
# latch whose D, the net reaches through buffers.  The chain ends where
# the net reaches its scan_out port instead.
proc chain_next {net} {
  global lockup_latch
  set next {}
  foreach load [forward_loads $net] {
    lassign $load term inverted
    if {[string match *dbBTerm* $term]} {
      if {[string match scan_out* [$term getName]]} {
        lappend next [list [$term getName] $inverted]
      }
      continue
    }
    set inst [$term getInst]
    set pin  [[$term getMTerm] getName]
    if {([is_scan_flop $inst] && $pin eq "SI") || ([[$inst getMaster] getName] eq $lockup_latch && $pin eq "D")} {
      lappend next [list $inst $inverted]
    }
  }
  return $next
}

set lengths  {}
set on_chain [dict create]
set broken   {}
for {set k 0} {$k < $scan_chains} {incr k} {
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend broken "chain $k has no scan_in"
    lappend lengths 0
    continue
  }
  set net   [$scan_in getNet]
  set flops 0
  set clock ""
  set last  ""
  set latch_pending 0
  while {1} {
    set next [chain_next $net]
    if {[llength $next] != 1} {
      lappend broken "chain $k splits or stops after $flops flops"
      break
    }
    set element [lindex $next 0 0]
    if {![string match *dbInst* $element]} {
      if {$element ne "scan_out\[$k\]"} {
        lappend broken "chain $k ends at $element"
      }
      break
    }
    set name [$element getName]
    if {[dict exists $on_chain $name]} {
      lappend broken "chain $k meets $name twice"
      break
    }
    dict set on_chain $name $k
    if {[[$element getMaster] getName] eq $lockup_latch} {
      if {[dict get $domain $name] ne $clock} {
        lappend broken "chain $k: lockup latch $name is not on the clock before it"
      }
      set latch_pending 1
      set net [pin_net $element Q]
      continue
    }
    set flop_clock [dict get $domain $name]
    if {$clock ne "" && $flop_clock ne $clock && !$latch_pending} {
      lappend broken "chain $k passes from $clock to $flop_clock without a lockup latch"
    }
    if {[source_of [pin_net $element SE]] ne $scan_en} {
      lappend broken "chain $k: $name has its SE off scan_en"
    }
    set latch_pending 0
    set clock $flop_clock
    set last  $name
    incr flops
    set net [pin_net $element QN]
  }
  lappend lengths $flops
  if {$last in $crossing} {
    lappend broken "chain $k ends on the synchronizer stage $last"
  }
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
  }
}
set stitched [expr {[tcl::mathop::+ 0 {*}$lengths]}]
check [expr {![llength $broken]}] "chains are whole, with a lockup latch at each change of clock [lrange $broken 0 5]"
check [expr {[llength [lsearch -all -not -exact $lengths 0]] == $scan_chains}] \
  "$scan_chains chains in use ([llength [lsearch -all -not -exact $lengths 0]])"
if {[llength $lengths]} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  check [expr {$spread <= 1}] "chain lengths within one flop: $lengths"
}
check [expr {$stitched == $scan_flops}] "every scan flop is on a chain ($stitched of $scan_flops)"
set synchronizers_on 0
foreach name $reset_sync {
  if {[dict exists $on_chain $name]} {
    incr synchronizers_on
  }
}
check [expr {[llength $reset_sync] > 0 && $synchronizers_on == 0}] \
  "the [llength $reset_sync] reset synchronizer flops stay off the chains"

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

lassign $signal_layers low high
set low_level  [[$tech findLayer $low] getRoutingLevel]
set high_level [[$tech findLayer $high] getRoutingLevel]
check [expr {$signal_layers eq {M2 M7}}] "signal layers set to [join $signal_layers -]"

# The router's own setting lives in the database only, not in a DEF.
if {[file extension $flow_in] ne ".def"} {
  check [expr {[$block getMinRoutingLayer] == $low_level && [$block getMaxRoutingLayer] == $high_level}] \
    "the design routes signals on routing levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer]"
}

set outside {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in {VDD VSS}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < $low_level || $level > $high_level} {
        lappend outside [$bterm getName]
      }
    }
  }
}
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
    continue
  }
  set walk [odb::dbWireShapeItr]
  $walk begin [$net getWire]
  while {[$walk next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set level [[$shape getTechLayer] getRoutingLevel]
    if {$level < $low_level || $level > $high_level} {
      lappend outside [$net getName]
      break
    }
  }
}
check [expr {![llength $outside]}] "no signal pin or wire outside $low to $high [lrange $outside 0 9]"

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

close $report
if {$failures} {
  puts "check_targets  $failures targets missed"
  exit 1
}
puts "check_targets  all targets held"

# ----------------------------------------------------------------------
# floorplan.tcl   L-shaped die, macros, taps and pins
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
open_stage

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc snap {value grid {how round}} {
  set steps [expr {$value / $grid}]
  switch $how {
    floor { set steps [expr {floor($steps + 1e-9)}] }
    ceil  { set steps [expr {ceil($steps - 1e-9)}] }
    round { set steps [expr {round($steps)}] }
  }
  return [expr {$steps * $grid}]
}

# ----------------------------------------------------------------------
# Size from the netlist
# ----------------------------------------------------------------------

lassign [cell_areas] cell_area macro_area

# The core is the die less the margin, less the notch, which takes the same
# share of the core's width and height as of the die's.  With W = 5H/3 the
# core L area is 4H^2/3 - 16mH/3 + 4m^2, solved for H here.
lassign $die_aspect aspect_x aspect_y
set notch_share [expr {$notch_width_share * $notch_height_share}]
set l_area      [expr {($cell_area + $macro_area) / ($target_utilization / 100.0)}]
set ratio       [expr {double($aspect_x) / $aspect_y}]
set m           $core_margin
set qa          [expr {$ratio * (1.0 - $notch_share)}]
set qb          [expr {-2.0 * $m * ($ratio + 1.0)}]
set qc          [expr {4.0 * $m * $m - $l_area}]
set height      [expr {(-$qb + sqrt($qb * $qb - 4.0 * $qa * $qc)) / (2.0 * $qa)}]

# One step of the aspect is a whole number of sites, so that the die keeps
# 5:3 exactly and both sides stay on the site grid.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set step       [snap [expr {$height / $aspect_y}] $site_width ceil]
set die_w      [expr {$step * $aspect_x}]
set die_h      [expr {$step * $aspect_y}]

# The rows stop a core margin short of the notch, on the site grid and on
# a row edge.
set notch_x [expr {2 * $m + [snap [expr {$die_w * (1.0 - $notch_width_share) - 2 * $m}] $site_width]}]
set notch_y [expr {2 * $m + [snap [expr {$die_h * (1.0 - $notch_height_share) - 2 * $m}] $row_height]}]

# ----------------------------------------------------------------------
# Die and rows
# ----------------------------------------------------------------------

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $m $m [expr {$die_w - $m}] [expr {$die_h - $m}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set core    [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_l  [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - ($core_x1 - ($notch_x - $m)) * ($core_y1 - ($notch_y - $m))}]

set sizing [open [report_file sizing.rpt] w]
foreach {label value} [list \
    "standard cell area, um2"  [format %.1f $cell_area] \
    "macro area, um2"          [format %.1f $macro_area] \
    "target utilization, %"    $target_utilization \
    "L core area needed, um2"  [format %.1f $l_area] \
    "height solved, um"        [format %.3f $height] \
    "die, um"                  [format "%.3f x %.3f" $die_w $die_h] \
    "notch corner, um"         [format "%.3f %.3f" $notch_x $notch_y] \
    "L core area, um2"         [format %.1f $core_l] \
    "start utilization, %"     [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_l}]]] {
  puts [format "floorplan  %-26s %s" $label $value]
  puts $sizing [format "%-26s %s" $label $value]
}
close $sizing

# ----------------------------------------------------------------------
# Notch
# ----------------------------------------------------------------------

# The notch holds the PCS, so nothing of this block may stand in it: no
# cell, row or wire on any layer.  Rows stop a core margin short of it.
set keep_x [expr {$notch_x - $m}]
set keep_y [expr {$notch_y - $m}]
create_blockage -region [list $keep_x $keep_y $die_w $die_h]

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box yMax]] <= $keep_y + 1e-6 || [um [$box xMax]] <= $keep_x + 1e-6} {
    continue
  }
  set name     [$row getName]
  set origin   [$row getOrigin]
  set orient   [$row getOrient]
  set row_site [$row getSite]
  set sites    [expr {int(round(($keep_x - [um [lindex $origin 0]]) / $site_width))}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $row_site [lindex $origin 0] [lindex $origin 1] \
      $orient HORIZONTAL $sites [$row_site getWidth]
  }
}

# On the pin layer the blockage starts two tracks east of the edge, since
# the pcs_ pins end on the edge and would otherwise break end-of-line
# spacing to wide metal against it.  No wire fits in that gap.
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} {
    continue
  }
  set x0 $notch_x
  if {[$layer getName] eq $pin_layer_side} {
    set x0 [expr {$notch_x + 0.096}]
  }
  odb::dbObstruction_create $block $layer \
    [expr {round($x0 * $dbu)}] [expr {round($notch_y * $dbu)}] \
    [expr {round($die_w * $dbu)}] [expr {round($die_h * $dbu)}]
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# The data and reliability RAMs stand on the west edge with the data RAM
# on top, and the counter RAMs in the southwest corner.  All are mirrored
# so that their pins, which sit on the west edge of the cell, face east.
# A macro's M4 pins land on M4 tracks when its origin is a multiple of the
# M4 pitch.
set macro_grid_y 0.048
foreach {role cell orient} $macro_roles {
  set macro($role) [find_macro $role]
  if {[[$macro($role) getMaster] getName] ne $cell} {
    error "floorplan: $role is [[$macro($role) getMaster] getName], not $cell"
  }
  set size_w($role) [um [[$macro($role) getMaster] getWidth]]
  set size_h($role) [um [[$macro($role) getMaster] getHeight]]
}

set place(u_data_ram)  [list $core_x0 [snap [expr {$core_y1 - $size_h(u_data_ram)}] $macro_grid_y floor]]
set place(u_rel_ram)   [list $core_x0 [snap [expr {[lindex $place(u_data_ram) 1] - 2 * $macro_halo - $size_h(u_rel_ram)}] $macro_grid_y floor]]
set place(u_cnt_ram_0) [list $core_x0 $core_y0]
set place(u_cnt_ram_1) [list [snap [expr {$core_x0 + $size_w(u_cnt_ram_0) + $counter_channel}] $site_width] $core_y0]

if {[lindex $place(u_rel_ram) 1] < $core_y0 + $size_h(u_cnt_ram_0) + 2 * $macro_halo} {
  error "floorplan: the west column is too short for the data, reliability and counter RAMs"
}

foreach {role cell orient} $macro_roles {
  place_macro -macro_name [$macro($role) getName] -location $place($role) -orientation $orient -exact
  $macro($role) setPlacementStatus FIRM
  set box [$macro($role) getBBox]
  puts [format "floorplan  %-12s %-20s %s at %.3f %.3f" $role $cell $orient [um [$box xMin]] [um [$box yMin]]]
}

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Every point of every row must lie within the tap limit of a tap on each
# of its two wells, counting the taps of the row that shares that well.
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    set box [$inst getBBox]
    lappend taps [list [um [$box yMin]] [expr {[um [$box xMin]] + [um [$box xMax]]}]]
  }
}
set tap_x [dict create]
foreach tap $taps {
  lassign $tap y twice_x
  dict lappend tap_x [format %.3f $y] [expr {$twice_x / 2.0}]
}
set worst_gap 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y   [um [$box yMin]]
  set x0  [um [$box xMin]]
  set x1  [um [$box xMax]]
  foreach side {-1 1} {
    set near {}
    foreach row_y [list $y [expr {$y + $side * $row_height}]] {
      set key [format %.3f $row_y]
      if {[dict exists $tap_x $key]} {
        foreach x [dict get $tap_x $key] {
          if {$x >= $x0 - 1e-6 && $x <= $x1 + 1e-6} { lappend near $x }
        }
      }
    }
    set near [lsort -real $near]
    if {![llength $near]} {
      error "floorplan: row [$row getName] has no tap on one well"
    }
    set gap [expr {max([lindex $near 0] - $x0, $x1 - [lindex $near end])}]
    for {set i 1} {$i < [llength $near]} {incr i} {
      set gap [expr {max($gap, ([lindex $near $i] - [lindex $near $i-1]) / 2.0)}]
    }
    set worst_gap [expr {max($worst_gap, $gap)}]
  }
}
puts [format "floorplan  farthest point from a tap: %.2f um (limit %s)" $worst_gap $tap_limit]
if {$worst_gap > $tap_limit} {
  error "floorplan: a row lies more than $tap_limit um from a tap"
}

# ----------------------------------------------------------------------
# Room for hold buffers
# ----------------------------------------------------------------------

# The SRAM inputs need several hold buffers each once the clock tree is
# built.  A soft blockage along each pin edge, east of every macro, keeps
# the placer's cells out of that strip and leaves it to repair and
# legalization later.
foreach {role cell orient} $macro_roles {
  set box [$macro($role) getBBox]
  set x0 [expr {[um [$box xMax]] + $macro_halo}]
  create_blockage -soft -region [list $x0 [expr {[um [$box yMin]] - $macro_halo}] \
    [expr {$x0 + $hold_strip}] [expr {[um [$box yMax]] + $macro_halo}]]
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Pins sit on the tracks of their layer, in the order given.  Side pins
# run east-west on M4, bottom pins north-south on M5.  The platform gives
# both layers the same track offset and pitch.
set pin_length   0.48
set track_offset 0.012
set track_pitch  0.048
set group_gap    2.0

proc on_track {value} {
  global track_offset track_pitch
  return [expr {$track_offset + round(($value - $track_offset) / $track_pitch) * $track_pitch}]
}

proc place_pins_along {ports edge start pitch} {
  global pin_length die_w die_h notch_x pin_layer_side pin_layer_bottom
  set half [expr {$pin_length / 2.0}]
  set at $start
  foreach port $ports {
    if {[llength [get_ports $port]] != 1} {
      error "floorplan: no port $port"
    }
    switch $edge {
      west  { place_pin -pin_name $port -layer $pin_layer_side -location [list $half [on_track $at]] -pin_size [list $pin_length 0.024] }
      notch { place_pin -pin_name $port -layer $pin_layer_side -location [list [expr {$notch_x - $half}] [on_track $at]] -pin_size [list $pin_length 0.024] }
      south { place_pin -pin_name $port -layer $pin_layer_bottom -location [list [on_track $at] $half] -pin_size [list 0.024 $pin_length] }
    }
    set at [expr {$at + $pitch}]
  }
  return $at
}

# PCS input, in the written order from the north end of the notch edge.
set pcs_pitch 0.48
set pcs_top [expr {($notch_y + $die_h) / 2.0 + $pcs_pitch * ([llength $pcs_pin_order] - 1) / 2.0}]
place_pins_along $pcs_pin_order notch $pcs_top -$pcs_pitch

# Deframer output, centered on the west edge between the reliability RAM
# and the counter RAM, from the north down.
set dfr_order [concat \
  dfr_valid dfr_first dfr_last dfr_single [bus_bits dfr_tag 0 1] dfr_fec \
  dfr_uncorrectable dfr_not_decoded [bus_bits dfr_corrected 0 4] [bus_bits dfr_trial 0 2] \
  [bus_bits dfr_onu 0 7] [bus_bits dfr_data 0 15]]
set dfr_pitch 0.144
set gap_top    [expr {[lindex $place(u_rel_ram) 1] - $macro_halo}]
set gap_bottom [expr {$core_y0 + $size_h(u_cnt_ram_0) + $macro_halo}]
set dfr_top    [expr {($gap_top + $gap_bottom) / 2.0 + $dfr_pitch * ([llength $dfr_order] - 1) / 2.0}]
place_pins_along $dfr_order west $dfr_top -$dfr_pitch

# South edge, from west to east.  The AHB port lies beside the counter
# RAMs, the clocks, resets and test controls at the middle, and the scan
# ports to the east.
set ahb_order [concat \
  ahb_hsel [bus_bits ahb_htrans 0 1] ahb_hwrite [bus_bits ahb_hsize 0 2] ahb_hready \
  [bus_bits ahb_haddr 0 12] [bus_bits ahb_hwdata 0 31] ahb_hreadyout ahb_hresp [bus_bits ahb_hrdata 0 31]]
set control_order {fab_clk fab_rst_n core_clk core_rst_n test_mode scan_en}
set scan_order {}
for {set k 0} {$k < $scan_chains} {incr k} {
  lappend scan_order "scan_in\[$k\]" "scan_out\[$k\]"
}
set south_pitch 0.48
set south_start [expr {[um [[$macro(u_cnt_ram_1) getBBox] xMax]] + $macro_halo + $hold_strip}]
set ahb_end     [place_pins_along $ahb_order south $south_start $south_pitch]
set control_at  [expr {max($ahb_end + $group_gap, $die_w / 2.0 - $south_pitch * [llength $control_order] / 2.0)}]
set control_end [place_pins_along $control_order south $control_at $south_pitch]
set scan_pitch  [expr {($core_x1 - $group_gap - $control_end) / [llength $scan_order]}]
place_pins_along $scan_order south [expr {$control_end + $scan_pitch / 2.0}] $scan_pitch

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: ports without a pin: $unplaced"
}

save_stage

# ----------------------------------------------------------------------
# spare_insert.tcl   Spare modules on their grid, after placement
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan_query.tcl]
open_stage

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------
# Keep-outs and rows
# ----------------------------------------------------------------------

# Every macro with its halo, and the hard placement blockage of the
# notch.  The soft hold strips beside the SRAM pins stay open to the
# spares, since the counter and wrapper registers crowd into them and a
# module takes about 2.5 um2 of a strip's 230.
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
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  lappend keepouts [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Fixed cells of the rows (the taps), which the modules must miss
set fixed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    lappend fixed [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

# Rows by their lower edge, each with its extent and orientation
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [format %.3f [um [$box yMin]]] [list [um [$box xMin]] [um [$box xMax]] [$row getOrient]]
}
set row_ys     [lsort -real [dict keys $rows]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]

proc row_spans {y x0 x1} {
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
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------
# Module shape
# ----------------------------------------------------------------------

# Width of each of the module's two rows
set row_width {0.0 0.0}
foreach {role cell row tie} $spare_cells {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "spare_insert: no cell $cell"
  }
  lset row_width $row [expr {[lindex $row_width $row] + [um [$master getWidth]]}]
}
set module_width [tcl::mathfunc::max {*}$row_width]

# ----------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------

# The lattice is centred on the core, with as many points each way as
# leave a whole module inside it.  A module stands on the two rows
# nearest its point, clear of every keep-out by one site and of every
# tap.  Where the point is blocked, the module takes the nearest clear
# place within half a pitch, and otherwise the point is refused.
set core   [$block getCoreArea]
set core_x [list [um [$core xMin]] [um [$core xMax]]]
set core_y [list [um [$core yMin]] [um [$core yMax]]]
set core_w [expr {[lindex $core_x 1] - [lindex $core_x 0]}]
set core_h [expr {[lindex $core_y 1] - [lindex $core_y 0]}]
set columns [expr {int(($core_w - $module_width) / $spare_pitch) + 1}]
set lines   [expr {int(($core_h - 2 * $row_height) / $spare_pitch) + 1}]
set first_x [expr {[lindex $core_x 0] + ($core_w - ($columns - 1) * $spare_pitch) / 2.0}]
set first_y [expr {[lindex $core_y 0] + ($core_h - ($lines - 1) * $spare_pitch) / 2.0}]

proc module_place {left lower} {
  global module_width row_height site_width keepouts fixed
  set right [expr {$left + $module_width}]
  set upper [expr {$lower + $row_height}]
  set orients [list [row_spans $lower $left $right] [row_spans $upper $left $right]]
  if {"" in $orients} {
    return {}
  }
  set box [list [expr {$left - $site_width}] $lower [expr {$right + $site_width}] [expr {$upper + $row_height}]]
  if {[overlaps $box $keepouts] || [overlaps [list $left $lower $right [expr {$upper + $row_height}]] $fixed]} {
    return {}
  }
  return $orients
}

# Steps from a point, nearest first, in sites and rows
set reach_sites [expr {int($spare_pitch / 2.0 / $site_width)}]
set reach_rows  [expr {int($spare_pitch / 2.0 / $row_height)}]
set steps {}
for {set dy -$reach_rows} {$dy <= $reach_rows} {incr dy} {
  for {set dx -$reach_sites} {$dx <= $reach_sites} {incr dx} {
    set distance [expr {hypot($dx * $site_width, $dy * $row_height)}]
    if {$distance <= $spare_pitch / 2.0} {
      lappend steps [list $distance $dx $dy]
    }
  }
}
set steps [lsort -real -index 0 $steps]

set modules {}
set refused 0
set moved   0
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$first_x + $column * $spare_pitch}]
    set y [expr {$first_y + $line * $spare_pitch}]

    # The lower row is the core row nearest one row below the point.
    set best {}
    foreach row_y $row_ys {
      if {![llength $best] || abs($row_y + $row_height - $y) < abs($best + $row_height - $y)} {
        set best $row_y
      }
    }
    set left [expr {$x - $module_width / 2.0}]
    set left [expr {[lindex $core_x 0] + round(($left - [lindex $core_x 0]) / $site_width) * $site_width}]

    set found {}
    foreach step $steps {
      lassign $step distance dx dy
      set try_left  [expr {$left + $dx * $site_width}]
      set try_lower [expr {$best + $dy * $row_height}]
      set orients [module_place $try_left $try_lower]
      if {[llength $orients]} {
        set found [list $column $line $try_left $try_lower $orients $x $y]
        break
      }
    }
    if {![llength $found]} {
      incr refused
      continue
    }
    if {$distance > 0} {
      incr moved
    }
    lappend modules $found
  }
}
puts [format "spare_insert  grid %d x %d at %.1f um, %d modules (%d moved aside), %d points refused" \
  $columns $lines $spare_pitch [llength $modules] $moved $refused]

# ----------------------------------------------------------------------
# Clock of each module
# ----------------------------------------------------------------------

# A register's unit clock is the net of the unit gate or clock port
# above it.  The unit gates are the RTL's clock-gate wrappers (cell
# u_cell), and the register gates that synthesis adds below them are
# passed through, since a spare behind one would clock only with that
# register group.
proc unit_clock {net} {
  while {1} {
    set source [source_of $net]
    if {$source eq "NULL"} {
      return NULL
    }
    if {[string match *dbBTerm* $source]} {
      return $net
    }
    set gate [$source getInst]
    if {![string match ICG* [[$gate getMaster] getName]] || [string match *.u_cell [$gate getName]]} {
      return $net
    }
    set net [pin_net $gate CLK]
  }
}

# The registers as the first placement left them, by centre and unit
# clock
set registers {}
set unit_clocks [dict create]
foreach inst [$block getInsts] {
  if {![is_flop $inst]} {
    continue
  }
  set net [pin_net $inst CLK]
  if {$net eq "NULL"} {
    continue
  }
  if {![dict exists $unit_clocks [$net getName]]} {
    set unit [unit_clock $net]
    if {$unit eq "NULL"} {
      error "spare_insert: [$inst getName] has no clock source"
    }
    dict set unit_clocks [$net getName] [$unit getName]
  }
  set box [$inst getBBox]
  lappend registers [list [expr {[um [$box xMin]] / 2.0 + [um [$box xMax]] / 2.0}] \
    [expr {[um [$box yMin]] / 2.0 + [um [$box yMax]] / 2.0}] [dict get $unit_clocks [$net getName]]]
}

# The net that most registers around the grid point use, the more common
# net winning a tie and then the first name
proc module_clock {x y} {
  global registers spare_clock_radius spare_clock_min
  set distances {}
  foreach register $registers {
    lassign $register rx ry net
    lappend distances [list [expr {hypot($rx - $x, $ry - $y)}] $net]
  }
  set distances [lsort -real -index 0 $distances]
  set votes [dict create]
  set taken 0
  foreach entry $distances {
    lassign $entry distance net
    if {$distance > $spare_clock_radius && $taken >= $spare_clock_min} {
      break
    }
    dict incr votes $net
    incr taken
  }
  set ranked [lsort -stride 2 -index 0 [dict get $votes]]
  set ranked [lsort -stride 2 -index 1 -integer -decreasing $ranked]
  return [list [lindex $ranked 0] [lindex $ranked 1] $taken]
}

# ----------------------------------------------------------------------
# Insert
# ----------------------------------------------------------------------

set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  error "spare_insert: no scan_en net"
}
proc module_name {column line} {
  return [format "spare_c%02d_r%02d" $column $line]
}

set table [open [report_file spares.tsv] w]
puts $table "# module  column  line  grid_x_um  grid_y_um  clock_net  clock_source  votes  registers  cells"
set by_cell  [dict create]
set by_clock [dict create]
set held     {}
set spare_flops {}

foreach module $modules {
  lassign $module column line left lower orients grid_x grid_y
  set name [module_name $column $line]
  lassign [module_clock $grid_x $grid_y] clock_name votes registers_near
  set clock_net [$block findNet $clock_name]
  set source    [source_of $clock_net]
  if {$source eq "NULL"} {
    error "spare_insert: clock net $clock_name has no driver"
  }
  set source_name [expr {[string match *dbBTerm* $source] ? [$source getName] : [[$source getInst] getName]}]

  set tie_nets [dict create \
    low  [odb::dbNet_create $block "${name}_low"] \
    high [odb::dbNet_create $block "${name}_high"]]

  set x [list $left $left]
  set cells {}
  foreach {role cell row tie} $spare_cells {
    set master [$db findMaster $cell]
    set inst   [odb::dbInst_create $block $master "${name}_$role"]
    set row_y  [expr {$lower + $row * $row_height}]
    $inst setOrient [lindex $orients $row]
    $inst setLocation [expr {round([lindex $x $row] * [$block getDbUnitsPerMicron])}] \
      [expr {round($row_y * [$block getDbUnitsPerMicron])}]
    $inst setPlacementStatus PLACED
    lset x $row [expr {[lindex $x $row] + [um [$master getWidth]]}]
    dict incr by_cell $cell
    lappend cells $role

    switch -glob $role {
      flop* {
        # The chain stitch connects SI and QN.
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE]  connect $scan_en
        [$inst findITerm D]   connect [dict get $tie_nets $tie]
        lappend spare_flops $inst
      }
      tielo {
        [$inst findITerm [lindex $tie_low 1]] connect [dict get $tie_nets low]
        lappend held $inst
      }
      tiehi {
        [$inst findITerm [lindex $tie_high 1]] connect [dict get $tie_nets high]
        lappend held $inst
      }
      default {
        foreach iterm [signal_iterms $inst in] {
          $iterm connect [dict get $tie_nets $tie]
        }
        lappend held $inst
      }
    }
  }
  foreach net [dict values $tie_nets] {
    $net setDoNotTouch 1
  }
  dict incr by_clock "$clock_name ($source_name)"
  puts $table [format "%s  %d  %d  %.3f  %.3f  %s  %s  %d  %d  %s" $name $column $line \
    $grid_x $grid_y $clock_name $source_name $votes $registers_near [join $cells ,]]
}
close $table

# Spare gates and ties are kept from sizing, buffering and Vt recovery.
# The flops are not, since the clock-tree builder stops on a flop that it
# may not touch.
foreach inst $held {
  $inst setDoNotTouch 1
}

# ----------------------------------------------------------------------
# Legalize
# ----------------------------------------------------------------------

# The modules already stand on legal sites, so they are held while every
# other cell takes one.  The gates and ties stay put for the rest of the
# flow.  The flops stay beside them through the placement with the
# chains, which would otherwise pull them up to 26 um away, and are set
# free before the clock tree (flow/spare_free.tcl).
foreach inst [concat $held $spare_flops] {
  $inst setPlacementStatus FIRM
}
global_connect
detailed_placement
check_placement

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set summary [open [report_file spare_insert.rpt] w]
puts $summary [format "modules      %d (grid %d x %d at %.1f um, %d moved aside, %d points refused)" \
  [llength $modules] $columns $lines $spare_pitch $moved $refused]
puts $summary "\ncell                       count"
dict for {cell count} $by_cell {
  puts $summary [format "%-24s %6d" $cell $count]
}
puts $summary "\nclock net of the spare flops (source)          modules"
foreach clock_name [lsort [dict keys $by_clock]] {
  puts $summary [format "%-44s %6d" $clock_name [dict get $by_clock $clock_name]]
}
close $summary
puts [exec cat [report_file spare_insert.rpt]]

save_stage

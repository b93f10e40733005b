# ----------------------------------------------------------------------
# eco_place.tcl   New cells of an ECO placed around locked cells
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco_query.tcl]
open_stage

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Start places
# ----------------------------------------------------------------------

# Each unplaced cell starts at the mean of the placed pins that it meets.
# Cells that meet only other new cells follow in later rounds.
proc pin_center {iterm} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  return [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

proc is_placed {inst} {
  return [expr {[$inst getPlacementStatus] ni {NONE UNPLACED}}]
}

set new_cells [lmap inst [$block getInsts] { expr {[is_placed $inst] ? [continue] : $inst} }]
puts "eco_place  unplaced cells: [llength $new_cells]"

set waiting $new_cells
set round 0
while {[llength $waiting] && $round < 20} {
  set still {}
  set placed_now {}
  foreach inst $waiting {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer ne $inst && [is_placed $peer] && $peer ni $placed_now && ![[$peer getMaster] isBlock]} {
          lassign [pin_center $other] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count == 0} {
      lappend still $inst
      continue
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
    lappend placed_now $inst
  }
  if {[llength $still] == [llength $waiting]} {
    break
  }
  set waiting $still
  incr round
}
if {[llength $waiting]} {
  error "eco_place: [llength $waiting] cells meet no placed cell, first [[lindex $waiting 0] getName]"
}

# ----------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------

# Every cell of the release is locked, so the placer moves only the new
# ones into free sites.
legalize_around [release_cells $new_cells]

set report [open [report_file place.rpt] w]
puts $report [format "%-44s %-26s %9s %9s" cell master "x um" "y um"]
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $report [format "%-44s %-26s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y]]
}
close $report
puts "eco_place  placed [llength $new_cells] cells"

save_stage

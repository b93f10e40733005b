# ----------------------------------------------------------------------
# lane_tree.tcl   Planned broadcast trees of the lane's loop
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan_query.tcl]
open_stage

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------
# Broadcast nets
# ----------------------------------------------------------------------

# gamma and delta_0 reach every element of the lane.  Synthesis leaves
# each bit as one net of some 430 loads behind an inverter, which
# placement would buffer by slew alone.  Each such net, found from the
# register through repeaters, gets a planned tree instead: its driver
# takes a strong inverter, which feeds one buffer for each group of
# lane_tree_elements elements.
proc broadcast_nets {flop} {
  global lane_tree_elements
  set found {}
  foreach net [repeater_nets [pin_net $flop QN]] {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 8 * $lane_tree_elements} {
      lappend found $net
    }
  }
  return $found
}

set roots {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[is_flop $inst] && [regexp {^u_kes\.(gamma|g_pe\[0\]\.u_pe\.delta)\[[0-7]\]} $name]} {
    lappend roots $inst
  }
}
if {[llength $roots] != 16} {
  error "lane_tree: found [llength $roots] gamma and delta_0 registers, not 16"
}

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------

# A load belongs to the group of its element.  Cells that synthesis
# shares between elements carry one element's name, and the lane's own
# cells join the last group.
proc group_of {iterm} {
  global lane_tree_elements
  if {[regexp {^u_kes\.g_pe\[([0-9]+)\]} [string map {\\ {}} [[$iterm getInst] getName]] -> element]} {
    return [expr {$element / $lane_tree_elements}]
  }
  return last
}

foreach cell [list $lane_tree_buffer $lane_tree_driver] {
  if {[$db findMaster $cell] eq "NULL"} {
    error "lane_tree: no cell $cell"
  }
}

set report [open [report_file lane_tree.rpt] w]
puts $report [format "%-24s %6s %7s %s" net loads buffers "loads per buffer"]
set buffers 0
set held {}
foreach flop $roots {
  foreach net [broadcast_nets $flop] {
    set groups [dict create]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        dict lappend groups [group_of $iterm] $iterm
      }
    }
    if {[dict exists $groups last]} {
      set last [dict get $groups last]
      dict unset groups last
      set final [lindex [lsort -integer [dict keys $groups]] end]
      dict set groups $final [concat [dict get $groups $final] $last]
    }

    set driver [[net_driver $net] getInst]
    if {[[$driver getMaster] getName] ne $lane_tree_driver && [string match INV* [[$driver getMaster] getName]]} {
      $driver swapMaster [$db findMaster $lane_tree_driver]
    }
    lappend held $driver

    regsub -all {[^A-Za-z0-9]+} [string map {\\ {}} [$net getName]] _ label
    set sizes {}
    foreach group [lsort -integer [dict keys $groups]] {
      set buffer [odb::dbInst_create $block [$db findMaster $lane_tree_buffer] lane_buf_${label}_$group]
      set leaf [odb::dbNet_create $block lane_net_${label}_$group]
      [lindex [signal_iterms $buffer in] 0] connect $net
      [lindex [signal_iterms $buffer out] 0] connect $leaf
      foreach iterm [dict get $groups $group] {
        $iterm disconnect
        $iterm connect $leaf
      }
      lappend held $buffer $leaf
      lappend sizes [llength [dict get $groups $group]]
      incr buffers
    }
    lappend held $net
    puts $report [format "%-24s %6d %7d %s" [$net getName] [tcl::mathop::+ {*}$sizes] [llength $sizes] $sizes]
  }
}

# Placement and repair may neither buffer the trees again nor resize
# their cells.
foreach object $held {
  $object setDoNotTouch 1
}
puts $report "\nbuffers $buffers ($lane_tree_buffer), root inverters $lane_tree_driver"
close $report
puts "lane_tree  $buffers buffers"

save_stage

# ----------------------------------------------------------------------
# spare_module.tcl   Cells and ties of one spare module
# ----------------------------------------------------------------------

# The cells of spare_cells stand in two rows from the module's lower left
# corner (um).  Flops take the clock net, the scan-enable net that
# enable_of gives for the placed flop, and their tie on D; the chain
# stitch connects SI and QN.  Gates take their tie on every input.  The
# result holds the instances made (cells), their cell names (masters),
# the flops and the held gates and ties, in the order made.
proc spare_module {name left lower orients clock_net enable_of} {
  global block db row_height spare_cells tie_low tie_high

  set dbu [$block getDbUnitsPerMicron]
  set tie_nets [dict create \
    low  [odb::dbNet_create $block "${name}_low"] \
    high [odb::dbNet_create $block "${name}_high"]]

  set module [dict create cells {} masters {} roles {} flops {} held {}]
  set x [list $left $left]
  foreach {role cell row tie} $spare_cells {
    set master [$db findMaster $cell]
    set inst   [odb::dbInst_create $block $master "${name}_$role"]
    $inst setOrient [lindex $orients $row]
    $inst setLocation [expr {round([lindex $x $row] * $dbu)}] [expr {round(($lower + $row * $row_height) * $dbu)}]
    $inst setPlacementStatus PLACED
    lset x $row [expr {[lindex $x $row] + [um [$master getWidth]]}]
    dict lappend module cells $inst
    dict lappend module masters $cell
    dict lappend module roles $role

    switch -glob $role {
      flop* {
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE]  connect [{*}$enable_of $inst]
        [$inst findITerm D]   connect [dict get $tie_nets $tie]
        dict lappend module flops $inst
      }
      tielo {
        [$inst findITerm [lindex $tie_low 1]] connect [dict get $tie_nets low]
        dict lappend module held $inst
      }
      tiehi {
        [$inst findITerm [lindex $tie_high 1]] connect [dict get $tie_nets high]
        dict lappend module held $inst
      }
      default {
        foreach iterm [signal_iterms $inst in] {
          $iterm connect [dict get $tie_nets $tie]
        }
        dict lappend module held $inst
      }
    }
  }
  foreach net [dict values $tie_nets] {
    $net setDoNotTouch 1
  }
  return $module
}

# ----------------------------------------------------------------------
# lane_vt.tcl   SLVT on the lane's loop after placement
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan_query.tcl]
source [file join [file dirname [info script]] report.tcl]
open_stage
read_constraints func

set block [ord::get_db_block]
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

# The lane's combinational cells under lane_slvt_slack ps of setup slack
# take their SLVT twin, so that the loop is fast before repair works on
# any other path.  Cells with a clock pin (flops, clock gates) stay RVT,
# and the Vt recovery leaves the lane's cells alone.
set before [sta::worst_slack -max]
set chosen {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match u_kes.* [$inst getName]] || [$master isBlock] || [$master findMTerm CLK] ne "NULL"
      || [$inst isDoNotTouch] || ![regexp {_ASAP7_75t_(R|L)$} [$master getName]]} {
    continue
  }
  set twin [twin $master SL]
  set slack [output_slack $inst]
  if {$twin ne "NULL" && $slack ne "" && $slack < $lane_slvt_slack} {
    lappend chosen [list $inst $twin]
  }
}
foreach pair $chosen {
  lassign $pair inst twin
  $inst swapMaster $twin
}

estimate_parasitics -placement
set after [sta::worst_slack -max]
lassign [vt_shares [vt_mix]] total slvt lvt rvt

set report [open [report_file lane_vt.rpt] w]
puts $report [format "%-32s %d" "lane cells made SLVT" [llength $chosen]]
puts $report [format "%-32s %.1f ps" "slack bound" $lane_slvt_slack]
puts $report [format "%-32s %.1f ps before, %.1f ps after" "worst setup (placement)" $before $after]
puts $report [format "%-32s SLVT %.1f %%  LVT %.1f %%  RVT %.1f %%  of %d" "Vt mix" $slvt $lvt $rvt $total]
close $report
puts "lane_vt  [llength $chosen] lane cells made SLVT; worst setup $before -> $after ps"

save_stage
write_verilog [report_file $design_top.v]

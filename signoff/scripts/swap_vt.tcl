# ----------------------------------------------------------------------
# swap_vt.tcl   Wrong layout for the Vt check, RVT cells made SLVT
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow load.tcl]
open_stage

# Every third RVT logic cell takes its SLVT twin, which lifts the SLVT
# share far past its limit while RVT stays above its own.
set db      [ord::get_db]
set seen    0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  if {![regexp {^(.*_ASAP7_75t_)R$} [$master getName] -> stem]} {
    continue
  }
  if {[incr seen] % 3} {
    continue
  }
  set twin [$db findMaster "${stem}SL"]
  if {$twin eq "NULL"} {
    continue
  }
  $inst swapMaster $twin
  incr swapped
}
puts "swap_vt  $swapped of $seen RVT logic cells made SLVT"

write_def [file join $flow_out $design_top.def]

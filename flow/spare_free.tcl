# ----------------------------------------------------------------------
# spare_free.tcl   Spare flops set free before the clock tree
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan_query.tcl]
open_stage

# The spare flops stood fixed beside their modules' gates through the
# placement with the chains.  The clock-tree builder and the repairs after
# it must be free to size them, so they go back to plain placed cells.
set freed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [is_flop $inst] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr freed
  }
}
if {!$freed} {
  error "spare_free: no fixed spare flop"
}
puts "spare_free  spare flops set free: $freed"

save_stage

# ----------------------------------------------------------------------
# timing_model.tcl   Liberty view of the block at one corner
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

# Each corner is written in a session of its own with only that corner's
# Liberty loaded.  With both loaded, the fast view takes the slow
# clock-to-output times and hides hold misses at the chip level.
set corner $::env(VIEW_CORNER)
switch $corner {
  slow    { set libs $slow_libs; set suffix ss }
  fast    { set libs $fast_libs; set suffix ff }
  default { error "timing_model: corner $corner is neither slow nor fast" }
}

set_thread_count $::env(THREADS)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_db $flow_in
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# The view is written from the functional constraints without their
# driving cells, since the model would otherwise count the clock port's
# driver into every arc, about 25 ps that the chip level adds again.
set views [file join [file dirname $flow_in] views]
set source [open [file join $project_root constraints func.sdc]]
set sdc_text [read $source]
close $source
set undriven [file join $views func_undriven.sdc]
set target [open $undriven w]
foreach line [split $sdc_text \n] {
  if {![string match "set_driving_cell *" [string trimleft $line]]} {
    puts $target $line
  }
}
close $target

set ::clock_tree_built 1
read_sdc $undriven
read_spef [file join [file dirname $flow_in] $design_top.spef]

# ----------------------------------------------------------------------
# View
# ----------------------------------------------------------------------

write_timing_model -library_name ${design_top}_$suffix \
  [file join $views ${design_top}_$suffix.lib]

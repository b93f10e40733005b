# ----------------------------------------------------------------------
# load.tcl   Opening, constraining and saving a stage
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# The level's own choices, over the 900 MHz block's defaults
set level [expr {[info exists ::env(LEVEL)] && $::env(LEVEL) ne "" ? $::env(LEVEL) : "gunsan_fec"}]
source [file join [file dirname [info script]] levels $level.tcl]

# Options that only the team's router takes are set in a file of the tool
# layer, which the make include names.  Without it the stages run with
# OpenROAD's options alone.
set tool_cts_options    {}
set tool_repair_options {}
if {[info exists ::env(FLOW_TOOL_OPTIONS)]} {
  source $::env(FLOW_TOOL_OPTIONS)
}

set flow_in      $::env(FLOW_IN)
set flow_out     $::env(FLOW_OUT)
set project_root [file normalize [file join [file dirname [info script]] ..]]
file mkdir $flow_out

# ----------------------------------------------------------------------
# Open
# ----------------------------------------------------------------------

# The input is the synthesized netlist for the first stage and the
# previous stage's database after that.  The checks also take a DEF.
# From the clock tree on, a stage opens with both corners' Liberty and
# times the level's modes at each (read_scenes).
proc open_stage {{corners slow}} {
  global flow_in design_top tech_lef cell_lefs macro_lefs slow_libs fast_libs macro_libs
  global dont_use_layout platform_dir

  set_thread_count $::env(THREADS)

  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
  }
  if {"fast" in $corners} {
    foreach lib $fast_libs {
      read_liberty $lib
    }
  }

  switch [file extension $flow_in] {
    .v      { read_verilog $flow_in; link_design $design_top }
    .def    { read_def $flow_in }
    default { read_db $flow_in }
  }

  set_dont_use $dont_use_layout
  source $platform_dir/setRC.tcl
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# The functional constraints are the level's: FUNC_SDC names them, and
# without it they are the 900 MHz constraints, constraints/func.sdc.  The
# shift constraints are one file for every level.
proc constraints_file {mode} {
  global project_root
  if {$mode eq "func" && [info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) ne ""} {
    return [file join $project_root $::env(FUNC_SDC)]
  }
  return [file join $project_root constraints $mode.sdc]
}

# Stages after the clock tree pass 1, so that port budgets count from the
# mean arrival of the built tree.
proc read_constraints {mode {tree_built 0}} {
  set ::clock_tree_built $tree_built
  read_sdc [constraints_file $mode]
}

# Two scenes a mode: the slow corner for setup and the fast one for hold,
# both checks timed at both.  The level names its modes (timing_modes),
# func first.  A second call after the tree reads the files again over
# the first, as the port budgets then move to the tree's mean arrival.
set scene_names {}
foreach mode $timing_modes {
  lappend scene_names ${mode}_slow ${mode}_fast
}

proc read_scenes {{tree_built 0}} {
  global slow_libs fast_libs macro_libs timing_modes scene_names
  set ::clock_tree_built $tree_built
  foreach mode $timing_modes {
    read_sdc -mode $mode [constraints_file $mode]
  }
  if {[llength [sta::scenes]] < [llength $scene_names]} {
    foreach mode $timing_modes {
      define_scene ${mode}_slow -mode $mode -liberty [concat $slow_libs $macro_libs]
      define_scene ${mode}_fast -mode $mode -liberty [concat $fast_libs $macro_libs]
    }
  }
  set_mode func
}

# Case analysis holds test_mode in every mode and scan_en in func and
# shift, so the timer sees no slew on their buffer trees, which sign-off
# checks all the same.  Repairs of slew and capacitance run with the
# held ports set free.  Capture leaves scan_en free in its own file.
proc free_test_ports {free {modes ""}} {
  global timing_modes
  if {$modes eq ""} {
    set modes $timing_modes
  }
  set held   [dict create func {scan_en test_mode} shift {scan_en test_mode} capture test_mode]
  set values [dict create func 0 shift 1 capture 1]
  foreach mode $modes {
    if {[llength $modes] > 1} {
      set_mode $mode
    }
    if {$free} {
      unset_case_analysis [get_ports [dict get $held $mode]]
    } else {
      set_case_analysis [dict get $values $mode] [get_ports [dict get $held $mode]]
    }
  }
  if {[llength $modes] > 1} {
    set_mode func
  }
}

# One corner's Liberty alone in a session, for the views and reports whose
# fast figures must never take slow arcs.  The typical corner takes the
# TT files beside the SS ones, and the SRAMs keep their single view.
proc open_corner {corner} {
  global tech_lef cell_lefs macro_lefs slow_libs fast_libs macro_libs flow_in platform_dir
  switch $corner {
    slow    { set libs $slow_libs }
    typical { set libs [lmap lib $slow_libs { string map {_SS_ _TT_} $lib }] }
    fast    { set libs $fast_libs }
    default { error "corner $corner is none of slow, typical and fast" }
  }
  foreach lib $libs {
    if {![file exists $lib]} {
      error "open_corner: no $corner Liberty at $lib"
    }
  }
  set_thread_count $::env(THREADS)
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat $libs $macro_libs] {
    read_liberty $lib
  }
  if {[file extension $flow_in] eq ".def"} {
    read_def $flow_in
  } else {
    read_db $flow_in
  }
  source $platform_dir/setRC.tcl
}

# The functional constraints without their driving cells, for views and
# figures that start from an ideal edge at the ports
proc write_undriven_sdc {path} {
  set source [open [constraints_file func]]
  set sdc_text [read $source]
  close $source
  set target [open $path w]
  foreach line [split $sdc_text \n] {
    if {![string match "set_driving_cell *" [string trimleft $line]]} {
      puts $target $line
    }
  }
  close $target
}

# A view that is committed opens with the project's header in place of
# the tool's stamp line, which names the tool.  The raw file is removed.
proc replace_stamp {raw path header} {
  set source [open $raw]
  set lines [split [string trimright [read $source] \n] \n]
  close $source
  if {[string match "*generated-by:*" [lindex $lines 0]]} {
    set lines [lrange $lines 1 end]
  }
  set target [open $path w]
  puts $target [join $header \n]
  puts $target [join $lines \n]
  close $target
  file delete $raw
}

# ----------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------

# A macro is found by the instance name of its RAM wrapper.
proc find_macro {role} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$role\[./\]*" [$inst getName]]} {
      return $inst
    }
  }
  error "no macro under $role"
}

proc um {value} {
  return [expr {double($value) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
}

# The notch is the hard placement blockage that reaches the die's
# northeast corner, as {x0 y0 x1 y1} in um, or {} without one.
proc notch_keepout {} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  return {}
}

# Core area less the notch, in um2.
proc l_core_area {} {
  set core [[ord::get_db_block] getCoreArea]
  set area [expr {[um [$core dx]] * [um [$core dy]]}]
  set notch [notch_keepout]
  if {[llength $notch]} {
    lassign $notch x0 y0
    set area [expr {$area - max(0.0, [um [$core xMax]] - $x0) * max(0.0, [um [$core yMax]] - $y0)}]
  }
  return $area
}

# Area of the standard cells (taps and fill aside) and of the macros.
proc cell_areas {} {
  set cells  0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# ----------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------

proc save_stage {} {
  global flow_out design_top
  write_db  [file join $flow_out $design_top.odb]
  write_def [file join $flow_out $design_top.def]
}

proc report_file {name} {
  global flow_out
  return [file join $flow_out $name]
}

# ----------------------------------------------------------------------
# cut_pins.tcl   Wrong layout for the clock checks, pins cut
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
open_corner slow

set block [ord::get_db_block]

# Instance pins, as instance/pin
set cut_pins {}
if {[info exists ::env(CUT_PINS)]} {
  set cut_pins $::env(CUT_PINS)
}
foreach name $cut_pins {
  set instance [$block findInst [file dirname $name]]
  if {$instance eq "NULL" || $instance eq ""} {
    error "cut_pins: no instance [file dirname $name]"
  }
  set iterm [$instance findITerm [file tail $name]]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "cut_pins: no pin $name"
  }
  $iterm disconnect
  puts "cut_pins: $name cut"
}

# Input ports, by pattern, lose every load
set cut_ports {}
if {[info exists ::env(CUT_PORTS)]} {
  set cut_ports $::env(CUT_PORTS)
}
foreach pattern $cut_ports {
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      $iterm disconnect
      incr count
    }
  }
  if {!$count} {
    error "cut_pins: no load on a port $pattern"
  }
  puts "cut_pins: $count loads of $pattern cut"
}

# The copy keeps the original SPEF, which still names the cut pins.
write_db [file join $flow_out $design_top.odb]
set spef [file join $flow_out $design_top.spef]
file delete $spef
file link -symbolic $spef [file normalize [file join [file dirname $flow_in] $design_top.spef]]

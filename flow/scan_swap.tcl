# ----------------------------------------------------------------------
# scan_swap.tcl   Flops to scan flops, after the floorplan
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan_query.tcl]
open_stage

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------
# What to swap
# ----------------------------------------------------------------------

# The reset synchronizers stay plain flops and off the chains, since test
# mode bypasses them with the raw reset.
set domain     [clock_domains]
set reset_sync [reset_sync_flops]
puts "scan_swap  reset synchronizer flops kept plain: [llength $reset_sync]"

set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  error "scan_swap: no scan_en net"
}

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

# The scan twin has two more pins, so the instance is made anew under the
# same name and takes over the old one's nets.
set swapped [dict create]
foreach inst [$block getInsts] {
  if {![is_flop $inst] || [$inst getName] in $reset_sync} {
    continue
  }
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_cells $master]} {
    error "scan_swap: $name is a $master, which has no scan twin"
  }
  if {![dict exists $domain $name]} {
    error "scan_swap: $name is clocked by neither clock port"
  }

  set scan_master [$db findMaster [dict get $scan_cells $master]]
  set twin [odb::dbInst_create $block $scan_master "$name.scan_twin"]
  foreach pin {CLK D QN} {
    set net [pin_net $inst $pin]
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_en
  odb::dbInst_destroy $inst
  $twin rename $name
  dict incr swapped [dict get $domain $name]
}

dict for {clock count} $swapped {
  puts "scan_swap  $clock: $count scan flops"
}

# ----------------------------------------------------------------------
# Clock gate test enables
# ----------------------------------------------------------------------

# Synthesis ties the test enable of the gates that it infers low.  Every
# gate takes scan_en there, so that each flop behind it shifts, and tie
# cells left without a load go.
set joined 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set se [$inst findITerm SE]
  set net [$se getNet]
  if {$net eq $scan_en} {
    continue
  }
  set driver [net_driver $net]
  if {![string match *dbITerm* $driver] || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    error "scan_swap: the test enable of [$inst getName] is neither scan_en nor tied low"
  }
  $se disconnect
  $se connect $scan_en
  lappend ties $net
  incr joined
}
set removed 0
foreach net [lsort -unique $ties] {
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy [[net_driver $net] getInst]
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "scan_swap  clock gates joined to scan_en: $joined, tie cells removed: $removed"

save_stage

# ----------------------------------------------------------------------
# eco_cones.tcl   Fan-in cones of an ECO copied into the database
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan_query.tcl]
open_stage

set block [ord::get_db_block]
set db    [ord::get_db]
set eco_prefix $::env(ECO_PREFIX)

# The cell of the release's input buffers, also used to keep new loads
# off the release's registers
set port_buffer_cell BUFx2_ASAP7_75t_R
set isolation_cell   BUFx2_ASAP7_75t_R

proc output_pins {master_name} {
  set pins {}
  foreach mterm [[find_master $master_name] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------

set records {}
set source [open $::env(ECO_PATCH)]
while {[gets $source line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lappend records [split $line \t]
}
close $source

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco_cones: no instance $name in the database"
  }
  return $inst
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco_cones: no cell $name"
  }
  return $master
}

# ----------------------------------------------------------------------
# New registers
# ----------------------------------------------------------------------

# The new registers keep their synthesized names and cells here.  They
# become scan flops in their own step.  The database keeps the brackets
# of a register's name escaped, as the release's instances have them, so
# that netlists and parasitics written from it name the new ones alike.
proc db_name {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

set added         {}
set new_registers {}
set cell_master   [dict create]
set cell_pins     [dict create]
foreach record $records {
  lassign $record kind name first second
  switch $kind {
    register { lappend new_registers $name }
    cell     { dict set cell_master $name $first }
    pin      { dict set cell_pins $name $first $second }
  }
}

foreach name $new_registers {
  if {[$block findInst $name] ne "NULL"} {
    error "eco_cones: $name is in the database already"
  }
  set master [lindex [lsearch -exact -inline -index 1 $records $name] 2]
  odb::dbInst_create $block [find_master $master] [db_name $name]
  lappend added $name
}

# ----------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------

# A patch net is a new net, or one that the database has: a register's
# or macro's output, or an input port behind its port buffer.
set nets [dict create]

# An input that the release left unread has no port buffer yet, so the
# ECO gives it one of the release's input buffer cell.
proc port_net {name} {
  global port_buffer_cell eco_prefix
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "eco_cones: no port $name"
  }
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[is_repeater $inst] && [string match BUF* [[$inst getMaster] getName]]} {
      return [[lindex [signal_iterms $inst out] 0] getNet]
    }
  }
  if {[llength $loads] == 0} {
    set tag [string map [list "\[" _ "\]" ""] $name]
    set buffer [odb::dbInst_create $block [find_master $port_buffer_cell] "${eco_prefix}_input_$tag"]
    set out [odb::dbNet_create $block "${eco_prefix}_net_$tag"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    lappend ::added [$buffer getName]
    return $out
  }
  return $net
}

proc output_net {inst_name pin} {
  set inst  [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco_cones: $inst_name has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "${::eco_prefix}_[string map {. _ / _ \[ _ \] _ $ _} $inst_name]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc patch_net {ref} {
  global nets block eco_prefix
  if {[dict exists $nets $ref]} {
    return [dict get $nets $ref]
  }
  set fields [split $ref :]
  switch [lindex $fields 0] {
    new     { set net [odb::dbNet_create $block "${eco_prefix}_net[lindex $fields 1]"] }
    port    { set net [port_net [lindex $fields 1]] }
    reg     -
    macro   { set net [output_net [join [lrange $fields 1 end-1] :] [lindex $fields end]] }
    default { error "eco_cones: patch net $ref is of no known kind" }
  }
  dict set nets $ref $net
  return $net
}

# ----------------------------------------------------------------------
# Loads on the release's registers
# ----------------------------------------------------------------------

# Copied cones must not slow the release's paths.  A cone inverter on a
# release register's output takes the net of the inverter that the
# release already has there, and a release output that takes new loads
# feeds them through one buffer of its own, so that its net gains one
# small pin near its other pins.
proc is_release_output {ref} {
  set fields [split $ref :]
  if {[lindex $fields 0] ni {reg macro}} {
    return 0
  }
  return [expr {[join [lrange $fields 1 end-1] :] ni $::new_registers}]
}

set merged [dict create]
dict for {name master} $cell_master {
  if {![string match INV* $master] || ![is_release_output [dict get $cell_pins $name A]]} {
    continue
  }
  foreach iterm [[patch_net [dict get $cell_pins $name A]] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
      dict set nets [dict get $cell_pins $name Y] [[lindex [signal_iterms $inst out] 0] getNet]
      dict set merged $name [$inst getName]
      break
    }
  }
}

set new_loads [dict create]
dict for {name pins} $cell_pins {
  if {[dict exists $merged $name]} {
    continue
  }
  set outputs [output_pins [dict get $cell_master $name]]
  dict for {pin ref} $pins {
    if {$pin ni $outputs && [is_release_output $ref]} {
      dict incr new_loads $ref
    }
  }
}
foreach record $records {
  lassign $record kind name pin ref
  if {$kind in {endpoint gate} && [is_release_output $ref]} {
    dict incr new_loads $ref
  }
}

set isolated 0
dict for {ref count} $new_loads {
  set buffer [odb::dbInst_create $block [find_master $isolation_cell] "${eco_prefix}_iso_$isolated"]
  set out [odb::dbNet_create $block "${eco_prefix}_iso_net_$isolated"]
  [$buffer findITerm A] connect [patch_net $ref]
  [$buffer findITerm Y] connect $out
  dict set nets $ref $out
  lappend added [$buffer getName]
  incr isolated
}

# ----------------------------------------------------------------------
# Cone cells and connections
# ----------------------------------------------------------------------

# The copied cells are RVT, as the Vt recovery of the release would swap
# them (specification, section 18.2): the cones have slack to spare.
dict for {name master} $cell_master {
  if {[dict exists $merged $name]} {
    continue
  }
  set rvt [string map {_ASAP7_75t_SL _ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_R} $master]
  odb::dbInst_create $block [find_master $rvt] [db_name $name]
  lappend added $name
}

dict for {name pins} $cell_pins {
  if {[dict exists $merged $name]} {
    continue
  }
  dict for {pin ref} $pins {
    [[find_inst $name] findITerm $pin] connect [patch_net $ref]
  }
}

# Each changed register takes its new data, and each changed gate its new
# enable.  The old nets keep their drivers until the sweep.
set rewired  {}
set old_nets {}
foreach record $records {
  lassign $record kind name pin ref
  switch $kind {
    endpoint {
      set iterm [[find_inst $name] findITerm $pin]
    }
    gate {
      set clock [source_of [pin_net [find_inst $name] CLK]]
      if {$clock eq "NULL" || ![string match *dbITerm* $clock] || ![string match ICG* [[[$clock getInst] getMaster] getName]]} {
        error "eco_cones: $name is not clocked by a gate"
      }
      set iterm [[$clock getInst] findITerm $pin]
    }
    default {
      continue
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
  }
  $iterm connect [patch_net $ref]
  lappend rewired "[[$iterm getInst] getName]/$pin"
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set report [open [report_file cones.rpt] w]
puts $report [format "%-24s %d" "cells added" [llength $added]]
puts $report [format "%-24s %d" "pins rewired" [llength $rewired]]
puts $report [format "%-24s %d" "nets added" [llength [lsearch -all -glob [dict keys $nets] new:*]]]
puts $report [format "%-24s %d" "inverters shared" [dict size $merged]]
puts $report [format "%-24s %d" "isolation buffers" $isolated]
foreach name $rewired {
  puts $report "rewired  $name"
}
foreach name $added {
  puts $report "added    $name"
}
close $report

# The sweep starts from the nets that the rewired pins left.
set list [open [report_file old_nets.txt] w]
puts $list [join [lsort -unique $old_nets] \n]
close $list
puts "eco_cones  cells added [llength $added], pins rewired [llength $rewired]"

save_stage

# ----------------------------------------------------------------------
# eco_bind.tcl   Mapped ECO cells bound to unused spares
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan_query.tcl]
open_stage

set block [ord::get_db_block]

proc read_rows {path} {
  set rows {}
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lappend rows [split $line \t]
  }
  close $handle
  return $rows
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# ----------------------------------------------------------------------
# Map of the logic step
# ----------------------------------------------------------------------

# Each port of the mapped module stands for a base net, a new register
# or a response flop.
set port_kind [dict create]
set port_target [dict create]
foreach row [read_rows $::env(ECO_PORTS)] {
  lassign $row port kind target
  dict set port_kind $port $kind
  dict set port_target $port $target
}

set cells [dict create]
set assigns {}
foreach row [read_rows $::env(ECO_CELLS)] {
  lassign $row cell master pin net
  if {$cell eq "-"} {
    lappend assigns [list $pin $net]
    continue
  }
  dict set cells $cell master $master
  dict set cells $cell pins $pin $net
}
if {[llength $assigns]} {
  error "eco_bind: the mapped module holds assignments ([join $assigns {, }]), which no spare can carry"
}

# ----------------------------------------------------------------------
# Spares that are free
# ----------------------------------------------------------------------

# A spare is free while every input sits on its module's tie nets and its
# output drives nothing; a spare flop's QN drives its chain only.
set roles [dict create]
foreach {role cell row tie} $spare_cells {
  dict set roles $role $cell
}

proc module_of {name} {
  regexp {^(spare_c\d+_r\d+)_} $name -> module
  return $module
}

proc is_free {inst} {
  set module [module_of [$inst getName]]
  foreach iterm [signal_iterms $inst in] {
    set name [[$iterm getMTerm] getName]
    if {[is_flop $inst] && $name in {CLK SE SI}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni [list ${module}_low ${module}_high]} {
      return 0
    }
  }
  if {![is_flop $inst]} {
    foreach iterm [signal_iterms $inst out] {
      if {[$iterm getNet] ne "NULL"} {
        return 0
      }
    }
  }
  return 1
}

set free [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_c\d+_r\d+_([a-z]+\d?)$} $name -> role] || ![dict exists $roles $role]} {
    continue
  }
  if {[string match TIE* [dict get $roles $role]] || ![is_free $inst]} {
    continue
  }
  dict lappend free [[$inst getMaster] getName] $inst
}

# ----------------------------------------------------------------------
# Count by type against the spares in reach of each signal read
# ----------------------------------------------------------------------

# Taken before any cell is bound.  A signal's reach is the free spares
# within eco_reach of its driver.
set needed [dict create]
dict for {cell entry} $cells {
  dict incr needed [dict get $entry master]
}
dict incr needed $eco_flop_master [llength [lsearch -all -inline [dict values $port_kind] state]]
set reach_rows {}
dict for {port kind} $port_kind {
  if {$kind ni {tap old}} {
    continue
  }
  set net [$block findNet [dict get $port_target $port]]
  set driver_point [center_of [[net_driver $net] getInst]]
  set row [list $port [dict get $port_target $port] [format "%.1f,%.1f" {*}$driver_point]]
  foreach master [lsort [dict keys $needed]] {
    set count 0
    if {[dict exists $free $master]} {
      foreach inst [dict get $free $master] {
        if {[distance [center_of $inst] $driver_point] <= $eco_reach} {
          incr count
        }
      }
    }
    lappend row $count
  }
  lappend reach_rows $row
}

# ----------------------------------------------------------------------
# Flops: one side of the macro, on the allowed clocks
# ----------------------------------------------------------------------

set macro [find_macro $eco_keep_side_of]
set macro_box [$macro getBBox]
proc side_of {point} {
  global macro_box
  if {[lindex $point 0] < [um [$macro_box xMin]]} {
    return west
  } elseif {[lindex $point 0] > [um [$macro_box xMax]]} {
    return east
  }
  return over
}

# Points of the base nets that the new logic reads
set tap_points {}
dict for {port kind} $port_kind {
  if {$kind eq "tap"} {
    set net [$block findNet [dict get $port_target $port]]
    if {$net eq "NULL"} {
      error "eco_bind: no base net [dict get $port_target $port] for $port"
    }
    lappend tap_points [center_of [[net_driver $net] getInst]]
  }
}
set tap_center [mean_point $tap_points]

set states {}
dict for {port kind} $port_kind {
  if {$kind eq "state"} {
    lappend states [dict get $port_target $port]
  }
}
set candidates {}
foreach inst [dict get $free $eco_flop_master] {
  set source [source_of [pin_net $inst CLK]]
  if {[string match *dbITerm* $source]} {
    set clock [[$source getInst] getName]
  } else {
    set clock [$source getName]
  }
  if {$clock ni $eco_flop_clocks} {
    continue
  }
  set point [center_of $inst]
  lappend candidates [list [side_of $point] [distance $point $tap_center] $inst $clock]
}
set best_side {}
set best_cost {}
foreach side {west east} {
  set on_side [lsort -real -index 1 [lsearch -all -inline -index 0 $candidates $side]]
  if {[llength $on_side] < [llength $states]} {
    continue
  }
  set cost 0.0
  foreach entry [lrange $on_side 0 [expr {[llength $states] - 1}]] {
    set cost [expr {$cost + [lindex $entry 1]}]
  }
  if {$best_cost eq "" || $cost < $best_cost} {
    set best_side $side
    set best_cost $cost
  }
}
if {$best_side eq ""} {
  error "eco_bind: no side of $eco_keep_side_of holds [llength $states] free flops on [join $eco_flop_clocks {, }]"
}
set chosen_flops [lrange [lsort -real -index 1 [lsearch -all -inline -index 0 $candidates $best_side]] 0 [expr {[llength $states] - 1}]]

# Lowest bit nearest the taps
set flop_of [dict create]
foreach state [lsort -dictionary $states] entry $chosen_flops {
  dict set flop_of $state [lindex $entry 2]
  set list [dict get $free $eco_flop_master]
  dict set free $eco_flop_master [lsearch -all -inline -not -exact $list [lindex $entry 2]]
}

# ----------------------------------------------------------------------
# Gates: nearest free spare of the type, in order of known neighbours
# ----------------------------------------------------------------------

# A net of the map has points once a cell on it is bound or where it is
# a base net; a cell goes to the free spare of its type nearest the mean
# of its nets' points.
proc port_points {net} {
  global port_kind port_target block flop_of cells bound
  set points {}
  if {[dict exists $port_kind $net]} {
    set kind [dict get $port_kind $net]
    set target [dict get $port_target $net]
    switch $kind {
      tap - old {
        set base [$block findNet $target]
        lappend points [center_of [[net_driver $base] getInst]]
      }
      state - next {
        lappend points [center_of [dict get $flop_of $target]]
      }
      read {
        lappend points [center_of [$block findInst $target]]
      }
    }
  }
  dict for {cell entry} $cells {
    if {[dict exists $bound $cell] && $net in [dict values [dict get $entry pins]]} {
      lappend points [center_of [dict get $bound $cell]]
    }
  }
  return $points
}

set bound [dict create]
set order {}
while {[dict size $bound] < [dict size $cells]} {
  set best {}
  dict for {cell entry} $cells {
    if {[dict exists $bound $cell]} {
      continue
    }
    set points {}
    foreach net [dict values [dict get $entry pins]] {
      lappend points {*}[port_points $net]
    }
    if {$best eq "" || [llength $points] > [lindex $best 1]} {
      set best [list $cell [llength $points] $points]
    }
  }
  lassign $best cell count points
  if {$count == 0} {
    error "eco_bind: $cell has no placed neighbour"
  }
  set aim [mean_point $points]
  set master [dict get $cells $cell master]
  if {![dict exists $free $master] || [llength [dict get $free $master]] == 0} {
    error "eco_bind: no free spare $master is left for $cell"
  }
  set nearest {}
  foreach inst [dict get $free $master] {
    set place [center_of $inst]
    set cost [distance $place $aim]
    if {[side_of $place] ne [side_of $aim] && [side_of $aim] ne "over"} {
      set cost [expr {$cost + 1000.0}]
    }
    if {$nearest eq "" || $cost < [lindex $nearest 1]} {
      set nearest [list $inst $cost]
    }
  }
  set inst [lindex $nearest 0]
  dict set bound $cell $inst
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $inst]
  lappend order [list $cell $inst $aim]
}

# ----------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------

# Every net whose pins change is listed, so that its wiring is removed
# here and routed again on its own.
set changed [dict create]
set map_rows {}
proc touch {net} {
  global changed
  if {$net ne "NULL"} {
    dict set changed [$net getName] 1
  }
}

proc new_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc connect {inst pin net} {
  global map_rows
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  touch $old
  # The base keeps its spares' tie nets from repair; the binding may
  # move their pins.
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  lappend map_rows [list [$inst getName] [[$inst getMaster] getName] $pin \
    [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
}

# A net of the mapped module becomes a base net, a flop pin or a new net
proc net_for {name} {
  global port_kind port_target block flop_of eco_net_prefix
  if {[dict exists $port_kind $name]} {
    set target [dict get $port_target $name]
    switch [dict get $port_kind $name] {
      tap - old {
        return [$block findNet $target]
      }
      state {
        return [pin_net [dict get $flop_of $target] QN]
      }
      next - read {
        set register [lindex [split [string map {\\ {}} $target] $] 0]
        return [new_net ${eco_net_prefix}_[string map {. _ [ _ ] {}} $register]_[dict get $port_kind $name]]
      }
    }
  }
  return [new_net ${eco_net_prefix}_$name]
}

foreach inst [concat [dict values $bound] [dict values $flop_of]] {
  $inst setDoNotTouch 0
}

dict for {cell inst} $bound {
  set module [module_of [$inst getName]]
  dict for {pin name} [dict get $cells $cell pins] {
    switch -- $name {
      "1'b0" { set net [$block findNet ${module}_low] }
      "1'b1" { set net [$block findNet ${module}_high] }
      default { set net [net_for $name] }
    }
    connect $inst $pin $net
  }
}

# The new register's flops take their next state at D, and each response
# flop its new next state.
dict for {port kind} $port_kind {
  set target [dict get $port_target $port]
  if {$kind eq "next"} {
    connect [dict get $flop_of $target] D [net_for $port]
  } elseif {$kind eq "read"} {
    set flop [$block findInst $target]
    if {$flop eq "NULL"} {
      error "eco_bind: no flop $target"
    }
    connect $flop D [net_for $port]
  }
}

# A state net is read by the new logic, so it is routed again too
foreach state $states {
  touch [pin_net [dict get $flop_of $state] QN]
}

# Every changed net has a driver and a load
dict for {name _} $changed {
  set net [$block findNet $name]
  set driver [net_driver $net]
  if {$driver eq "NULL" && ![string match *_low $name] && ![string match *_high $name]} {
    error "eco_bind: net $name has no driver after binding"
  }
}

# ----------------------------------------------------------------------
# Wiring of the changed nets, map and report
# ----------------------------------------------------------------------

set nets_file [open [report_file changed_nets.txt] w]
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $nets_file $name
}
close $nets_file

set map_file [open [report_file eco_map.tsv] w]
puts $map_file "# instance\tcell\tpin\tnet before\tnet after"
foreach row $map_rows {
  puts $map_file [join $row \t]
}
close $map_file

set report [open [report_file bind.rpt] w]
set masters [lsort [dict keys $needed]]
set short [lmap master $masters { regsub {_ASAP7_75t_R$} $master {} }]
puts $report "Count by type before binding, and free spares within $eco_reach um (Manhattan) of each signal's driver"
puts $report [format "%-12s %-22s %-12s %s" signal "base net" "driver um" [join [lmap name $short { format %9s $name }] " "]]
puts $report [format "%-12s %-22s %-12s %s" needed - - [join [lmap master $masters { format %9d [dict get $needed $master] }] " "]]
foreach row $reach_rows {
  puts $report [format "%-12s %-22s %-12s %s" {*}[lrange $row 0 2] [join [lmap count [lrange $row 3 end] { format %9d $count }] " "]]
}
puts $report ""
puts $report "Flops of $best_side of $eco_keep_side_of, on [join $eco_flop_clocks { or }]"
puts $report [format "%-28s %-22s %-22s %12s" register flop clock "um to taps"]
foreach entry $chosen_flops state [lsort -dictionary $states] {
  lassign $entry side cost inst clock
  puts $report [format "%-28s %-22s %-22s %12.1f" $state [$inst getName] $clock $cost]
}
puts $report ""
puts $report "Gates in binding order"
puts $report [format "%-10s %-22s %-22s %12s" cell type spare "um to aim"]
foreach entry $order {
  lassign $entry cell inst aim
  puts $report [format "%-10s %-22s %-22s %12.1f" $cell [[$inst getMaster] getName] [$inst getName] [distance [center_of $inst] $aim]]
}
puts $report ""
puts $report "Changed nets: [dict size $changed]"
close $report
puts [exec cat [report_file bind.rpt]]

save_stage

# ----------------------------------------------------------------------
# scan_stitch.tcl   Twelve scan chains by location, after placement
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan_query.tcl]
open_stage

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------

set domain   [clock_domains]
set crossing [crossing_first_stages $domain]
set flops {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set box [$inst getBBox]
  lappend flops [list [$inst getName] \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [dict get $domain [$inst getName]]]
}
set total [llength $flops]
if {$total < $scan_chains} {
  error "scan_stitch: $total scan flops for $scan_chains chains"
}

# ----------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------

# The die is cut into as many upright strips as chains, each holding the
# same number of flops to within one.  A chain climbs the west half of
# its strip and comes back down the east half, so that both its ends lie
# near the scan pins on the south edge.  Within a strip the flops of one
# clock come before those of the other, so that a chain changes clock at
# most once.
#
# The clock tree stage keeps each chain's flops and ends but reorders the
# flops between them by leaf net, so the map written here describes the
# placed design only.  The final netlist follows the map of that stage.
proc u_order {flops} {
  set flops [lsort -integer -index 1 $flops]
  set half  [expr {[llength $flops] / 2}]
  set up    [lsort -integer -index 2 [lrange $flops 0 [expr {$half - 1}]]]
  set down  [lsort -integer -decreasing -index 2 [lrange $flops $half end]]
  return [concat $up $down]
}

set by_x  [lsort -integer -index 1 $flops]
set base  [expr {$total / $scan_chains}]
set extra [expr {$total % $scan_chains}]
set start 0
for {set k 0} {$k < $scan_chains} {incr k} {
  set length [expr {$base + ($k < $extra ? 1 : 0)}]
  set strip  [lrange $by_x $start [expr {$start + $length - 1}]]
  set start  [expr {$start + $length}]

  set parts {}
  foreach clock $clock_ports {
    set part {}
    foreach flop $strip {
      if {[lindex $flop 3] eq $clock} { lappend part $flop }
    }
    if {[llength $part]} {
      lappend parts [u_order $part]
    }
  }

  # A synchronizer's first stage may settle late, so it never drives
  # scan_out.  The chain ends on the last flop of its last clock that is
  # no such stage, which trades places with the flop at the end.  Where
  # the last clock has none, the clocks change order.
  set chain {}
  foreach order [list $parts [lreverse $parts]] {
    set last_part [lindex $order end]
    for {set i [expr {[llength $last_part] - 1}]} {$i >= 0} {incr i -1} {
      if {[lindex $last_part $i 0] ni $crossing} {
        set end [expr {[llength $last_part] - 1}]
        set moved [lindex $last_part $i]
        lset last_part $i [lindex $last_part $end]
        lset last_part $end $moved
        set chain [concat {*}[lrange $order 0 end-1] $last_part]
        break
      }
    }
    if {[llength $chain]} {
      break
    }
  }
  if {![llength $chain]} {
    error "scan_stitch: chain $k can only end on a synchronizer"
  }
  set chains($k) $chain
}

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName].$pin.scan"]
    $iterm connect $net
  }
  return $net
}

proc find_port {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  return $bterm
}

set lockup_master [$db findMaster $lockup_latch]
set map [open [report_file chains.map] w]
puts $map "# chain  position  instance (as in the netlist)  cell  clock  inverts"
puts $map "# a chain runs from scan_in\[chain\] through SI and QN of each flop, and D and Q"
puts $map "# of each lockup latch, to scan_out\[chain\]"

for {set k 0} {$k < $scan_chains} {incr k} {
  set scan_in  [find_port "scan_in\[$k\]"]
  set scan_out [find_port "scan_out\[$k\]"]
  if {[$scan_in getNet] eq "NULL"} {
    $scan_in connect [odb::dbNet_create $block "scan_in\[$k\]"]
  }
  set feed     [$scan_in getNet]
  set clock    ""
  set latches  0
  set position 0

  foreach flop $chains($k) {
    lassign $flop name x y flop_clock
    set inst [$block findInst $name]

    # A transparent-low latch on the old clock holds the bit for half a
    # cycle where the chain passes to the other clock.
    if {$clock ne "" && $flop_clock ne $clock} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$k"]
      [$latch findITerm CLK] connect [pin_net $previous CLK]
      [$latch findITerm D] connect $feed
      set feed [odb::dbNet_create $block "scan_lockup_$k.Q"]
      [$latch findITerm Q] connect $feed
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      puts $map [format "%d  %d  %s  %s  %s  0" $k $position [string map {\\ {}} [$latch getName]] $lockup_latch $clock]
      incr position
      incr latches
    }

    [$inst findITerm SI] connect $feed
    puts $map [format "%d  %d  %s  %s  %s  1" $k $position [string map {\\ {}} $name] [[$inst getMaster] getName] $flop_clock]
    incr position
    set feed     [output_net $inst QN]
    set clock    $flop_clock
    set previous $inst
  }

  # scan_out comes tied low from synthesis.  The tie cell goes once it
  # drives nothing else.
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $feed
  if {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }

  set length [llength $chains($k)]
  puts [format "scan_stitch  chain %2d  %5d flops  %d lockup latch  inverts %s" \
    $k $length $latches [expr {$length % 2 ? "yes" : "no"}]]
  puts $map [format "# chain %d: %d flops, %d lockup latches, scan_out shows the bit %s" \
    $k $length $latches [expr {$length % 2 ? "inverted" : "as shifted in"}]]
}
close $map

# The lockup latches join the supply nets like every other cell.
global_connect

save_stage

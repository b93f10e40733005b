# ----------------------------------------------------------------------
# scan_query.tcl   Clock domains, synchronizers and chains in the netlist
# ----------------------------------------------------------------------

# The scan scripts, the clock tree stage and the checks use these.  They
# look at the connections only, so they work on the synthesized names as
# on any other.

set clock_ports {core_clk fab_clk}
set reset_ports {core_rst_n fab_rst_n}

# ----------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      lappend found $iterm
    }
  }
  return $found
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return NULL
  }
  return [$iterm getNet]
}

# The output pin or input port that drives a net, or NULL.
proc net_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

# A buffer or an inverter has one signal input and one signal output.
proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    return 0
  }
  return [expr {[llength [signal_iterms $inst in]] == 1 && [llength [signal_iterms $inst out]] == 1}]
}

# The driver of a net seen through buffers and inverters.
proc source_of {net} {
  set driver [net_driver $net]
  while {$driver ne "NULL" && [string match *dbITerm* $driver] && [is_repeater [$driver getInst]]} {
    set driver [net_driver [[lindex [signal_iterms [$driver getInst] in] 0] getNet]]
  }
  return $driver
}

proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"}]
}

# A scan flop of any drive, since repair may have resized the swapped
# ones.
proc is_scan_flop {inst} {
  return [expr {[is_flop $inst] && [[$inst getMaster] findMTerm SI] ne "NULL"}]
}

# A net and every net behind it through buffers and inverters, nearest
# first.
proc repeater_nets {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
        set out [[lindex [signal_iterms [$iterm getInst] out] 0] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return $found
}

# Loads of a net, followed forward through buffers and inverters, as a
# list of {iterm or bterm, inversions on the way}.
proc forward_loads {net {inverted 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set out [[lindex [signal_iterms $inst out] 0] getNet]
      if {$out ne "NULL"} {
        set flip [string match INV* [[$inst getMaster] getName]]
        lappend loads {*}[forward_loads $out [expr {$inverted ^ $flip}]]
      }
    } else {
      lappend loads [list $iterm $inverted]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list $bterm $inverted]
    }
  }
  return $loads
}

# ----------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------

# Each register's clock port, traced forward through repeaters and clock
# gates.  Returns a dict from instance name to port name.
proc clock_domains {} {
  global clock_ports
  set block  [ord::get_db_block]
  set domain [dict create]
  foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "no clock port $port"
    }
    set nets [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
          continue
        }
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {[string match ICG* [[$inst getMaster] getName]]} {
          if {$pin eq "CLK"} {
            lappend nets [pin_net $inst GCLK]
          }
        } elseif {$pin eq "CLK"} {
          dict set domain [$inst getName] $port
        } elseif {[is_repeater $inst]} {
          lappend nets [[lindex [signal_iterms $inst out] 0] getNet]
        }
      }
    }
  }
  return $domain
}

# ----------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------

# In a reset synchronizer the first flop takes a raw reset port through
# repeaters, and the second takes the first.
proc reset_sync_flops {} {
  global reset_ports
  set first {}
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_flop $inst]} {
      continue
    }
    set source [source_of [pin_net $inst D]]
    if {[string match *dbBTerm* $source] && [$source getName] in $reset_ports} {
      lappend first $inst
      lappend found [$inst getName]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_flop $inst]} {
      continue
    }
    set source [source_of [pin_net $inst D]]
    if {[string match *dbITerm* $source] && [$source getInst] in $first} {
      lappend found [$inst getName]
    }
  }
  return $found
}

# First stages of synchronizers are flops with a register of the other
# clock within a few gates before D.
proc crossing_first_stages {domain {depth 3}} {
  set found {}
  dict for {name clock} $domain {
    set inst [[ord::get_db_block] findInst $name]
    set nets [list [pin_net $inst D]]
    for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
      set next {}
      foreach net $nets {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
          continue
        }
        set from [$driver getInst]
        set from_name [$from getName]
        if {[dict exists $domain $from_name]} {
          if {[dict get $domain $from_name] ne $clock} {
            lappend found $name
            set next {}
            break
          }
          continue
        }
        foreach iterm [signal_iterms $from in] {
          lappend next [$iterm getNet]
        }
      }
      set nets $next
    }
  }
  return [lsort -unique $found]
}

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------

# Each chain as the netlist wires it, from scan_in through SI and QN of
# every flop, and D and Q of every lockup latch, to scan_out.  Returns a
# list of instance lists, chain 0 first.
proc traced_chains {} {
  global scan_chains lockup_latch
  set block  [ord::get_db_block]
  set chains {}
  for {set k 0} {$k < $scan_chains} {incr k} {
    set scan_in [$block findBTerm "scan_in\[$k\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      error "chain $k has no scan_in"
    }
    set net   [$scan_in getNet]
    set chain {}
    set seen  [dict create]
    while {1} {
      set next {}
      foreach load [forward_loads $net] {
        set term [lindex $load 0]
        if {[string match *dbBTerm* $term]} {
          if {[$term getName] eq "scan_out\[$k\]"} {
            lappend next $term
          }
          continue
        }
        set inst [$term getInst]
        set pin  [[$term getMTerm] getName]
        if {([is_scan_flop $inst] && $pin eq "SI") || ([[$inst getMaster] getName] eq $lockup_latch && $pin eq "D")} {
          lappend next $inst
        }
      }
      if {[llength $next] != 1} {
        error "chain $k splits or stops after [llength $chain] elements"
      }
      set element [lindex $next 0]
      if {[string match *dbBTerm* $element]} {
        break
      }
      if {[dict exists $seen [$element getName]]} {
        error "chain $k meets [$element getName] twice"
      }
      dict set seen [$element getName] 1
      lappend chain $element
      set net [pin_net $element [expr {[is_scan_flop $element] ? "QN" : "Q"}]]
      if {$net eq "NULL"} {
        error "chain $k stops at [$element getName]"
      }
    }
    lappend chains $chain
  }
  return $chains
}

# The chain map that the shift check reads: one line an element, with
# the names as in the written netlist.
proc write_chain_map {path chains} {
  set domain [clock_domains]
  set map [open $path w]
  puts $map "# chain  position  instance (as in the netlist)  cell  clock  inverts"
  puts $map "# a chain runs from scan_in\[chain\] through SI and QN of each flop, and D and Q"
  puts $map "# of each lockup latch, to scan_out\[chain\]"
  set k 0
  foreach chain $chains {
    set position 0
    set flops    0
    foreach element $chain {
      set name   [$element getName]
      set inverts [is_scan_flop $element]
      incr flops $inverts
      puts $map [format "%d  %d  %s  %s  %s  %d" $k $position [string map {\\ {}} $name] \
        [[$element getMaster] getName] [dict get $domain $name] $inverts]
      incr position
    }
    puts $map [format "# chain %d: %d flops, %d lockup latches, scan_out shows the bit %s" \
      $k $flops [expr {[llength $chain] - $flops}] [expr {$flops % 2 ? "inverted" : "as shifted in"}]]
    incr k
  }
  close $map
}

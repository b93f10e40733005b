# ----------------------------------------------------------------------
# vt_recover.tcl   Leakage recovery by threshold swaps in place
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]
open_stage {slow fast}
read_scenes 1
read_input_parasitics

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

# Shares of the standard cells, fill, taps and decaps aside.  A swap
# stands only while every scene keeps these slacks, in ps.
set slvt_limit  25.0
set rvt_floor   35.0
set setup_keep  10.0
set hold_keep   5.0

# ----------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------

# The _R, _L and _SL cells of one function share their footprint and
# pins, so swapMaster changes no wire.  A cell's setup slack is that of
# its output pin.  Clock tree cells have none and are never swapped.
proc output_slack {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "" || $pin eq "NULL"} {
        return ""
      }
      set slack [get_property $pin slack_max]
      if {![string is double -strict $slack] || $slack > 1e6} {
        return ""
      }
      return $slack
    }
  }
  return ""
}

proc twin {master flavour} {
  global db
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem]} {
    return NULL
  }
  set other [$db findMaster $stem$flavour]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
    return NULL
  }
  return $other
}

proc candidates {flavours} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} {
      continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour] || $flavour ni $flavours} {
      continue
    }
    set slack [output_slack $inst]
    if {$slack ne ""} {
      lappend found [list $inst $slack]
    }
  }
  return [lsort -real -decreasing -index 1 $found]
}

proc scenes_hold {} {
  global scene_names setup_keep hold_keep
  foreach scene $scene_names {
    if {[sta::worst_slack -max -scene $scene] < $setup_keep || [sta::worst_slack -min -scene $scene] < $hold_keep} {
      return 0
    }
  }
  return 1
}

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

lassign [vt_shares [vt_mix]] total slvt lvt rvt
puts [format "vt_recover  before: SLVT %.1f %%  LVT %.1f %%  RVT %.1f %%  of %d" $slvt $lvt $rvt $total]
if {![scenes_hold]} {
  puts "vt_recover  the routed design misses a slack to keep before any swap"
}

# Cells with the most slack go first, in batches.  A batch that costs a
# scene its slack is taken back, and the next one is half as large and
# needs more slack.  SLVT cells go to RVT where they can, else to LVT.
set swapped   0
set batch     2000
set threshold 60.0
while {$batch >= 10} {
  lassign [vt_shares [vt_mix]] total slvt lvt rvt
  if {$slvt <= $slvt_limit && $rvt >= $rvt_floor} {
    break
  }
  if {$slvt > $slvt_limit} {
    set needed [expr {int(ceil(($slvt - $slvt_limit) * $total / 100.0))}]
    set pool   [candidates SL]
  } else {
    set needed [expr {int(ceil(($rvt_floor - $rvt) * $total / 100.0))}]
    set pool   [candidates {L SL}]
  }

  set changes {}
  foreach entry $pool {
    lassign $entry inst slack
    if {$slack < $threshold || [llength $changes] >= min($batch, $needed)} {
      break
    }
    set master [$inst getMaster]
    set to [twin $master R]
    if {$to eq "NULL"} {
      set to [twin $master L]
    }
    if {$to eq "NULL" || $to eq $master} {
      continue
    }
    $inst swapMaster $to
    lappend changes [list $inst $master]
  }
  if {![llength $changes]} {
    break
  }

  if {[scenes_hold]} {
    incr swapped [llength $changes]
    puts "vt_recover  kept [llength $changes] swaps at slack above $threshold ps"
  } else {
    foreach change $changes {
      lassign $change inst master
      $inst swapMaster $master
    }
    puts "vt_recover  took back [llength $changes] swaps at slack above $threshold ps"
    set batch     [expr {$batch / 2}]
    set threshold [expr {$threshold * 1.5}]
  }
}

lassign [vt_shares [vt_mix]] total slvt lvt rvt
puts [format "vt_recover  after %d swaps: SLVT %.1f %%  LVT %.1f %%  RVT %.1f %%  of %d" $swapped $slvt $lvt $rvt $total]
if {$slvt > $slvt_limit || $rvt < $rvt_floor} {
  puts "vt_recover  the mix misses its targets: more slack is needed before leakage can be recovered"
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

save_stage
extract_timing
stage_summary vt_recover
write_paths vt_recover

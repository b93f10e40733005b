# ----------------------------------------------------------------------
# eco_spliced.tcl   Routed ECO nets written into the bound database
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

# The bound database keeps the base's own order of pins and cells, which
# the abstract follows, so the spliced wiring of the changed nets is
# encoded into it rather than read as a new design.
if {[file extension $flow_in] ne ".odb"} {
  error "FLOW_IN must be the bound database, not $flow_in"
}
open_stage

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

set listed [dict create]
set source [open $::env(ECO_NETS)]
foreach name [split [read $source] \n] {
  if {[string trim $name] ne ""} {
    dict set listed [string trim $name] 1
  }
}
close $source

# ----------------------------------------------------------------------
# Routing statements of the listed nets
# ----------------------------------------------------------------------

proc plain {name} {
  return [string map {\\ {}} $name]
}

set routes [dict create]
set source [open $::env(ECO_SPLICED)]
set in_nets 0
set current {}
while {[gets $source line] >= 0} {
  if {!$in_nets} {
    if {[string match "NETS *" $line]} {
      set in_nets 1
    }
    continue
  }
  if {[string match "END NETS*" $line]} {
    break
  }
  set words [string trim $line]
  if {[string match "- *" $words]} {
    set current [plain [lindex $words 1]]
    if {![dict exists $listed $current]} {
      set current {}
    }
  }
  if {$current ne ""} {
    dict append routes $current " $words"
  }
}
close $source

# ----------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------

proc find_via {name} {
  global tech block
  set via [$tech findVia $name]
  if {$via ne "NULL"} {
    return [list tech $via]
  }
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return [list block $via]
  }
  error "no via $name"
}

set encoded 0
dict for {name text} $routes {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name of the spliced DEF is not in the bound database"
  }
  if {[$net getWire] ne "NULL"} {
    error "net $name still has wiring in the bound database"
  }
  set start [string first "+ ROUTED" $text]
  if {$start < 0} {
    continue
  }
  set tokens [regexp -all -inline {\S+} [string range $text [expr {$start + 8}] end]]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set x {}
  set y {}
  set index 0
  set path_open 0
  while {$index < [llength $tokens]} {
    set token [lindex $tokens $index]
    if {$token in {";" "+"}} {
      break
    }
    if {$token eq "NEW" || !$path_open} {
      if {$token eq "NEW"} {
        incr index
      }
      set layer [$tech findLayer [lindex $tokens $index]]
      if {$layer eq "NULL"} {
        error "net $name: no layer [lindex $tokens $index]"
      }
      $encoder newPath $layer ROUTED
      set path_open 1
      incr index
      continue
    }
    if {$token eq "("} {
      set end [lsearch -start $index $tokens ")"]
      set values [lrange $tokens [expr {$index + 1}] [expr {$end - 1}]]
      if {[lindex $values 0] ne "*"} {
        set x [lindex $values 0]
      }
      if {[lindex $values 1] ne "*"} {
        set y [lindex $values 1]
      }
      if {[llength $values] == 3} {
        $encoder addPoint $x $y [lindex $values 2]
      } else {
        $encoder addPoint $x $y
      }
      set index [expr {$end + 1}]
    } elseif {$token eq "RECT"} {
      lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] x0 y0 x1 y1
      $encoder addRect $x0 $y0 $x1 $y1
      incr index 7
    } elseif {$token in {MASK VIRTUAL TAPER TAPERRULE STYLE SHAPE}} {
      error "net $name: the spliced wiring holds $token, which this step does not encode"
    } else {
      lassign [find_via $token] kind via
      if {$kind eq "tech"} {
        $encoder addTechVia $via
      } else {
        $encoder addVia $via
      }
      incr index
    }
  }
  $encoder end
  incr encoded
}
puts "eco_spliced  wiring of $encoded of [dict size $listed] changed nets encoded"

save_stage

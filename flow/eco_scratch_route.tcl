# ----------------------------------------------------------------------
# eco_scratch_route.tcl   Routing of a metal ECO's changed nets alone
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set start [clock milliseconds]

if {![info exists eco_route_top_layer]} {
  error "level $level sets no eco_route_top_layer"
}

# The session opens the patched DEF.  The database still holds the base
# route's guides of every net, those of the changed nets included, and
# the router would follow them.
if {[file extension $flow_in] ne ".def"} {
  error "FLOW_IN must be the patched DEF, not $flow_in"
}
open_stage

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ----------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------

set eco_nets [dict create]
set source [open $::env(ECO_NETS)]
foreach name [split [read $source] \n] {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in $flow_in"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "changed net $name is a supply or special net"
  }
  if {[$net getWire] ne "NULL"} {
    error "changed net $name still has wiring in $flow_in"
  }
  dict set eco_nets $name $net
}
close $source
if {![dict size $eco_nets]} {
  error "$::env(ECO_NETS) lists no net"
}

# ----------------------------------------------------------------------
# Held nets as special wiring
# ----------------------------------------------------------------------

# An incremental route on the full design moves neighbouring nets and
# clock trunks, FIXED wires and dont_touch notwithstanding.  Every other
# net is made special instead, with its wire rebuilt box for box, so the
# router sees it as fixed metal of its own net.  Nets without wiring are
# made special as well, so that they stay unrouted.
set shape       [odb::dbShape]
set walk        [odb::dbWireShapeItr]
set held_nets   0
set held_shapes 0
foreach net [$block getNets] {
  if {[dict exists $eco_nets [$net getName]] || [$net isSpecial]} {
    continue
  }
  incr held_nets
  $net setSpecial
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $walk begin $wire
  while {[$walk next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
}
puts "eco_scratch_route  held nets: $held_nets, shapes: $held_shapes, changed nets: [dict size $eco_nets]"

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

set bottom_layer [lindex $signal_layers 0]
set layer_range  $bottom_layer-$eco_route_top_layer
set_routing_layers -signal $layer_range -clock $layer_range

global_route -congestion_report_file [report_file congestion.rpt] -verbose

detailed_route -output_drc [report_file route_drc.rpt] \
  -bottom_routing_layer $bottom_layer -top_routing_layer $eco_route_top_layer -or_seed 1 -verbose 1

write_def [report_file scratch.def]

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

set markers [open [report_file route_drc.rpt]]
set drc_count [regexp -all -line {^\s*violation type} [read $markers]]
close $markers

# Layers and vias per net
set top_level [[$tech findLayer $eco_route_top_layer] getRoutingLevel]
set failures  {}
set net_lines {}
foreach name [lsort [dict keys $eco_nets]] {
  set net [dict get $eco_nets $name]
  set wire [$net getWire]
  set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$wire eq "NULL"} {
    if {$terminals > 1} {
      lappend failures "$name is left unrouted"
    }
    lappend net_lines [format "%-40s %10s  %s" $name - "unrouted, $terminals pins"]
    continue
  }
  set layers [dict create]
  set vias   [dict create]
  set above  [dict create]
  $walk begin $wire
  while {[$walk next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      dict incr vias [$via getName]
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
      dict set layers [$layer getName] 1
    }
    if {[$layer getRoutingLevel] > $top_level} {
      dict set above [$layer getName] 1
    }
  }
  if {[dict size $above]} {
    lappend failures "$name reaches [dict keys $above]"
  }
  set via_counts [lmap {via count} [lsort -stride 2 -index 0 $vias] { format %s:%d $via $count }]
  lappend net_lines [format "%-40s %10.3f  %-16s %s" $name [um [$wire getLength]] \
    [lsort [dict keys $layers]] $via_counts]
}
if {$drc_count} {
  lappend failures "$drc_count router violations"
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set run_time [expr {([clock milliseconds] - $start) / 1000.0}]

set report [open [report_file eco_route.rpt] w]
puts $report [format "%-40s %10s  %-16s %s" net length_um layers vias]
puts $report [join $net_lines \n]
puts $report ""
puts $report [format "%-24s %s" "layers" $layer_range]
puts $report [format "%-24s %d" "held nets" $held_nets]
puts $report [format "%-24s %d" "router violations" $drc_count]
puts $report [format "%-24s %.1f s" "run time" $run_time]
close $report

if {[llength $failures]} {
  foreach failure $failures {
    puts "eco_scratch_route  $failure"
  }
  exit 1
}
puts "eco_scratch_route  [dict size $eco_nets] nets routed on $layer_range, router violations: 0, $run_time s"

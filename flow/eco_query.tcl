# ----------------------------------------------------------------------
# eco_query.tcl   Queries and placement helpers of the ECO steps
# ----------------------------------------------------------------------

# The new registers, as the patch lists them
proc eco_new_flops {} {
  set flops {}
  set source [open $::env(ECO_PATCH)]
  while {[gets $source line] >= 0} {
    lassign [split $line \t] kind name
    if {$kind eq "register"} {
      lappend flops $name
    }
  }
  close $source
  return $flops
}

# Pairs of a new register's name prefix and the release register whose
# clock it shares
proc eco_references {} {
  set pairs {}
  set source [open $::env(ECO_CLOCKS)]
  while {[gets $source line] >= 0} {
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {[llength $words] == 2} {
      lappend pairs $words
    }
  }
  close $source
  return $pairs
}

proc eco_reference_of {name} {
  foreach pair [eco_references] {
    lassign $pair prefix reference
    if {[string first $prefix $name] == 0} {
      return $reference
    }
  }
  error "no clock reference for $name"
}

# An instance's name without the escapes that the database keeps
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# A cell that the ECO added: a cone cell, which carries the prefix, or a
# new register
proc is_eco_cell {inst new_flops} {
  set name [plain_name $inst]
  return [expr {[string match "*$::env(ECO_PREFIX)*" $name] || $name in $new_flops}]
}

# ----------------------------------------------------------------------
# Placement and routing around the release
# ----------------------------------------------------------------------

# The cells to hold, as a dict of name and placement status: every cell
# but the given new ones
proc release_cells {new_cells} {
  set held [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst ni $new_cells} {
      dict set held [$inst getName] [$inst getPlacementStatus]
    }
  }
  return $held
}

# Legal places for the cells that are not held.  The held ones are
# locked for the placer and get their status back after it.
proc legalize_around {held} {
  set block [ord::get_db_block]
  dict for {name status} $held {
    [$block findInst $name] setPlacementStatus LOCKED
  }
  detailed_placement
  dict for {name status} $held {
    [$block findInst $name] setPlacementStatus $status
  }
  check_placement
}

# Nets whose wires go, routed again incrementally and then in detail
proc route_again {nets} {
  global signal_layers
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file [report_file congestion.rpt]
  lassign $signal_layers bottom_layer top_layer
  detailed_route -output_drc [report_file route_drc.rpt] \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed 1 -verbose 1
}

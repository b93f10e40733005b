# ----------------------------------------------------------------------
# eco_query.tcl   New registers and new cells of an ECO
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

# A cell that the ECO added: a cone cell, which carries the prefix, or a
# new register
proc is_eco_cell {inst new_flops} {
  set name [string map {\\ {}} [$inst getName]]
  return [expr {[string match "*$::env(ECO_PREFIX)*" $name] || $name in $new_flops}]
}

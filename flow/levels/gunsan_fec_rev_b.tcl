# ----------------------------------------------------------------------
# gunsan_fec_rev_b.tcl   Layout choices of revision B
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] gunsan_fec_spare.tcl]

# ----------------------------------------------------------------------
# synth_eco1.tcl   Synthesis of the ECO 1 RTL with gatesyn
# ----------------------------------------------------------------------

# The release script runs unchanged.  Registers that the ECO must keep on
# their clock leaf get no gate: the call adds to the release's gating
# settings just before the build.
rename synthesize synthesize_release
proc synthesize {args} {
  set_clock_gating -except $::env(SYNTH_NO_GATE)
  synthesize_release {*}$args
}

source [file join [file dirname [info script]] synth.tcl]

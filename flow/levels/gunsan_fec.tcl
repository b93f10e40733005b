# ----------------------------------------------------------------------
# gunsan_fec.tcl   Layout choices of the 900 MHz block
# ----------------------------------------------------------------------

# Release 1.1's choices, which every other level starts from.  Sourced
# by flow/load.tcl after the settings.

# ----------------------------------------------------------------------
# Timing modes
# ----------------------------------------------------------------------

# Modes that each stage from the clock tree on times at both corners
set timing_modes {func shift}

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# Each SRAM is clocked beside its nearest leaf, and each stretch of a
# scan chain is ordered by leaf net alone.
set sram_clock_lead  {}
set sram_clock_reach {}
set chain_order      leaf

# ----------------------------------------------------------------------
# gunsan_fec_1ghz.tcl   Layout choices of the 1 GHz grade
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] gunsan_fec.tcl]

# ----------------------------------------------------------------------
# Lane broadcast
# ----------------------------------------------------------------------

# Each bit of gamma and delta_0 leaves an SLVT INVx8 for one SLVT
# BUFx12f per seven elements (49 to 70 loads each), and the lane's cells
# under 60 ps of slack after placement take SLVT (specification,
# section 20.4).
set lane_tree_elements 7
set lane_tree_driver   INVx8_ASAP7_75t_SL
set lane_tree_buffer   BUFx12f_ASAP7_75t_SL
set lane_slvt_slack    60

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# Each SRAM is clocked 50 ps (SS) before the mean of the registers that
# launch into it, from a tree net within 20 um of its clock pins, so that
# its 50 ps hold needs no buffer behind the last multiplexer.  Scan
# chains finish the leaves of one clock gate before the next.
set sram_clock_lead  50
set sram_clock_reach 20
set chain_order      gate

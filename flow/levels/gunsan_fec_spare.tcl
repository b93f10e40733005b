# ----------------------------------------------------------------------
# gunsan_fec_spare.tcl   Layout choices of the spare-cell base
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] gunsan_fec.tcl]

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The 1 GHz grade's SRAM clock plan and chain order (specification,
# section 20.5), with twice the reach: within 20 um the data SRAM's best
# tree net came 47 ps late of its 50 ps lead, within 40 um every SRAM's
# comes within 10 ps (specification, section 21.4).
set sram_clock_lead  50
set sram_clock_reach 40
set chain_order      gate

# ----------------------------------------------------------------------
# Spare modules
# ----------------------------------------------------------------------

# One module every 15 um both ways over the L core, outside the macro
# halos, the SRAM hold strips and the notch (specification, section 21).
# A module is two rows of RVT cells centred on its grid point.  The two
# flops take the chains' scan flop, and each has an AO22 for a feedback
# multiplexer.  The low tie holds the flops' data and the AO22 inputs,
# the high tie every other gate input.
set spare_pitch  15.0

#                 role    cell                   row  tie
set spare_cells {
                  flop0   SDFHx1_ASAP7_75t_R     0    low
                  mux0    AO22x1_ASAP7_75t_R     0    low
                  inv0    INVx2_ASAP7_75t_R      0    high
                  nand0   NAND2x1_ASAP7_75t_R    0    high
                  nor0    NOR2x1_ASAP7_75t_R     0    high
                  xor     XOR2x1_ASAP7_75t_R     0    high
                  tielo   TIELOx1_ASAP7_75t_R    0    -
                  flop1   SDFHx1_ASAP7_75t_R     1    low
                  mux1    AO22x1_ASAP7_75t_R     1    low
                  inv1    INVx2_ASAP7_75t_R      1    high
                  nand1   NAND2x1_ASAP7_75t_R    1    high
                  nor1    NOR2x1_ASAP7_75t_R     1    high
                  aoi     AOI22x1_ASAP7_75t_R    1    high
                  oai     OAI22x1_ASAP7_75t_R    1    high
                  xnor    XNOR2x1_ASAP7_75t_R    1    high
                  tiehi   TIEHIx1_ASAP7_75t_R    1    -
}

# A spare flop takes the clock net that most registers within this
# radius use.  Where fewer than spare_clock_min registers lie that near,
# the nearest spare_clock_min decide.
set spare_clock_radius 10.0
set spare_clock_min    8

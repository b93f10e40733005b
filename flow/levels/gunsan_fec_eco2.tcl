# ----------------------------------------------------------------------
# gunsan_fec_eco2.tcl   Choices of ECO 2 on the spare-cell base
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] gunsan_fec_spare.tcl]

# ----------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------

# V5, M6, V6 and M7 stay as in the base, so the changed nets are routed
# on M5 and below.
set eco_route_top_layer M5

# ----------------------------------------------------------------------
# Binding
# ----------------------------------------------------------------------

# The new register's flops are chain flops on the counter block's unit
# gate or the ungated core clock, all on one side of counter SRAM 1, so
# that no new net has to cross the macro.
set eco_flop_master  SDFHx1_ASAP7_75t_R
set eco_flop_clocks  {u_stats_gate.u_cell core_clk}
set eco_keep_side_of u_cnt_ram_1
set eco_net_prefix   eco2

# Reach of a signal in the count of spares before binding, in um
set eco_reach 20.0

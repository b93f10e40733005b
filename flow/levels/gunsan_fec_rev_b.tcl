# ----------------------------------------------------------------------
# gunsan_fec_rev_b.tcl   Layout choices of revision B
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] gunsan_fec_spare.tcl]

# ----------------------------------------------------------------------
# Timing modes
# ----------------------------------------------------------------------

# Capture adds the scan_en network, which the other two modes hold by
# case analysis, so its scenes join the repairs.
set timing_modes {func shift capture}

# ----------------------------------------------------------------------
# Spare modules
# ----------------------------------------------------------------------

# The vote passes through the scheduler's queue and slot gates as through
# the register gates of synthesis.  A spare behind one would clock only
# on a push, a pop or a slot write, so the modules near the queue keep
# core_clk.
set spare_clock_pass {u_sched.u_queue_gate_*.u_cell u_sched.u_slot_gate*.u_cell}

# The spare report lists the clocks of the spare flops near these
# registers, none of which may come from a passed gate.
set spare_queue_registers {u_sched.queue_* u_sched.slot_*}

# The worked case (specification, section 21.5) is checked for every
# register group of 8 flops or more in these units.
set spare_case_units {u_stats u_ahb}
set spare_case_size  8
set spare_case_reach 20.0
set spare_case_gates 40
set spare_case_flops 8

# A counter group counts only the spare flops on the counter block's unit
# gate, which the rule finds as the clock of most u_stats registers.
# Modules in reach of a counter group take that gate in place of the vote,
# those already on it first and then the nearest, until the group has its
# 8 flops.  An AHB register group counts its flops by place, whatever
# their clock, and takes no clock by rule.
set spare_case_counter u_stats

# Then fab_clk, on the modules nearest the median point of the AHB
# slave's fab_clk registers that no counter group holds, until 8 spare
# flops are on it.  The slave's body at the first placement misleads:
# on the revision it measured 46.0 x 27.9 um there and 52.3 x 11.3 um
# after placement, which pulls it down onto its bus pins, while the
# median point of its fab_clk registers moved 2.2 um.
#                    net      unit   flops
set spare_case_port {fab_clk  u_ahb  8}

# A module or flop counts for a group only where the line from it to the
# group's body crosses no macro with its halo, since a metal-only fix
# cannot cross an SRAM on M1 to M4.
set spare_case_clear 1

# ----------------------------------------------------------------------
# Extra spare modules
# ----------------------------------------------------------------------

# The grid leaves word_0 three modules in the channel between the counter
# SRAMs and word_1 six flops on the counters' gate, so each gets two more
# in the soft hold strip by its SRAM's pins: x 19.96 to 25.36 um at the
# west side of the channel for word_0, 47.5 to 52.9 um east of counter
# SRAM 1 for word_1.  Two rather than one, because the grid's third
# module in the channel reaches word_0 at about 19 um and may drift out
# once its flops are set free.  Each module takes the clear place nearest
# its listed lower left corner (um), and its flops take the counters'
# unit gate.
#                 module          group           x       y
set spare_extra {
                  spare_e01_r00   u_stats.word_0  20.142  12.42
                  spare_e01_r01   u_stats.word_0  20.142  16.47
                  spare_e03_r00   u_stats.word_1  47.682  10.80
                  spare_e03_r01   u_stats.word_1  47.682  16.20
}
set spare_extra_gate u_stats_gate.u_cell

# The insertion itself adds modules where a counter or AHB group has
# fewer than its worked case needs within the reach less a 4 um margin,
# and near the median point of the AHB slave's fab_clk registers until
# four modules that no counter group holds stand within 10 um of it.  The
# grid of release 1.9's placement left op_onu, sweep_address and
# uncorr_onu six flops each on the counters' gate.
set spare_case_top_up    1
set spare_case_margin    4.0
set spare_case_port_near 10.0

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The unit gates whose branches exchange data take delay cells on their
# CLK pins after the tree is built, until each branch's mean sink latency
# at FF lies within clock_balance_skew of the latest branch.  The queue
# gates feed the erasure unit and the lane, and the syndrome and ranker
# registers of the lane's bypass sit behind u_stream_gate.
set clock_balance_gates {u_lane_gate u_erasure_gate u_chien_gate u_stream_gate
                         u_sched.u_queue_gate_0 u_sched.u_queue_gate_1}
set clock_balance_skew  3.0
set clock_balance_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set clock_balance_depth 3

# Leaves whose registers start hold paths into the Chien FIFO below the
# aim at FF then take one delay cell each.  The aim lies above the global
# route stage's hold margin of 16 ps, because routed wires move the
# leaves by a few ps.
set clock_balance_capture      {u_chien.fifo_*}
set clock_balance_hold_aim     20.0
set clock_balance_setup_margin 10.0

# Each SRAM's feed and buffer cell are chosen by measuring the lead at
# its clock pins.  The nearest leaf's BUFx4 left the data SRAM's pins
# 17 ps after its launch mean at SS.
set sram_clock_cells {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

# ----------------------------------------------------------------------
# Leakage recovery
# ----------------------------------------------------------------------

# Every SLVT cell is first tried at LVT, and every LVT cell then at RVT.
# An SLVT cell leaks about ten times what an LVT cell does at TT, and an
# LVT swap costs less delay than an RVT swap, so the slack
# of a shared path goes to the largest savings first (specification,
# section 23.6).
#                       flavours  to
set vt_recover_passes {{SL        {SL L}}
                       {L         {L R}}}

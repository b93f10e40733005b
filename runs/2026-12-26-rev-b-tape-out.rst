.. ----------------------------------------------------------------------
.. 2026-12-26-rev-b-tape-out.rst   Release 1.7, revision B for tape-out
.. ----------------------------------------------------------------------

==========================================
Revision B for Tape-out (Release 1.7)
==========================================

Release 1.7 takes revision B (level gunsan_fec_rev_b) to the chip's
tape-out: four extra spare modules in run 56's placement, the capture
mode timed at speed and a STIL view of the test protocol (specification,
sections 15 and 24). The run numbers below are those of the runs table.
Flow figures are the flow's own timing on extracted parasitics, and run
56 is the layout that release 1.6 signed off in run 57.

1 Runs
======

Run 59 added the capture mode to the flow's scenes alone, without extra
modules, from the work tree of commit 656a333. Every stage from the clock
tree on then repairs and reports six scenes (three modes at the slow and
the fast corner). The scan_en network met its 2,500 ps bound with about
1.1 ns to spare, as repair_design had already buffered it for slew, and
sign-off's timing group passed in all three modes. The repairs changed
with the scenes, which gave 2,422 hold buffers (70 on the Chien FIFO) and
10.17 µW.

Run 60 added the four modules in a stage between placement and the clock
tree, with every other cell held, and left their eight flops on the
counters' gate through the tree build. The leakage rose to 10.92 µW, over
the 10.5 µW bound. A rebuild of run 56 without the stage reproduced run
56 exactly (10.40 µW, 34 SLVT cells), and a clock tree run with the eight
flops taken off the gate gave run 56's tree exactly, so the extra sinks
alone had made the tree builder cluster the whole core_clk tree anew.
Branch latencies moved by about 12 ps at FF, the lane loop had 159.0 ps
of slack before the recovery instead of 177.4 ps, and the recovery kept
more cells at low Vt::

    u_kes                  +110 LVT  +11 SLVT
    u_forney               +84 LVT
    counter SRAM wrappers  +30 LVT   +15 SLVT
    u_sched                +14 LVT

Run 61 keeps the new flops off the gate's net while the tree is built
and connects each to the nearest leaf of the gate's branch afterwards,
which brought the leakage back to 10.42 µW. Run 62 is runs 59 and 61
together on commit 694dca8, and its sign-off (run 62) passed every check
but the faults. Three fault runs of the new scan shift check passed
because make remade the planted STIL view in sign-off's copies, whose
files carry fresh dates, and the spare report's fault run lacked the new
stage's DEF in its copy. Commit 4cf533b keeps the check from remaking
the view and lists the DEF, and the faults group then passed 9 of 9 on
its own. Release run 63 signed the layout off.

2 Figures
=========

The following table sets the decisive runs beside run 56. Hold buffers
are those of the hold-class report on the final layout, and leakage that
of the flow's leakage report at TT on the final layout.

==========================  ==========  ==========  ==========  ==========  ==========
Figure                      Run 56      Run 59      Run 60      Run 61      Run 62
==========================  ==========  ==========  ==========  ==========  ==========
Setup, func, SS (flow)      +22.5 ps    +25.1 ps    .           +22.1 ps    +22.3 ps
Hold, FF (flow)             +14.5 ps    +12.2 ps    .           +9.9 ps     +12.4 ps
Cell area                   11,494 µm²  11,556 µm²  .           11,512 µm²  11,587 µm²
Hold buffers                2,325       2,422       .           2,357       2,339
Chien FIFO class            99          70          .           75          63
Leakage, TT                 10.40 µW    10.17 µW    10.92 µW    10.42 µW    10.34 µW
Extra modules               none        none        4           4           4
Capture scenes              no          yes         no          no          yes
==========================  ==========  ==========  ==========  ==========  ==========

The following table gives the hold buffers by class on run 62's layout
against run 56's, counted with the same script.

================================  ======  ======  ======
Class                             Run 56  Run 62  Change
================================  ======  ======  ======
Scan shift-in, flop to flop       678     630     −48
Scan shift-in, from scan_in       27      20      −7
Scan lockup latch                 1       1       0
Register to register              1,311   1,364   +53
of which the Chien FIFO class     99      63      −36
Input port to register            183     157     −26
Register to SRAM input            106     137     +31
Register to output port           19      30      +11
Total                             2,325   2,339   +14
================================  ======  ======  ======

The standard-cell power on the workload at TT moved by 0.06 mW, as the
following table gives from sign-off's power check (runs 57 and 62).

================  ========  ========
Group             Run 57    Run 62
================  ========  ========
Clock             3.27 mW   3.27 mW
Sequential        5.01 mW   5.04 mW
Combinational     7.63 mW   7.65 mW
Standard cells    15.91 mW  15.97 mW
Block             41.97 mW  42.03 mW
================  ========  ========

The leakage fell by 0.06 µW. The recovery left 27 SLVT and 147 LVT
cells, against 34 SLVT cells in run 56, and the lane loop kept 152.0 ps
at SS (177.0 ps in run 56), above its 151.5 ps margin.

3 Sign-off
==========

Run 62 gave these slacks in the capture mode, from the slack items of
sign-off's report::

    setup/capture/SS  0.024462 ns, u_stats.word_1[0]$_DFFE_PP_/QN to u_cnt_ram_1.u_macro/wd_in[8]
    hold/capture/SS   0.029513 ns, scan_in[1] to u_stats.word_0[4]$_DFFE_PP_/SI
    setup/capture/TT  0.33727 ns
    hold/capture/TT   0.020941 ns
    hold/capture/FF   0.012616 ns, u_erasure.snapshot_t[188]$_DFFE_PP_/QN to u_erasure.snapshot_t[158]$_DFFE_PP_/SI

The FF setup figure of the mode is +414.2 ps. The scan_en network's worst
path, from the capture mode's timing at each corner::

    slack  max  setup  1.104947  u_chien.s2_rank[5][0]$_DFFE_PP_/SE  scan_en   (SS)
    slack  max  setup  1.544249  u_chien.s2_rank[5][0]$_DFFE_PP_/SE  scan_en   (TT)
    slack  max  setup  1.775976  u_chien.s2_rank[5][0]$_DFFE_PP_/SE  scan_en   (FF)

The bound is 2,500 ps from the port, counted from the mean core_clk
arrival, so the network reaches every scan-enable and test-enable pin
within about 1,330 ps at SS, tree latency included. The capture mode
shares the functional mode's clocks, budgets and paths, so its worst
paths are the functional ones except where those start at a reset. The
functional worst setup path at SS (+18.6 ps) starts at
u_core_rst_sync.stage2, which the held reset makes constant in capture.

The STIL view applies inputs at the start of each 5 ns shift vector and
pulses the clocks from 2 ns to 4.5 ns, so scan_in changes 3 ns after the
previous rising edge, where the shift constraints assume 1 ns. The worst
shift setup from a scan_in port at SS is +3,675 ps (scan_in[5] to
spare_c04_r01_flop0/SI), so the 2 ns later arrival leaves about +1,675
ps. The view strobes the outputs 4.5 ns after the rising edge, where the
constraints require them by 4 ns.

The own checks on run 62's layout passed: the scan shift simulation from
the STIL view (12 chains, 4 of 880 and 8 of 879 flops, 10,556 cells with
the 4 lockup latches, 116,116 cell checks over 11 patterns), the view's
scan_en rule, the four-state reset check on RTL and netlist, the Vt mix
(SLVT 0.04 %, RVT 99.77 %), the target and pin checks on the placed and
final layouts, the spare report on both and the revision's target
script. The spare report's worked case on the final layout::

    u_ahb.hrdata_q         any                  8  0  96  16  16  8  PASS
    u_ahb.request_address  any                  6  0  72  12  12  4  PASS
    u_ahb.response_data    any                  6  0  72  12  12  4  PASS
    u_stats.word_0         u_stats_gate.u_cell  5  5  60  10  10  0  PASS
    u_stats.word_1         u_stats_gate.u_cell  7  2  84  14  10  4  PASS
    fab_clk flops within 20 um of u_ahb  8, 8 wanted, PASS

4 Release
=========

Run 63 was ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of
commit 694dca8 beside the project, so that sign-off compared the lock at
every level. It took 156 minutes::

    SIGNOFF PASS gunsan_fec: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS gunsan_fec_eco1: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS gunsan_fec_1ghz: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS gunsan_fec_spare: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS gunsan_fec_eco2: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS gunsan_fec_rev_b: 32 passed; not applicable: antenna, levels

The own checks passed on all six layouts. The stage and view files of the
five released levels (446 by SHA-256) equalled the project's build, and
revision B's 104 equalled run 62's. CI passed on 694dca8 in 14.5 minutes
and on 9d228df in 23.2 minutes, both beside run 63.

5 Not Run or Not Shown
======================

- No pattern generator is installed, so the STIL view was read only by
  the project's own reader of its chains and procedures, and no fault
  coverage was measured.
- The project's gate-level power analysis (power.mk) was not run on the
  revision; the power figures are sign-off's.
- The hold-class report, the path report and the clock-gate checks of the
  flow cover the functional and shift modes only. The capture mode's
  paths are the functional ones with the resets held, and sign-off times
  all three modes.
- The "placed" target and pin checks read the placement stage, before the
  extra modules; the spare report reads the extra stage's layout.

.. ----------------------------------------------------------------------
.. 2026-12-26-rev-b.rst   Release 1.6, revision B of the 900 MHz block
.. ----------------------------------------------------------------------

==================================
Revision B (Release 1.6)
==================================

Revision B is release 1.5's function built from synthesis with both ECOs
and its own power patch in the RTL, on the spare grid of the base, as
level gunsan_fec_rev_b (specification, section 23). ``make revb-final``
builds it in ``build/flow_rev_b`` in about 7 minutes on 8 threads. The
run numbers below are those of the runs table. Flow figures are the
flow's own timing on extracted parasitics, and the base's figures those
of run 41's build, which release 1.4 signed off.

1 Runs
======

Run 47 was the first full build, from the work tree of commit 0b32eae,
with the first form of the power patch (queue entries as unpacked
arrays), the spare vote passing the new gates and the first balance step
(branch means only). Sign-off's power check gave 16.04 mW for the
standard cells, against 17.23 mW for the base, and the hold-class report
3,054 buffers, 191 of them on the Chien FIFO. The leakage was 11.42 µW,
and the SRAM plan left the data SRAM's clock pins 17.0 ps after the mean
of its launching registers at SS::

    u_data_ram.u_macro  ... clock pin  463.3 ps  lead -17.0 ps
    u_cnt_ram_1.u_macro ... clock pin  376.4 ps  lead  65.9 ps

The plan of the base had taken the nearest leaf's BUFx4 for each SRAM,
which drives the two clock pins about 85 ps slowly. Choosing the feed net
and the cell (BUFx4 to BUFx12f) by the lead measured at the pins, and
delaying the erasure unit's snapshot leaves that launch into the Chien
FIFO, gave run 48 (commit 3548728, final patch): 2,325 hold buffers, 99 on
the Chien FIFO, every SRAM lead between 47.9 and 57.3 ps. Its leakage rose
to 11.62 µW with 160 SLVT cells left after the recovery.

The recovery took cells by slack alone, so LVT swaps saving about 1 nW
each spent the slack of shared paths before the SLVT swaps saving about
9 nW could. Trying SLVT cells first (run 49) left 125 of them and
11.29 µW. Two passes, every SLVT cell at LVT and then every LVT cell at
RVT (run 50, commit 625e4fc), left 34 SLVT cells and 10.40 µW. Its spare
report failed on u_stats.word_1 (6 of 8 flops on the counters' gate).

Run 51 (commit 7f6956f) chose the spare clocks by an exhaustive search
with margins for the movement of the group bodies. Every counter group
passed, the AHB slave had 4 of 8 fab_clk flops, and the new placement
ended detailed routing with a scan_in path at +2.6 ps of hold at FF (16.0
ps at global route). The recovery then swapped nothing, since a scene was
below its 5 ps margin before the first swap, and the leakage read
22.94 µW. The recovery now keeps such a scene's own slack as its floor
(commit 262a019), which gave 11.04 µW on that placement (run 52). Mending
hold below 5 ps in the last repair stage (run 53) added 612 cells and
1,374 rerouted nets for 10.77 µW, trying the lane's cells with a 15 ps
setup margin (run 54) gave 10.67 µW, and giving spare setup slack to
smaller cells at global route (run 55) gave 11.11 µW and took the lane's
loop from 196.3 to 93.1 ps. None of these was kept. Run 56 (commit
5fd8230) went back to run 50's spare rule and rebuilt run 50's figures
exactly, and run 57 signed it off.

2 Figures
=========

The following table sets the decisive runs beside the base. Hold buffers
are those of the hold-class report on the final layout, leakage that of
the flow's leakage report at TT on the final layout.

==========================  ==========  ==========  ==========  ==========  ==========
Figure                      Base        Run 47      Run 48      Run 51      Run 56
==========================  ==========  ==========  ==========  ==========  ==========
Setup, func, SS (flow)      +22.3 ps    +22.0 ps    +22.1 ps    +135.3 ps   +22.5 ps
Hold, FF (flow)             +10.6 ps    +13.9 ps    +14.5 ps    +2.6 ps     +14.5 ps
Placed cells (final)        78,226      76,746      76,179      76,147      76,179
Cell area                   11,617 µm²  11,588 µm²  11,494 µm²  11,568 µm²  11,494 µm²
Hold buffers                3,397       3,054       2,325       2,467       2,325
Chien FIFO class            713         191         99          130         99
Leakage, TT                 10.39 µW    11.42 µW    11.62 µW    22.94 µW    10.40 µW
SLVT cells                  55          121         160         1.5 %       34
==========================  ==========  ==========  ==========  ==========  ==========

The following table gives the hold buffers by class on run 56's layout
against the base's (run 41's build, counted with the same script).

================================  ======  ==========  ======
Class                             Base    Revision B  Change
================================  ======  ==========  ======
Scan shift-in, flop to flop       488     678         +190
Scan shift-in, from scan_in       29      27          −2
Scan lockup latch                 0       1           +1
Register to register              2,137   1,311       −826
of which the Chien FIFO class     713     99          −614
Input port to register            154     183         +29
Register to SRAM input            572     106         −466
Register to output port           17      19          +2
Total                             3,397   2,325       −1,072
================================  ======  ==========  ======

The revision does not beat the base in every class. The shift steps
between the two queue entries now cross the entries' gated branches, and
the delayed snapshot leaves add shift steps across branches, which gave
about 190 buffers more on scan paths. Measured alone on the base's
placement, the leaf delays saved 228 buffers on the Chien FIFO and 227 on
other register paths and added 24 on scan paths, 9 from scan_in and 35
from input ports. The balance was kept for the total, the Chien FIFO and
the SRAM classes.

The branches that exchange data end within 6.4 ps of each other at FF
(mean sink arrival from an ideal clock edge, ``make revb-clock-latency``),
against the tree's own 33.3 ps from first to last sink. The following
lines are from the latency report of run 56's layout::

    branch                   corner pin      sinks   mean ps    min ps    max ps
    u_chien_gate             FF     ideal     3550     177.2     167.6     186.5
    u_erasure_gate           FF     ideal      947     182.1     174.5     191.7
    u_lane_gate              FF     ideal     1037     177.0     172.4     183.2
    u_sched.u_queue_gate_0   FF     ideal      406     176.0     172.8     178.7
    u_sched.u_queue_gate_1   FF     ideal      406     175.7     173.2     178.5
    u_stream_gate            FF     ideal      468     177.7     175.2     179.6

3 Sign-off
==========

Run 57 signed off run 56's layout with ``signoff run
signoff/gunsan_fec_rev_b.toml --record`` (commit 8a643e6): ``SIGNOFF
PASS`` with 31 checks passed (antenna, levels and record not applicable)
and its figures written to ``runs/signoff.csv``. The frozen check held
ports, pins, pin order and outline against release 1.2's final layout,
the goals held the standard-cell power at 15.91 mW against the bound of
16.5 mW, and the seven faults of the own checks, the unknown queue gate
enable among them, failed as they must. The following table gives its
figures beside the base's (run 42).

==========================  ================  ================
Figure                      Run 57            Base (run 42)
==========================  ================  ================
Setup, func, SS / TT / FF   +24.9 / +351.4    +28.2 / +354.6
                            / +412.9 ps       / +429.3 ps
Hold, func, FF / SS / TT    +13.8 / +34.2     +12.2 / +32.0
                            / +24.3 ps        / +20.3 ps
Shift setup, SS             +2,059 ps         +2,055 ps
Port skew, clock slew       19.9 ps, 35.9 ps  12.6 ps, 40.3 ps
Static IR drop              0.99 %            0.99 %
Standard-cell power, TT     15.91 mW          17.23 mW
of it clock / sequential /  3.27 / 5.01 /     3.42 / 6.07 /
combinational               7.63 mW           7.73 mW
Block power, TT             41.97 mW          43.29 mW
Cell area                   11,494 µm²        11,617 µm²
Wire length                 435,985 µm        434,846 µm
Router and DRC violations   0 and 0           0 and 0
Coverage, lines / branches  98.6 / 97.9 %     98.6 / 97.8 %
Mutants, all / control      29 of 30, 18 of   29 of 30, 18 of
                            20                20
==========================  ================  ================

The power fell by 1.32 mW, 1.06 mW of it in the sequential cells, whose
952 bits now stand behind the scheduler's gates, and 0.15 mW in the
clock tree. The project's own checks passed on the same layout (``make
revb-own-checks``): scan shift through the 12 chains (8 of 879 flops and
4 of 878, 10,544 scan flops with the 210 spares), the four-state reset
check on the revision's RTL and netlist with the three new enables, the
Vt mix (SLVT 0.04 %, RVT 99.43 %), the target and pin checks on the placed
and final layouts, the target script (table of section 2) and its fault
run, and the spare report on both layouts, open only on the listed
word_1 row. The equivalence proof of the placed netlist with the team's
tools passed in CI's target (``make revb-equivalence``), as did the early
check on the placed DEF.

4 Release
=========

Run 58, ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of
455c40c beside the project, built all six levels and signed each off at
the release bars: release 1.1 ``SIGNOFF PASS`` (31 passed), ECO 1, the
1 GHz grade, the spare-cell base, ECO 2 and revision B ``SIGNOFF PASS``
(32 passed each, the lock compared). The project's own checks passed on
all six layouts, the revision's spare report open on its listed row
alone and its target script passing. It took 143.8 minutes, beside a CI
run. By SHA-256, the stage and view files of the 900 MHz level (90), ECO 1
(84), the grade (100), the base (99) and ECO 2 (73) equalled those of the
project's build, and those of revision B (99) equalled run 56's. The
project's build of the five released levels had been rebuilt after each
change of the clock-tree stage, the spare insertion and the Vt recovery
during the revision's work and compared equal to its state before that
work each time. CI (``bash .ci/run`` in a clean clone with an empty home)
passed at 455c40c in 15.1 minutes and at ca32e82 in 19.2 minutes, both
beside run 58.

5 Not Run or Not Shown
======================

- u_stats.word_1 has 6 of its 8 spare flops on the counters' unit gate
  within 20 µm, and stands in signoff/pending. After placement the
  modules in reach of word_1 and of the AHB slave hold 14 flops for the
  16 that the two want, and the grid stays as in release 1.4.
- The hold-class rule of the plan, a change kept only where it beats run
  41's build class by class, is not met on scan paths, input ports and
  output ports (section 2).
- The power analysis of the project (power.mk) was not run on the
  revision. The standard-cell power is sign-off's, and the duty of the
  new gates comes from the RTL bench's workload run (section 23.2 of the
  specification).

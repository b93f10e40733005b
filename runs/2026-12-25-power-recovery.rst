.. ----------------------------------------------------------------------
.. 2026-12-25-power-recovery.rst   Release 1.1 register clock gating
.. ----------------------------------------------------------------------

=======================================
Power Recovery by Register Clock Gating
=======================================

Release 1.0 clocked about 9,600 enable registers in every cycle, each
built as a flop with a feedback multiplexer. Release 1.1 lets synthesis
put integrated clock gates (ICGx1_ASAP7_75t_R) in front of the groups of
enable registers, behind the six unit gates of the RTL, which stays frozen
at 1f868e7. The outline, macros, pins and straps are unchanged. The plan
is the specification, section 14, and its review is in the design
review, rows CG-1 to CG-7. Sign-off figures below come from runs 15 and
16 of the runs table, own power figures from ``make power`` (runs
``workload``, ``nofec`` and ``soft_off`` of the testbench) on the release
1.0 layout (bf36427) and on the release 1.1 layout.

1 Analysis Before Layout
========================

The gate-level duty of each gate's enable was measured on the workload by
the project's power analysis (``make power-duty``). The following table
gives it by unit, weighted by the flops behind each gate, on the release
1.1 netlist. The unit gates count every flop behind them, also those
behind a register gate inside.

==============  =====  =====  ============
Gates           Count  Flops  Enable duty
==============  =====  =====  ============
u_chien_gate    1      3,498  0.88
u_chien         108    3,069  0.27
u_erasure_gate  1      933    0.72
u_erasure       13     392    0.04
u_forney_gate   1      2,489  0.64
u_forney        84     2,448  0.02
u_lane_gate     1      989    0.72
u_kes           5      136    0.03
u_stream_gate   1      464    0.70
u_stats_gate    1      224    0.07
u_stats         9      190    0.01
u_output        4      40     0.00
u_sched         4      28     0.15
u_ahb           1      12     0.01
==============  =====  =====  ============

The inferred gates have a duty of 0.14 weighted by their flops, and the
highest is 0.87 (u_chien.clockgate$_64 to $_74, 30 flops each). In the
release 1.0 layout a scan flop on a free clock draws 1.17 µW on the
workload, about 0.9 µW of it at its clock pin, as in release 1.1, and an
inferred gate 0.53 µW in release 1.1. A gate
of w bits pays while the duty stays below 1 − 0.55/w, and every inferred
gate meets that bound (the smallest margin is 0.98 against 0.87 at 30
bits). Groups below 4 bits would gain little, so synthesis takes 4 bits
as the smallest group and 32 as the largest behind one gate.

Synthesis's own estimate on the RTL workload's ports (``make
power-estimate``) was taken before the first layout run. It gave registers
8.00 → 4.73 mW and the other cells, SRAMs included, 22.32 → 22.53 mW.
Scaled to the release 1.0 layout (sequential 9.70 mW), the standard cells
were expected at about 18.3 mW before any saving in the clock tree,
against the target of 18.8 mW. Synthesis's note on the gates:

.. code-block:: text

   Note: [SEQ-011] module gunsan_fec: 228 clock gates for 6315 bits, of which
   12 keep a multiplexer; no gate for 7 bits in small sets and 926 with a late
   or untimed enable; 8 register bits are kept

The 926 bits are mostly the scheduler's decode queue and slot table. They
load rarely on the workload but stay ungated (review row CG-2), which
leaves about 0.8 mW on the table.

2 Layout
========

The first gated layout (run 12) met setup and hold, but a scan_in port
path into a gated flop read 3.4 ps of hold after detailed routing, below
the 5 ps margin of the Vt recovery, which then refused to swap anything.
The global-route repair now keeps 16 ps of hold instead of 12 (run 13),
which left 13.2 ps at FF after routing and cost 460 hold buffers. A trial
that moved each gate to the centre of its flops before the tree
changed nothing in the gates' final places, since the tree builder places
them itself, and added 393 hold buffers. It was not kept (run 14).

The tree builder puts each gate near its flops (``make gate-placement``):
median 17.1 µm from a gate to the flops of its own tree. The clock-gate
checks (``make gate-checks``) give, in ps:

=====  ======  ==========  =========
Mode   Corner  ENA setup   ENA hold
=====  ======  ==========  =========
func   SS      +24.0       +135.1
func   TT      +375.6      +89.1
func   FF      +574.2      +61.8
shift  SS      +3,238.3    +135.1
shift  TT      +3,385.1    +89.1
shift  FF      +3,467.5    +61.8
=====  ======  ==========  =========

The worst ENA setup is u_chien.clockgate$_24, and the worst hold
u_ahb.clockgate$_1. The SE pins carry scan_en, which both modes hold by
case analysis, so they have no timed check in either mode.

3 Before and After
==================

The following table compares release 1.0 (layout of 1107ef5, sign-off run
9) with release 1.1 (sign-off run 15). Power is at TT. The sign-off power
adds the specification's 11 mW for the SRAMs. The own analysis takes the
SRAMs' Liberty power alone (15.06 mW in each run) and is given for the
standard cells.

===========================================  ==============  ==============
Figure                                       Release 1.0     Release 1.1
===========================================  ==============  ==============
Cells, synthesis                             77,580          69,139
Cells, placed                                84,297          76,881
Cell area, with the SRAMs (µm²)              12,078          11,464
Clock gates                                  6               234
Hold buffers                                 2,494           3,861
Setup, func, SS / TT / FF (ps)               +31.5 / +335.1  +26.8 / +343.2
                                             / +431.5        / +429.1
Setup, shift, SS / TT / FF (ps)              +2,088.3 /      +2,121.2 /
                                             +2,193.7 /      +2,221.8 /
                                             +2,252.3        +2,275.3
Hold, both modes, SS / TT / FF (ps)          +24.8 / +16.0   +20.6 / +15.8
                                             / +7.6          / +10.9
Sign-off, workload: clock tree (mW)          4.06            3.46
Sign-off, workload: sequential (mW)          9.70            5.90
Sign-off, workload: combinational (mW)       8.33            7.98
Sign-off, workload: standard cells (mW)      22.10           17.35
Sign-off, workload: block (mW)               48.16           43.41
Own, workload: clock / seq. / comb. (mW)     4.17 / 9.72 /   3.52 / 5.93 /
                                             8.56            8.19
Own, workload: standard cells (mW)           22.45           17.64
Own, nofec: clock / seq. / comb. (mW)        2.25 / 4.64 /   1.94 / 3.09 /
                                             1.84            1.70
Own, nofec: standard cells (mW)              8.73            6.73
Own, soft_off: clock / seq. / comb. (mW)     2.84 / 6.07 /   2.29 / 3.80 /
                                             3.29            3.13
Own, soft_off: standard cells (mW)           12.20           9.22
Leakage, standard cells, TT (µW)             10.80           11.69
Vt mix, SLVT / LVT / RVT (%)                 0.14 / 0.12 /   0.21 / 0.33 /
                                             99.74           99.47
Clock-pin slew, TT (ps)                      36.9            36.8
Skew at the port registers (ps)              6.7             10.1
Static IR drop (%)                           1.00            0.99
===========================================  ==============  ==============

The standard cells draw 17.35 mW at sign-off, 21% below release 1.0 and
under the 18.8 mW target. The estimate of 18.3 mW before layout left out
the clock tree, which fell from 4.06 to 3.46 mW because the buffers
behind a closed gate stop too. In the own analysis the flops behind a
gate draw 3.99 mW, the clock buffers behind a gate 2.33 mW and the 234
gates 0.13 mW. The 8,665 flops behind gates are 84% of the core_clk
flops.

The bursts without FEC (``nofec``) and the soft-decision-off run draw
23% and 24% less in the standard cells. In both most flops sit behind a
closed gate most of the time. The two runs carry no target.

The hold buffers rose from 2,494 to 3,861 (``make hold-classes``). The
register-to-register class went from 677 to 1,445 and the scan shift-in
class from 334 to 942: the gates split the tree into more leaf nets, so
1,378 shift steps cross from one leaf to another after the scan order by
leaf, against 589 in release 1.0. The SRAM-input class stayed at 1,309.
The margin of 16 ps at global route accounts for 460 of the rise.

4 Vt Recovery
=============

The recovery ran again on the gated layout with the margins of the
specification, section 18.2, unchanged. The following table gives what
it saved against the setup slack it spent, in the flow's timing at SS in
functional mode.

=====================================  ==============  ==============
Figure                                 Before          After
=====================================  ==============  ==============
Standard-cell leakage, TT (µW)         15.56           11.69
Standard-cell leakage, SS (µW)         172.87          146.51
Worst setup, func, SS (ps)             +48.1           +22.1
Endpoints under 111.1 ps, func, SS     137             1,151
Lane loop (ps)                         +90.8           +90.8
SLVT / LVT cells                       436 / 1,185     158 / 253
=====================================  ==============  ==============

The recovery kept 1,236 swaps and undid 11. It saved 3.9 µW at TT and
26.4 µW at SS, which is 0.7% of the block's 528 µW of leakage at TT (the
SRAMs draw 516 µW) and 0.01% of its power on the workload. For that it
put 1,014 more endpoints under a tenth of the period. The margins were
kept, since the specification asks for every cell that can take the
slower flavour to be swapped. A faster clock would first need the
recovery run again at the new period.

The lane loop reads +90.8 ps, against +150.1 ps in release 1.0. Its
launch flop u_kes.gamma[6] drives the broadcast through a BUFx5 with a
clock-to-output of 157.7 ps, against 94.3 ps for gamma[7] in release
1.0. gamma sits behind the lane's unit gate alone in both releases, so
the loss comes from the repair's buffering of that net, not from a gate.

5 Checks and Faults
===================

Sign-off run 15 ended SIGNOFF PASS with the record renewed. ``make
signoff`` in a clean clone of 31d9427 beside the project (run 16) rebuilt
the same layout and ended SIGNOFF PASS with 31 checks passed, the lock and
all 19 recorded figures compared, and ``signoff run --release`` in that
clone at 1fd129a (run 17), the release 1.1 commit, passed at the release
bars with nothing open. In each run the sign-off RTL check leaves 398 of
31,482 compare points of the Chien unit (u_chien.s1_root and others) to
64 random runs of 20,000 cycles instead of a proof, as release 1.0 left
406. CI (``bash .ci/run`` in a clean clone of 1fd129a with an empty home
folder) passed in 9.1 minutes, its equivalence check EQUIVALENT with the
synthesis hints and every gate read as an enable. The own checks
passed: all 12 chains shift their length (860 flops, chain 11 859), the
four-state reset check on the RTL and the synthesized netlist, and the Vt
mix (SLVT 0.21%). The equivalence check of the placed netlist against the
RTL reads every gate as the enable of its flops and ended EQUIVALENT.
Mutants are at 96.7% and 90.0% (control), as in release 1.0, so no new
mutant survives. The new checks were each seen to fail once:
``power-fault`` (a bench run that does not pass, a SAIF without one net, a
sparse pin table, a name outside the layout, missing gate pins),
``gate-checks-fault`` (a cut ENA, in both modes), ``clock-latency-fault``
(a cut gate clock and loose scan inputs) and ``gate-placement-fault`` (a
gate that clocks nothing).

What went unchecked:

- Capture with scan_en = 0 and test_mode = 1 is timed by no constraint
  set. The specification, section 15, puts the two clocks in separate
  capture cycles, which binds the chip's test program (review row CG-5).
- Shift timing of the gated registers was settled later from the reports
  of sign-off run 15, which clock all 6,316 registers behind the 228
  inferred gates (and the 2,362 behind the RTL gates alone) in shift, with
  setup and hold checks at SS, TT and FF. The sign-off command's copies of
  the sequential Liberty let a gate whose test enable is held at 1 pass
  the rising edge. The worst of these registers read +2,121.2, +2,221.8
  and +2,275.3 ps of setup (lockup latches into u_ahb.request_address) and
  +20.6, +15.8 and +11.1 ps of hold (scan_in ports into u_output and
  u_chien). The router's timer clocks them as well. Only a plain OpenSTA
  session with the platform's stock Liberty leaves them unclocked, which
  the earlier text of this record took for the flow's own behaviour.
- The own power analysis runs without cell delays, so glitch power is
  not counted, as in the sign-off power check.
- The scheduler's decode queue and slot table stay ungated (row CG-2).

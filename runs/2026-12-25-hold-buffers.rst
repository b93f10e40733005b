.. ----------------------------------------------------------------------
.. 2026-12-25-hold-buffers.rst   Hold buffers by class, scan order by leaf
.. ----------------------------------------------------------------------

==========================================
2026-12-25: Hold Buffers and Scan Order
==========================================

1 Runs
======

The flow adds hold buffers at the clock tree stage and again at global
route, where repair takes every hold endpoint to a margin of 12 ps. The
buffers of a layout were sorted by the stage that added them and by the
class of the endpoint behind them with ``flow/hold_classes.tcl``. The
script follows each buffer's fan-out to the register, latch, SRAM or port
pin that ends the path, and the buffer takes the class of the worst such
endpoint.

Three layouts were classified. The main flow result in ``build/flow``
was built from 24a0e44. Two runs were made from its synthesized netlist
on 4 threads: a baseline with the scripts of 24a0e44 (``build/hold/base``)
and a run with the scan reorder of section 4 (``build/hold/flow``). Both
were made again on bc6fa23 (``build/hold/base_head`` and
``build/hold/fix_head``), and their stage reports at global route and at
the final stage were the same as on 24a0e44. A 4-thread run places the
floorplan pins a little differently from ``build/flow``, so the
comparison in section 5 is made between the two 4-thread runs.

The main flow result was later built again from commit 1107ef5, which
carries the reorder, the Vt recovery and the slew repair on the scan_en
and test_mode trees. ``make hold-classes`` classified its final layout
(``build/flow/hold_classes/hold_classes.rpt``), and the full sign-off run
of ``build/signoff_full`` timed the same layout. Section 6 gives these
figures.

2 Classes in the 24a0e44 Layout
===============================

The following table gives the 4,248 hold buffers of the final layout of
commit 24a0e44 by class and stage, as it stood in ``build/flow/final``
before the rebuild. Of the 3,264 that the
clock tree stage inserted, one was removed later.

=================================  =====  ============  =====  =====
Class                              cts    global_route  Total  Share
=================================  =====  ============  =====  =====
Scan shift-in, flop to flop        1,547  734           2,281  53.7%
Scan shift-in, from scan_in        18     1             19     0.4%
Register to register               95     98            193    4.5%
Input port to register             125    9             134    3.2%
Register to SRAM input             1,478  143           1,621  38.2%
Total                              3,263  985           4,248  100%
=================================  =====  ============  =====  =====

The scan shift-in paths carry data only in shift mode and the others only
in functional mode. The library's hold arcs at SI and D of the SDFH flops
are not conditioned on SE, so both modes time both pins and every buffer
counts in the hold slack of both modes. The flow's hold reports of the
two modes at FF are the same for that reason.

3 Cause
=======

3.1 Scan Shift-in
-----------------

A shift step is a bare wire from QN of one flop to SI of the next, about
38 ps of clock-to-output delay at FF. The chains are stitched by location
after the first global placement, before the clock tree exists, so the
order takes no account of the leaf nets. Where both flops hang on one leaf
net, clock reconvergence pessimism removes the whole clock path and the
step meets hold with room. Where they hang on different leaf nets, the
unshared clock branches are timed early for launch and late for capture,
and the skew between the leaves adds to that. The following table sorts
the shift steps of the baseline final layout by that test, counting the
buffers found along each step.

==================================  =====  ============
Shift step                          Steps  Hold buffers
==================================  =====  ============
Launch and capture on one leaf net  6,393  0
Different leaf nets                 3,911  2,469
From a scan_in port                 12     20
From a lockup latch                 3      0
==================================  =====  ============

No step on one leaf net took a buffer. The following path of the baseline
final layout is typical. The chain passes from a flop behind the Chien
unit's clock gate to one behind the erasure unit's gate, whose leaf is
33 ps later, and two buffers were needed.

::

    151.7 ^ u_chien.fifo_gamma[1][91]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    189.6 v u_chien.fifo_gamma[1][91]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
    208.9 v hold7448/Y (BUFx4_ASAP7_75t_R)
    220.9 v hold8986/Y (BUFx2_ASAP7_75t_R)
    221.0 v u_erasure.columns[47]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
    184.6 ^ u_erasure.columns[47]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     -5.5   clock reconvergence pessimism
     24.7   slack (MET)

3.2 SRAM Inputs
---------------

The fakeram and fakeregfile views ask for a flat 50 ps of hold at every
input. A register drives an SRAM input in about 38 ps at FF, and with the
8 ps of uncertainty and the 12 ps margin each pin needs some 30 ps more,
three to five buffers. The SRAM clock buffer is fed from the input net of
the nearest leaf buffer, so the SRAMs are already clocked one buffer
earlier than the registers around them. Clocking them earlier still would
take setup from the write data paths (the counter increment into
``u_cnt_ram_1.u_macro/wd_in[19]`` had +71.4 ps at global route in the
fixed run). This class is left as it is.

4 Fix
=====

The clock tree stage now reorders each chain after the tree is built and
before repair. Within each stretch of a chain on one clock, the flops of
one leaf net follow each other, and the chain goes on to the nearest flop
within a leaf and then to the leaf with the nearest flop. The first and
last flop of each stretch stay, so the lockup latches, the scan ports, the
chain lengths and the chain ends are those of the stitch. The stage then
writes the chain map of the new order to ``build/flow/cts/chains.map``.
The map that ``scan_stitch`` writes describes the placed design only.

::

    cts  scan shift steps across leaf nets 3911 before, 589 after; shift wiring 20340 um before, 17900 um after; 8436 SI pins moved
    [INFO RSZ-0032] Inserted 1595 hold buffers.

The baseline inserted 3,063 at the same stage. A second fixed run from
synthesis in a new folder gave the same global route DEF, so the reorder
is deterministic. The shift simulation of the project's own checks passed
on the fixed run's final netlist with the new map, all 12 chains shifting
their length. The chain table of the hand-off views
(``flow/scan_table.tcl``) matched the new map and failed on the map of
``scan_stitch`` at chain 0, position 4.

5 Before and After
==================

The following table compares the 4-thread baseline with the fixed run.
Flow figures are the final stage's own timing on the extracted SPEF, and
flow power is ``report_power`` in functional mode with the tool's default
switching activity. Sign-off figures come from
``signoff run --only slack,power`` on a scratch copy of the configuration
that names each run's files.

=================================  ============  ============
Figure                             Baseline      Fixed
=================================  ============  ============
Hold buffers, cts                  3,063         1,593
Hold buffers, global_route         1,028         901
Scan shift-in, flop to flop        2,464         334
Scan shift-in, from scan_in        20            26
Register to register               298           683
Input port to register             133           121
Register to SRAM input             1,169         1,323
Register to output port            7             7
Hold buffers, total                4,091         2,494
Hold slack, FF, func, flow (ps)    +8.3          +9.4
Hold slack, FF, shift, flow (ps)   +8.3          +9.4
Setup slack, SS, func, flow (ps)   +51.4         +77.2
Setup slack, SS, shift, flow (ps)  +2,093.8      +2,093.4
Hold slack, FF, sign-off (ps)      +10.1         +6.8
Setup slack, SS, sign-off (ps)     +66.8         +89.0
Standard cells                     85,853        84,291
Cell area (µm²)                    12,179.9      12,077.1
Power, SS, flow (mW)               169.41        169.26
Power, FF, flow (mW)               272.46        272.32
Hold buffer power, SS / FF (mW)    1.85 / 3.11   1.05 / 1.76
Power, sign-off (mW)               48.16         48.18
=================================  ============  ============

The shift-in class fell by 86% and the total by 39%. The remaining 589
steps between leaf nets carry 337 buffers. Total power did not move
(48.16 and 48.18 mW at sign-off), because the buffers' own power is under
1% of the total and the repair sized other cells differently.

The worst sign-off hold of both runs is a scan_in port into the first
flop of its chain (``scan_in[8]`` in the baseline, ``scan_in[10]`` in
the fixed run), a step that the reorder leaves in place. The lower figure
of the fixed run comes from the clock arrival at that flop against the
port budget, not from a reordered step.

The register-to-register class grew, almost all of it at global route
(143 buffers in the baseline, 514 in the fixed run). In the fixed run the
write data of ``u_cnt_ram_0`` read +1.3 ps of setup on the routed
estimates before repair, under the 10 ps margin, and the setup repair
resized 2,767 cells (882 of them to a faster Vt) before the hold repair
ran. The baseline read +19.0 ps there and needed no setup repair. The two
runs differ in placement as well, and one pair of runs does not show
whether the reorder makes this more likely.

6 Final Layout
==============

The following table gives the 2,494 hold buffers of the final layout of
commit 1107ef5 by class and stage (``build/flow/hold_classes/hold_classes.rpt``).
Of them, 130 reach endpoints of more than one class.

=================================  =====  ============  =====  =====
Class                              cts    global_route  Total  Share
=================================  =====  ============  =====  =====
Scan shift-in, flop to flop        167    167           334    13.4%
Scan shift-in, from scan_in        16     10            26     1.0%
Register to register               163    514           677    27.1%
Input port to register             112    9             121    4.9%
Register to SRAM input             1,132  197           1,329  53.3%
Register to output port            3      4             7      0.3%
Total                              1,593  901           2,494  100%
=================================  =====  ============  =====  =====

The clock tree stage of this build reports the same reorder as the fixed
run (3,911 shift steps across leaf nets before, 589 after) and inserted
1,595 buffers, of which 1,593 remain. The counts by stage equal those of
the fixed run. The classes differ only in six buffers, counted here as
SRAM inputs and there as register to register. A buffer takes the class
of its worst endpoint, so a change of slack behind a buffer with several
endpoints can move it. The SRAM class is
now the largest, with 53% of the buffers.

The following table compares the 24a0e44 layout with the final layout.
The setup figures of the final layout come after Vt recovery, which
spends setup slack down to its 22 ps margin and leaves hold as it was
(+78.4 ps of func setup at SS before the swaps, in
``build/flow/vt_recover/vt_recover.rpt``).

=================================  ============  ================
Figure                             24a0e44       1107ef5
=================================  ============  ================
Hold buffers, total                4,248         2,494
Scan shift-in, flop to flop        2,281         334
Register to SRAM input             1,621         1,329
Hold slack, FF, func, flow (ps)    +9.2          +9.4
Hold slack, FF, shift, flow (ps)   +9.2          +9.4
Setup slack, SS, func, flow (ps)   +69.6         +22.4
Setup slack, SS, shift, flow (ps)  +2,122.7      +2,093.0
Hold slack, FF, sign-off (ps)      +10.5         +7.6
Setup slack, SS, sign-off (ps)     +80.7         +31.5
Standard cells                     85,790        84,296
Cell area, flow (µm²)              12,193.6      12,077.6
Power, sign-off (mW)               47.926        48.161
=================================  ============  ================

The 24a0e44 sign-off figures are those of its own full sign-off, and the
1107ef5 figures come from the full run of ``build/signoff_full``. The
flow figures are the final stage summaries.

The worst hold at sign-off is again ``scan_in[10]`` into the first flop
of chain 10 (``u_kes.g_pe[29].u_pe.theta[6]``), with two hold buffers
behind the input buffer, as in the fixed run. The worst hold in the
flow's timing is a shift step that took no buffer::

    157.9 ^ u_sched.fy_expect_gen$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    195.7 v u_sched.fy_expect_gen$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    195.9 v u_chien.result_info[12]$_DFFE_PP_/SI (SDFHx2_ASAP7_75t_R)
    178.6 ^ clock network delay (propagated)
     -5.6   clock reconvergence pessimism
      9.4   slack (MET)

7 Not Checked
=============

Sign-off ran only the slack and power checks on the two 4-thread runs.
The clock, electrical, DRC, LVS and RTL checks were not run on the fixed
layout. The full sign-off run on the final layout passed, with 30 checks
passed and four not applicable.
Flow power was not taken on the final layout. Only one pair of 4-thread
runs was compared, so the spread of the counts between runs is not
known. The new chain order was checked by the shift simulation and the
chain table, but ATPG was not run on it. The SRAM timing and power rest
on the typical view of the macros.

.. ----------------------------------------------------------------------
.. 2026-12-25-first-signoff.rst   First full runs to GDS and sign-off
.. ----------------------------------------------------------------------

==========================================
2026-12-25: First Full Sign-off Runs
==========================================

1 Runs
======

The block was taken from its placed database through the clock tree,
global and detailed routing, Vt recovery, the ECO slot, fill and the final
views to GDS, at full size, and the sign-off command was run on each
result. Three flow runs were made. Run 1 used the RTL of 07c60c4, run 2
and run 3 that of 1f868e7. Run 3 differs from run 2 only in the global
routing layer adjustments. The following table gives run 3 stage by
stage, with the flow's own timing (placement estimates up to the clock
tree, global-route estimates at global route, extracted wires after
that). Wall times are those of run 2, which ran every stage, on 8
threads.

==============  ======  ===========  ========  =======  ======================================  ======
Stage           Cells   L util. (%)  Setup SS  Hold FF  Note                                    Time
==============  ======  ===========  ========  =======  ======================================  ======
synthesis       77,584  .            .         .        12,463 µm² with macros                  16 s
placement       81,115  58.5         -8.0      .        ideal clocks, TNS -91.8 ps              30 s
cts             84,806  60.5         +10.1     +12.1    3,264 hold buffers, 163 port buffers    68 s
global_route    85,790  60.9         +68.3     +12.4    overflow 0, 985 more hold buffers       40 s
detail_route    85,790  60.9         +69.6     +9.2     0 router violations, 0 antenna          35 s
vt_recover      85,790  60.9         +69.6     +9.2     no swap needed                          15 s
eco             85,790  60.9         +69.6     +9.2     nothing to mend                         9 s
fill, final     85,790  60.9         +69.6     +9.2     views, GDS, picture                     50 s
==============  ======  ===========  ========  =======  ======================================  ======

The core_clk tree has 10,264 sinks, 371 buffers in up to 8 levels and a
latency of 324 to 333 ps at SS, with 9 ps of skew and 55 ps of slew at the
registers. The fab_clk tree has 66 sinks and 136 ps of latency. scan_en
reaches the 10,319 scan flops through a buffer tree of 14 levels, none
driving more than 46 pins.

2 Run 1: Failures
=================

Sign-off on run 1 ended ``SIGNOFF FAIL`` with 25 checks passed and four
failed: clocks, gatesim, rtl and record.

2.1 Clock slew at the SRAM leaves
---------------------------------

::

    FAIL  clocks       14 of 16 items passed, 930 s
            fail slew/func/TT: 76.26 ps (at most 60), u_input.data_wmask[61]$_DFF_P_/CLK; 101 of 10311 pins over

The 101 pins were the registers on the four leaf nets to which the SRAM
clock pins had been joined after the tree was built (the data RAM on
``clknet_leaf_35_core_clk``). Each SRAM added its pin capacitance and up
to 28 µm of wire to a leaf already sized for its registers. The clock tree
stage now gives each SRAM a buffer of its own, of the leaf buffer's cell
and fed from the leaf buffer's input net, beside the SRAM's clock pins.
The SRAM keeps the registers' arrival and the leaves keep their slew. The
worst clock-pin slew at TT fell from 76.3 ps to 38.8 ps in run 3.

2.2 Gate-level simulation and RTL comparison
--------------------------------------------

::

    fail synth/test=random,seed=1: fails from seed1, seed2, seed3, ones: BENCH FAIL: 13 errors,
         ... status nd=0 unc=0 trial=1 corr=11, expected (soft-on) nd=0 unc=0 trial=0 corr=11
    FAIL  rtl          5 of 6 items passed, 852 s
            fail registers: 88 of 5775 registers' next states differ from the RTL: slot_release,
                 u_chien.s1_root[0], u_chien.s1_root[1], ...

All 24 gate-level runs failed on the synthesized and on the final netlist,
and 88 registers differed from the RTL. The layout had been synthesized
from the RTL before commit 65f63fa, which changed the Chien unit's setup
and the release of a tag, while the bench and the RTL that sign-off read
were newer. Equivalence between the two netlists passed. The flow was run
again from synthesis on 1f868e7, and both checks passed.

2.3 Record
----------

::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for gunsan_fec: run once with --record, and commit it

There was no recorded set of figures yet. The run on the final layout was
made with ``--record``, which wrote ``runs/signoff.csv``.

3 Global Routing Overflow
=========================

With the first layer adjustments (0.50 on M2, 0.30 on M3, 0.25 on M4,
0.20 above), run 2 ended global routing with two gcell edges over the
derated capacity, at a dense spot of the Chien unit near x = 99,
y = 93 µm. The router still had free tracks there and detailed routing was
clean, but the route did not meet the rule of no overflow at global route.
Two other settings, 0.45 on M2 and then 0.20 on M4, kept one and four
edges over. Lighter adjustments on every layer (0.35 on M2, 0.25 on M3,
0.15 above) ended with no overflow and a usage of 22% in run 3, and
detailed routing stayed clean in 10 s. Setup at global route read 68 ps
against 78 ps in run 2, within the spread of the repair.

::

    [INFO GRT-0096] Final congestion report:
    Total          3481103        776601           22.31%             0 /  0 /  0

4 Before and After
==================

The following table compares sign-off's figures on run 1 and run 3.

=========================  ===========  ===========
Figure                     Run 1        Run 3
=========================  ===========  ===========
Verdict                    FAIL         PASS
Setup slack, SS (ps)       +94.6        +80.7
Hold slack, FF (ps)        +6.0         +10.5
Clock-pin slew, TT (ps)    76.3         38.8
Clock latency, SS (ps)     306          301
Static IR drop (%)         1.00         1.00
Power (mW)                 48.2         47.9
DRC, router violations     0, 0         0, 0
Cell area (µm²)            12,240       12,194
Vt mix, SLVT / RVT (%)     1.3 / 96.6   1.3 / 96.9
=========================  ===========  ===========

The run on the final layout was made with ``--record`` and ended as
follows. ``make signoff`` on the same layout then passed again with 29
checks, the record among them, and the project's own checks (scan shift
through all 12 chains, the four-state reset check on the RTL and the
synthesized netlist, and the Vt mix) passed after it.

::

    PASS  clocks       16 of 16 items passed, 622 s
    PASS  ir           2 of 2 items passed, 740 s
    PASS  rtl          7 of 7 items passed, 919 s
    SIGNOFF PASS gunsan_fec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

5 Not Checked
=============

The SRAMs have only a typical timing view and no power model beyond the
specification's figures, so timing through them, power and IR drop are
estimates. DRC ran on 65 of the die's 322 windows. The RTL comparison
rests on 20,000 random cycles for 414 of 31,481 compare points. The
crossings of the scan outputs and of the resets in shift mode are listed
under the scheme other and are not verified by structure.

Synthesis maps RVT first, so the routed design holds 97% RVT and 1.1%
SLVT, and the Vt recovery stage had nothing to swap. The ECO stage found
nothing to mend. Both were tried once on copies of the routed database
with tightened targets, outside the flow. With SLVT held below 0.5%, the
swap loop kept 429 swaps, took back three batches that cost setup slack,
and stopped at 0.8% SLVT with 41 ps of setup left. With 15 ps of hold
asked, the ECO added 1,164 hold buffers, routed 2,724 nets again with no
router violation left, and raised hold at FF from 9.2 to 15.9 ps. The IR
drop rests on the chip grid assumed in the integration notes, section 2.2.

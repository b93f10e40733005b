.. ----------------------------------------------------------------------
.. 2026-12-25-leakage-recovery.rst   Vt swaps up after routing
.. ----------------------------------------------------------------------

==========================================
2026-12-25: Leakage Recovery by Vt Swaps
==========================================

1 Run
=====

The routed database of commit 24a0e44, which is the layout signed off in
runs 3 and 4, was taken through the rewritten Vt recovery stage, the ECO
slot, fill and the final views in a build folder of its own, on 4 threads.
The stages up to detailed routing were not run again. The stage follows
the rule and margins of the specification, section 18.2 (22 ps of setup
and 5 ps of hold in every scene, 22 ps on the lane's loop). Sign-off's
slack, electrical and power checks were then run on the final layout.
Leakage by flavour was taken with flow/leakage.tcl, one session per
corner, on the detailed-route database (before) and on the recovered one
(after).

2 Swaps
=======

The stage ran in under two minutes, and its log ends as follows.

::

    vt_recover  candidates 2653, on no timed path 0
    vt_recover  kept 2415 swaps, undid 0, 238 cells short of the margin at trial
    vt_recover  after: SLVT 0.2 %  LVT 0.1 %  RVT 99.6 %  of 85790

Every LVT and SLVT cell had a timed path, so all 2,653 were tried. Of
these 2,415 were kept and 238 were short of the margin at their trial.
No batch failed its check, so bisection undid nothing. The following table
gives the Vt mix by cell count, with fill, tap, decap and tie cells left
out.

=======  ===============  ===============
Flavour  Before           After
=======  ===============  ===============
SLVT     1,098 (1.3%)     181 (0.2%)
LVT      1,555 (1.8%)     123 (0.1%)
RVT      83,137 (96.9%)   85,486 (99.6%)
=======  ===============  ===============

The 304 LVT and SLVT cells left lie on the paths that now set the clock.
They are in the Forney unit (130), the two counter RAM wrappers (80), the
cells at the top level (50), the scheduler (31), the lane (8) and the
Chien unit (5). The project's own Vt check passed on the final layout with
SLVT at 0.21% and RVT at 99.65% of 85,791 cells (it counts the tie cell).

3 Leakage
=========

The following table gives the leakage of the standard cells in µW, from
flow/leakage.tcl on the Liberty of each corner. The figures take
Liberty's state-dependent leakage at default pin probabilities.

=======  ==========  =========  ==========  =========
Flavour  TT before   TT after   SS before   SS after
=======  ==========  =========  ==========  =========
SLVT     12.21       2.09       74.00       13.01
LVT      1.47        0.13       14.20       1.33
RVT      9.36        9.60       127.20      130.48
Total    23.03       11.82      215.40      144.82
=======  ==========  =========  ==========  =========

Cell leakage falls by 49% at TT and by 33% at SS. At TT an SLVT cell of
this design leaks 11.1 nW on average, an LVT cell 0.95 nW and an RVT cell
0.11 nW, so the 917 SLVT cells that went up carry most of the saving. The
four SRAM macros add 515.6 µW at both corners from their typical Liberty,
which is why the block total moves little. The following table compares
sign-off's power check at TT, which weights the same Liberty with the
workload's activity.

===========================  =========  =========
Figure                       Before     After
===========================  =========  =========
Standard cell leakage (µW)   25.28      13.07
Block leakage (mW)           0.5409     0.5287
Block power (mW)             47.926     47.895
===========================  =========  =========

4 Timing
========

The following table gives the worst slacks in ps by check, mode and
corner. The flow's figures are the stage summaries of detailed routing
(before) and of the final stage (after). The sign-off figures before are
those of the main build of commit 24a0e44, which equal runs 3 and 4, and
those after are from this run. The flow times no TT corner.

=====  =====  ======  ===========  ==========  ===============  ==============
Check  Mode   Corner  Flow before  Flow after  Sign-off before  Sign-off after
=====  =====  ======  ===========  ==========  ===============  ==============
Setup  func   SS      +69.6        +22.0       +80.7            +28.5
Setup  func   TT      .            .           +370.4           +337.8
Setup  func   FF      +404.5       +404.5      +428.6           +428.6
Setup  shift  SS      +2,122.7     +2,122.7    +2,118.9         +2,118.9
Setup  shift  TT      .            .           +2,220.0         +2,220.0
Setup  shift  FF      +2,278.8     +2,278.8    +2,276.3         +2,276.3
Hold   func   SS      +24.8        +24.8       +26.4            +26.4
Hold   func   TT      .            .           +18.3            +18.3
Hold   func   FF      +9.2         +9.2        +10.5            +10.5
Hold   shift  SS      +24.8        +24.8       +26.4            +26.4
Hold   shift  TT      .            .           +18.3            +18.3
Hold   shift  FF      +9.2         +9.2        +10.5            +10.5
=====  =====  ======  ===========  ==========  ===============  ==============

Sign-off passed all three checks and gave 6.5 ps more setup slack than the
flow (11.1 ps before the swaps). Only setup in functional mode moved, and
hold and shift mode kept their figures. The lane's loop
(u_kes registers to u_kes registers, func at SS) went from +156.5 ps to
+22.7 ps. The worst path before ran from u_stats.word_1[33] into
u_cnt_ram_1, and after the swaps it lies in the Chien unit.

::

    Startpoint: u_chien.psi_reg[9][7]$_DFFE_PP_
    Endpoint: u_chien.s1_root[5]$_DFFE_PP_
         1    0.6   14.6   10.5 1327.7 ^ u_chien._34580_/Y (INVx1_ASAP7_75t_SL)
                                  22.0   slack (MET)

The recovery spends slack down to the margin on many paths. The five
worst core_clk paths of the final report lie between +22.0 and +22.5 ps.

::

    PASS  electrical   13 of 13 items passed, 230 s
    PASS  slack        36 of 36 items passed, 230 s
    PASS  power        4 of 4 items passed, 454 s
    figures: power_mw=47.895 period_ns=1.111 setup_slack_ns=0.028524 hold_slack_ns=0.010464

5 Checks of the Stage
=====================

Two changed copies of the stage were run outside the flow on the same
database. With the trial accepting any slack of 0 ps or more, batches
broke the margin, and bisection undid 103 swaps, kept 2,386 and ended
at +22.0 ps. With the setup margin raised to 80 ps, above the routed
design's +69.6 ps, the stage swapped nothing and reported it. Two runs of
the stage gave the same DEF. flow/leakage.tcl stops with an error on an
unknown corner name.

6 Not Checked
=============

The full sign-off was not run on the recovered layout. Its record check
would fail, because setup_slack_ns moves from 0.0807 to 0.0285 ns against
``runs/signoff.csv``, so adopting the stage needs a run with ``--record``.
DRC, LVS, IR drop, gate-level simulation and the equivalence check were
not run on the swapped layout. The swaps keep every footprint and pin,
but the threshold implants in the GDS change. The ECO stage found nothing
to mend. The figures of flow/leakage.tcl and of sign-off's power check
differ by about 10% (23.03 and 25.28 µW before), because only sign-off
weights the state-dependent leakage with activity. The SRAM leakage rests
on their typical Liberty alone.

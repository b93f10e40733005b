.. ----------------------------------------------------------------------
.. 2026-12-25-leakage-recovery.rst   Vt swaps up after routing
.. ----------------------------------------------------------------------

==========================================
2026-12-25: Leakage Recovery by Vt Swaps
==========================================

1 Runs
======

The Vt recovery stage swaps LVT and SLVT cells up in place after detailed
routing, by the rule and margins of the specification, section 18.2
(22 ps of setup and 5 ps of hold in every scene, and no loss on the lane's
loop). It ran twice for this record:

- On the final layout of commit 1107ef5, as part of the main flow in
  ``build/flow``, with the stage as changed in f3fc2c5. ``make leakage``
  took leakage by flavour at TT and SS on the detailed-route database
  (before) and on the recovered one (after). The full sign-off run of
  ``build/signoff_full`` timed the final stage of the same layout.
- Earlier, on the routed database of commit 24a0e44, with the first
  version of the stage (69f8e91), in a build folder of its own on
  4 threads, followed by sign-off's slack, electrical and power checks.
  Section 6 keeps those figures.

2 Swaps on the Final Layout
===========================

The stage report (``build/flow/vt_recover/vt_recover.rpt``) ends as
follows.

::

    swaps                  1010 kept, 12 undone, 137 short at trial, 1 on no timed path
    margins                setup 22.0 ps, hold 5.0 ps, lane loop 149.7 ps
    lane loop func_slow    150.2 ps before, 150.1 ps after

Of the 1,207 LVT and SLVT cells, the 47 of the lane were not tried and one
lay on no timed path, so 1,159 were candidates. 1,010 swaps were kept,
12 were undone by bisection after a batch broke a margin, and 137 cells
were short of the margin at their trial. The following table gives the Vt
mix by cell count, with fill, tap, decap and tie cells left out.

=======  ===============  ===============
Flavour  Before           After
=======  ===============  ===============
SLVT     376 (0.4%)       119 (0.1%)
LVT      831 (1.0%)       103 (0.1%)
RVT      83,089 (98.6%)   84,074 (99.7%)
=======  ===============  ===============

RVT gained 985 cells, and the other 25 kept swaps took an SLVT cell to
LVT. The 222 LVT and SLVT cells left are in the lane (47), the Forney unit
(40), the two counter RAM wrappers (38 and 36), the top level (31), the
scheduler (27), the syndrome unit (2) and the ranker (1). The mix file of
the hand-off views gives the same counts.

3 Leakage on the Final Layout
=============================

The following table gives the leakage of the standard cells in µW, from
``make leakage`` (``build/flow/leakage/*/leakage_*.rpt``). The figures take
Liberty's state-dependent leakage at default pin probabilities.

=======  ==========  =========  ==========  =========
Flavour  TT before   TT after   SS before   SS after
=======  ==========  =========  ==========  =========
SLVT     3.63        1.14       21.97       6.97
LVT      0.93        0.10       8.86        0.96
RVT      9.45        9.56       128.75      130.24
Total    14.02       10.80      159.58      138.18
=======  ==========  =========  ==========  =========

Cell leakage falls by 23% at TT and by 13% at SS. The layout starts with
far fewer fast cells than the 24a0e44 layout did (1,207 against 2,653),
so the saving is smaller than in section 6. The four SRAM macros add
515.6 µW at both corners from their typical Liberty. Sign-off's power
check on the final layout, which weights the TT Liberty with the
workload's activity, gave 48.161 mW of block power and 0.5275 mW of
leakage. The standard cells' share of that leakage, summed from the
check's instance table, is 11.91 µW. The project's own Vt check, run
after the same sign-off, passed with SLVT at 0.14% and RVT at 99.74% of
84,297 cells (it counts the tie cell).

4 Timing on the Final Layout
============================

The following table gives the worst slacks in ps by check, mode and
corner. The flow's figures before are those that the stage read on the
detailed-route database, and those after are the final stage summary.
The sign-off figures are from the full run of ``build/signoff_full``. No
sign-off was run on the layout before recovery, and the flow times no TT
corner.

=====  =====  ======  ===========  ==========  ==============
Check  Mode   Corner  Flow before  Flow after  Sign-off after
=====  =====  ======  ===========  ==========  ==============
Setup  func   SS      +78.4        +22.4       +31.5
Setup  func   TT      .            .           +335.1
Setup  func   FF      +412.5       +412.5      +431.5
Setup  shift  SS      +2,093.0     +2,093.0    +2,088.3
Setup  shift  TT      .            .           +2,193.7
Setup  shift  FF      +2,255.6     +2,255.6    +2,252.3
Hold   func   SS      +26.3        +26.3       +24.8
Hold   func   TT      .            .           +16.0
Hold   func   FF      +9.4         +9.4        +7.6
Hold   shift  SS      +26.3        +26.3       +24.8
Hold   shift  TT      .            .           +16.0
Hold   shift  FF      +9.4         +9.4        +7.6
=====  =====  ======  ===========  ==========  ==============

The sign-off figures are the worst of all path classes. In functional
mode at FF the deframer output budget sets it (u_output.dfr_data[0] to
dfr_data[0]); the worst register-to-register path there has +459.7 ps.

Only setup in functional mode at SS moved. Sign-off reads 9.1 ps more
setup slack than the flow, inside the 22 ps margin. Its worst setup path
is the counter increment into ``u_cnt_ram_0.u_macro`` (from
``u_stats.op_corrected[4]``), which the flow puts fifth at +23.2 ps. Its
worst hold is ``scan_in[10]`` into the first flop of chain 10 at FF,
1.8 ps below the flow's worst, which the recovery does not touch.

5 The Lane Loop
===============

The lane's loop sets the clock, and the specification sizes the period on
it. The first version of the stage held the loop only to the common 22 ps
setup margin, and on the 24a0e44 layout it took the loop from +156.5 to
+22.7 ps (section 6). That spends on a few cells of leakage the headroom
that the lane needs for any later change or a faster clock. Commit
f3fc2c5 changed the stage in two ways:

- The lane's own cells (``u_kes.*``) are not tried.
- The loop's worst slack may fall by at most 0.5 ps from its value before
  the first swap. A batch that lowers it further is undone and bisected
  like any batch that breaks a margin. Buffers that layout inserted on
  the loop's broadcast nets carry top-level names, so they are tried and
  are guarded by this check.

On the final layout the loop went from +150.2 to +150.1 ps against a floor
of +149.7 ps. The 47 LVT and SLVT cells of the lane that stay leak 0.12 µW
at TT and 0.83 µW at SS, about 1% of the cell leakage after recovery. The
figures come from a scratch sum of the same Liberty over the lane's cells
(``build/records/leakage/``).

A scratch copy of the stage that tries the lane's cells too was run on
the same detailed-route database (``build/records/vt_fault/``). It took
1,206 candidates, kept 1,054 swaps (44 of them in the lane), undid 14 and
ended with the loop at +150.1 ps, as the flow did. Only 3 of the lane's
47 fast cells stayed. On this layout the swaps in the lane did not slow
the loop, and the floor alone would have kept it. The exclusion costs
the leakage of those 44 cells.

6 First Version on the 24a0e44 Layout
=====================================

The routed database of commit 24a0e44, the layout signed off in runs 3
and 4, was taken through the first version of the stage, the ECO slot,
fill and the final views. The stage ran in under two minutes, and its log
ends as follows.

::

    vt_recover  candidates 2653, on no timed path 0
    vt_recover  kept 2415 swaps, undid 0, 238 cells short of the margin at trial
    vt_recover  after: SLVT 0.2 %  LVT 0.1 %  RVT 99.6 %  of 85790

The following table gives the Vt mix and the cell leakage in µW, from
``flow/leakage.tcl`` on the Liberty of each corner.

=======  ===============  ===============  ==========  =========  ==========  =========
Flavour  Cells before     Cells after      TT before   TT after   SS before   SS after
=======  ===============  ===============  ==========  =========  ==========  =========
SLVT     1,098 (1.3%)     181 (0.2%)       12.21       2.09       74.00       13.01
LVT      1,555 (1.8%)     123 (0.1%)       1.47        0.13       14.20       1.33
RVT      83,137 (96.9%)   85,486 (99.6%)   9.36        9.60       127.20      130.48
Total    85,790           85,790           23.03       11.82      215.40      144.82
=======  ===============  ===============  ==========  =========  ==========  =========

Cell leakage fell by 49% at TT and by 33% at SS. Sign-off's power check
at TT gave 25.28 µW of cell leakage before and 13.07 µW after, and block
power of 47.926 and 47.895 mW. The project's own Vt check passed with
SLVT at 0.21% and RVT at 99.65% of 85,791 cells (it counts the tie cell).

The following table gives the worst slacks in ps. The sign-off figures
before are those of runs 3 and 4, and those after are from this trial.

=====  =====  ======  ===========  ==========  ===============  ==============
Check  Mode   Corner  Flow before  Flow after  Sign-off before  Sign-off after
=====  =====  ======  ===========  ==========  ===============  ==============
Setup  func   SS      +69.6        +22.0       +80.7            +28.5
Setup  func   TT      .            .           +370.4           +337.8
Setup  func   FF      +404.5       +404.5      +428.6           +428.6
Setup  shift  SS      +2,122.7     +2,122.7    +2,118.9         +2,118.9
Hold   func   FF      +9.2         +9.2        +10.5            +10.5
Hold   shift  FF      +9.2         +9.2        +10.5            +10.5
=====  =====  ======  ===========  ==========  ===============  ==============

The lane's loop (u_kes registers to u_kes registers, func at SS) went
from +156.5 to +22.7 ps, which led to the change of section 5. The worst
path after the swaps lay in the Chien unit
(``u_chien.psi_reg[9][7]`` to ``u_chien.s1_root[5]``).

7 Checks of the Stage
=====================

Two changed copies of the first version were run outside the flow on the
24a0e44 database. With the trial accepting any slack of 0 ps or more,
batches broke the margin, and bisection undid 103 swaps, kept 2,386 and
ended at +22.0 ps. With the setup margin raised to 80 ps, above the routed
design's +69.6 ps, the stage swapped nothing and reported it. Two runs of
the stage gave the same DEF. ``flow/leakage.tcl`` stops with an error on
an unknown corner name. A copy of the final stage with the lane floor set
10 ps above the loop's slack, run outside the flow on the detailed-route
database of 1107ef5, refused to swap anything ("the routed design misses
a margin before any swap, so nothing is swapped"), so the floor's test
fails as it must. The stage does not report which margin an undone batch
broke.

8 Not Checked
=============

The full sign-off run on the final layout passed (``SIGNOFF PASS
gunsan_fec: 30 passed``), its DRC and LVS checks among them. Sign-off was
not run on the layout before recovery, so the sign-off cost of the swaps
on this layout is not known. The figures of
``flow/leakage.tcl`` and of sign-off's power check differ because only
sign-off weights the state-dependent leakage with activity. The SRAM
leakage rests on their typical Liberty alone.

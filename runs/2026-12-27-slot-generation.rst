.. ----------------------------------------------------------------------
.. 2026-12-27-slot-generation.rst   Release 1.9, slot generation and abstract
.. ----------------------------------------------------------------------

=================================================
Slot Generation and Abstract (Release 1.9)
=================================================

Release 1.9 corrects the slot generation of revision B and the
derivative, lays both out again from synthesis, and rewrites every
level's abstract (specification, section 26). The run numbers below are
those of the runs table. Flow figures are the flow's own timing on
extracted parasitics.

1 Faults
========

Slot generation. A bench sequence beyond the PCS contract showed a
codeword Y leaving with the corrections of an earlier codeword X of the
same slot. X waited 167 cycles for the lane and left not decoded, a
2-symbol codeword took X's slot and was discarded, and Y took the slot
next. The input stage had inverted the slot's generation at both
allocations, so Y carried X's value, and the Forney unit accepted X's
late winner as Y's. The slot_reuse run reproduces it on the sources of
release 1.8 in four shapes at CHIEN_WIDTH 8 and 12::

    slot reuse end/a: Y at edge 642, tag 2 (X had tag 2): nd=0 unc=0 trial=1 corr=18 data 009e, expected nd=1 unc=0 trial=0 corr=0 data 00a5
    slot reuse cut/b: Y at edge 633, tag 2 (X had tag 2): nd=0 unc=0 trial=1 corr=18 data 009e, expected nd=0 unc=0 trial=0 corr=16 data 00a5

With rev_b/slot_gen.patch the generation changes only when a codeword
that is not discarded closes, and all four shapes pass at both widths.
Releases 1.0 to 1.5 (the frozen RTL with the ECOs) keep the fault, as do
revision B of releases 1.6 to 1.8 and the derivative of release 1.8.

Abstract. Every committed abstract of the L had one obstruction
rectangle over the bounding box on every layer from M1 to M9 and Pad and
on the implant layers, because the final stage wrote it with the bloat
option and the notch blockage occupies every routing and cut layer. The
notch and the pcs\_ pins were closed to the PCS, and M8 and M9 to the
chip. The abstract check fails on each of them::

    abstract_check: obstruction on M8, where only M1 to M7 may be obstructed
    abstract_check: obstruction on M4 in the notch at (136.2420, 68.0400)
    abstract_check: pin pcs_valid on M4 lies under an obstruction of its layer
    abstract_check: FAIL views/rev_b/gunsan_fec.lef: 255 faults

The derivative's abstract of release 1.8 had the box on M1 to M7 and
every pin under it. All abstracts of releases 1.1 to 1.8 keep the fault.

2 Runs
======

Run 70 built every level from the work tree of commit 0ad2a4b, in which
the final stage draws the abstract's obstructions from the outline. The
900 MHz level, ECO 1, the 1 GHz grade, the spare-cell base and ECO 2
rebuilt with byte-identical Liberty views, and their six abstracts came
out identical to each other and pass the abstract check. Revision B
rebuilt from synthesis with rev_b/slot_gen.patch. Synthesis gave 69,107
cells against 68,419 from the sources of release 1.8 (the input stage 7
fewer, the lane 438 more, the rest in the erasure unit and the
scheduler). The layout met timing in the flow (setup at SS +22.1 ps, hold
at FF +9.1 ps) and its own targets (10.10 µW, 2,201 hold buffers). The
derivative's floorplan stopped, as it must when the netlist changes::

    floorplan  die width, sites           3132
    floorplan  smallest width, sites      3149
    Error: floorplan.tcl, 108 floorplan: the die is 3132 sites wide, where the smallest width that holds the netlist at 54.0% is 3149 sites

Run 71 set the derivative's die to 3,149 sites (53.99% at the start).
The Chien FIFO then took 1,071 hold buffers against its bound of 369. The
clock balance had put a BUFx3 on the Chien branch, which was 7.6 ps early,
and left it 7.1 ps late, so the FIFO's write paths from the lane lost that
much hold::

    u_chien_gate   3561   196.0  189.7  201.5  210.7  204.5  216.3  ...  clkdly_u_chien_gate_03559 BUFx3_ASAP7_75t_R

Run 72 (commit 9229e92) bars a branch delay that leaves a branch later
than the latest by more than the 3 ps aim. Revision B, which takes no
branch delay, rebuilt byte-identical (104 files). The derivative took 333
hold buffers on the Chien FIFO and 2,653 in all, and met every target but
the leakage, 11.03 µW. Its recovery kept 771 LVT and 50 SLVT cells at the
22 ps floor (revision B: 165 and 11), mostly in the Forney unit (244 LVT),
the lane (185 LVT, 23 SLVT), repair buffers and the counter SRAM inputs.
The clock-tree stage's repair had sized 11,404 cells with 3,512 Vt swaps
after a hold repair cost one crossing path 55 ps of setup, which left
1,815 SLVT cells before the recovery.

Run 73 was a trial in a work tree in which that repair changed the cells
of failing paths alone. Its setup repair then resized 6 cells, 2 of them
by Vt, but the recovery
still left 807 LVT and 61 SLVT cells (cell leakage at SS 146.6 µW against
146.1 µW), so the trial was not kept. The placement picture shows the lane
wrapped along the north and east edges, with the syndrome unit inside it.

Run 74 was revision B's sign-off on run 70's layout. It failed on faults
alone: the spare report, which a fault's clean run calls, missed the
worked case of three counter groups::

    spare_report  FAIL  u_stats.op_onu worked case: 6 flops on u_stats_gate.u_cell within 20 um, 8 wanted
    spare_report  FAIL  u_stats.sweep_address worked case: 6 flops on u_stats_gate.u_cell within 20 um, 8 wanted
    spare_report  FAIL  u_stats.uncorr_onu worked case: 6 flops on u_stats_gate.u_cell within 20 um, 8 wanted

Run 75 (commit 903f481) gives revision B the insertion's top-up of the
derivative. It added spare_g00 to spare_g06, 116 modules in all, and the
report passes on the placed and final layouts. Flow: setup at SS +22.3 ps,
hold at FF +13.1 ps, 10.06 µW, 2,170 hold buffers (200 on the Chien FIFO).
The derivative, whose settings did not change, rebuilt byte-identical
(101 files). CI of 903f481 then failed on the reach fault of revision B's
spare report, whose two moved modules no longer took word_0 below its
case; commit ccfe141 moves the four modules that serve word_0 alone, and
adds queue_entry's line to the macro fault's expected failures.

Run 76 signed off the derivative with --record. Every check passed but
crossings, on a chain that now ends on a spare fab_clk flop::

    fail unlisted/func: 1 crossings with no [[crossing]] entry: spare_c04_r00_flop0 (fab_clk) to scan_out[5] (core_clk)

Commit ccfe141 lists it as revision B's configuration does, and
``--only crossings`` then passed. Run 77 signed off revision B with
--record: ``SIGNOFF PASS``, 31 checks.

Global routing of runs 72 and 75 ended with one overflow edge in the
final congestion report, on M4 for the derivative and M2 for revision B,
and detailed routing left no violation on either.

3 Figures
=========

The following table gives the figures of both layouts before and after
the release. Release 1.8's figures are those of runs 62 and 63 (revision
B) and 66 and 68 (the derivative).

====================================  ==================  ==================  ==================  ==================
Figure                                Revision B, 1.8     Revision B, 1.9     Derivative, 1.8     Derivative, 1.9
====================================  ==================  ==================  ==================  ==================
Synthesized cells                     68,415              69,103              68,415              69,103
Die width                             L                   L                   169.128 µm          170.046 µm
Setup, func, SS (sign-off)            +18.6 ps            +26.9 ps            +32.2 ps            +30.8 ps
Hold, func, FF (sign-off)             +12.6 ps            +12.5 ps            +13.2 ps            +11.9 ps
Leakage, TT (own)                     10.34 µW            10.06 µW            10.12 µW            11.03 µW
Hold buffers, Chien FIFO (own)        2,339, 63           2,170, 200          2,442, 117          2,653, 333
Standard-cell area (own)              11,587 µm²          11,555.7 µm²        11,543.2 µm²        11,613.7 µm²
Standard-cell power, TT (sign-off)    15.97 mW            16.07 mW            16.10 mW            15.86 mW
Spare modules                         109                 116                 99                  99
IR drop, worst rail (sign-off)        0.99%               0.99%               1.00%               0.99%
====================================  ==================  ==================  ==================  ==================

4 Own Checks
============

``make revb-own-checks`` passed on run 75's layout: scan load from the
STIL view (10,568 cells on 12 chains, 11 patterns, 116,248 cell checks),
four-state reset, Vt mix (SLVT 0.01%, LVT 0.28%), the STIL protocol rule
and its fault runs, the spare report on the placed and final layouts,
the target and pin checks with their fault runs, and the target script
(pass). On run 72's layout the derivative's scan load (10,534 cells),
Vt mix (SLVT 0.06%, LVT 0.99%), spare report, target and pin checks
passed, and the target script reports the leakage OPEN under its
``signoff/pending`` row. ``make revb-slot-reuse`` passed at both widths
and ``make revb-slot-reuse-fault`` failed on Y in all four cases at both
widths on the sources of release 1.8, as it must.

5 Release
=========

Release run 78 (``make signoff SIGNOFF_FLAGS=--release`` in a clean clone
of 9c08689 beside the project, 213 minutes) ended ``SIGNOFF PASS`` at
all seven levels, with the lock compared at each and the record at
revision B and the derivative, and the own checks passed on every layout,
the derivative's target script reporting its leakage OPEN. Every stage
and view file of the seven levels equalled the project's build by
SHA-256 (90, 84, 100, 99, 73, 104 and 101 files). CI (``bash .ci/run``
in a clean clone with an empty home folder) passed on 9c08689 in 19.8
minutes; CI of 3b8430a and 903f481 had failed as section 2 gives.

6 Not Run or Not Shown
======================

- Unit regions for the derivative were not tried, so its leakage miss
  stays open.
- The slot_reuse run is not in sign-off's bench list and so not in its
  coverage and mutant figures.
- ``power.mk`` was not run on either layout.
- The levels of the frozen RTL were not given the slot generation fix,
  since their RTL stays as released.

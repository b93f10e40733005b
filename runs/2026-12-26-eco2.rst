.. ----------------------------------------------------------------------
.. 2026-12-26-eco2.rst   Release 1.5, ECO 2 in metal only
.. ----------------------------------------------------------------------

=================================
ECO 2, Metal Only (Release 1.5)
=================================

ECO 2 adds the alarm event count of UNCORR_ONU[19:16] to the spare-cell
base of release 1.4 without changing a cell (specification, section 22).
Its stages run at LEVEL=gunsan_fec_eco2 on the base's final layout in
``build/eco2``. Run numbers are those of the runs table. Flow figures are
the final stage's own timing on extracted parasitics, and sign-off
figures those of run 45 (``signoff run signoff/gunsan_fec_eco2.toml
--record`` on the layout of commit 8dcb6fe).

1 Logic and Binding
===================

The logic stage found every tap by comparing functions for every
combination of their variables. The reset was the only tap without a
near candidate: all 25 base nets equal to it near the counters belong to
the reset buffer tree and run on M6 or M7, so net885, 55 µm from the
alarm registers and wired on M5, was taken. The lines below are from
``logic.rpt``::

  Taps
    accept   net6153              same      over 13 variables
    clear    net4274              same      over 19 variables
    event    u_stats._0134_       same      over 4 variables
    reset    net885               inverted  over 3 variables
    word     net4167              same      over 21 variables
  Next state over the taps, shown for every combination of its variables
    u_stats.uncorr_events[0]     96 of 128 rows reached, 27 variables

The first map wrote the next state as a table over the three taps and the
four count bits, and the mapper made 48 cells of inverters, NAND2 and
NOR2 alone, since a table hides the increment's structure. Keeping the
patched netlist's cells down to the nets that depend on the taps alone
gave 44 gates (16 INVx2, 11 NAND2, 15 NOR2, one AO22 and one XNOR2). The
mapper still builds the increment from two-input gates rather than XOR
gates. The plan's estimate was about 30.

The first binding, in the flow run before run 44, took its flops east of
counter SRAM 1: two on u_stats_gate in spare_c03_r01 and two on core_clk
in spare_c07_r02, 55 µm east of the taps. The six unit-gate flops west of
the SRAM lie nearer the taps in a straight line but behind the macro. The
44 gates came from 12 modules east of the SRAM.

2 Routing
=========

The first attempt to build the stage database read the spliced DEF as a
new design. Its abstract then listed the supply pins first, since a DEF
read creates the pins in the file's order, and the LEF differed from the
base's in order alone. The stage now encodes the routed nets into the
bound database, whose pin order is the base's, and requires its DEF to
equal the splice byte for byte. The abstract is then equal to the base's
and to release 1.2's. The route report of the final run::

  layers                   M2-M5
  held nets                77539
  router violations        0
  run time                 6.0 s

3 Sign-off
==========

Run 44 ran the whole configuration on the layout of commit fc911b8 with
the ECO 1 bench, before the ECO 2 bench patch was written. All 31 checks
passed, the record aside, because the configuration had no row in
``runs/signoff.csv``. The ECO 1 bench passed too, as it checks only the
fields of release 1.2. Run 45, after the bench patch, the picture and
the net names of commit b91c2a8, ended as follows::

  PASS  equiv        6 of 6 items passed, 324 s
  PASS  frozen       10 of 10 items passed, 334 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  faults       5 of 5 items passed, 144 s
  SIGNOFF PASS gunsan_fec_eco2: 31 passed; not applicable: antenna, levels, record

The following table gives the ECO's figures beside the base's (run 42).

===============================  ===============  ===============
Figure                           Base (run 42)    ECO 2 (run 45)
===============================  ===============  ===============
Setup, func, SS                  +28.2 ps         +28.2 ps
Setup, func, FF                  +429.3 ps        +427.2 ps
Hold, func, FF                   +12.2 ps         +12.2 ps
Hold, func, SS                   +32.0 ps         +32.6 ps
Cells added, removed, moved,     .                0, 0, 0, 0
resized
Nets rerouted                    .                71 (goal 71)
Standard-cell power, TT          17.23 mW         17.23 mW
IR drop                          0.99%            0.99%
Router and DRC violations        0 and 0          0 and 0
Coverage, lines and branches     98.6%, 97.8%     98.6%, 97.8%
Mutants, all and control         29 of 30,        29 of 30,
                                 18 of 20         18 of 20
===============================  ===============  ===============

The worst paths of the block are those of the base, so the ECO's own
endpoints are given by ``make eco2-eco-paths`` on the final layout::

  endpoint                                      setup SS ps   hold FF ps   hold SS ps
  spare_c03_r01_flop0/D                                31.0         73.1        160.4
  u_ahb.response_data\[16\]$_DFFE_PP_/D               132.3         41.3        112.1

Hold at FF is met at every ECO endpoint by 41.3 ps or more, so no spare
inverter pair was needed as delay.

Run 46 rebuilt all five levels in a clean clone of commit 4a13bd8 beside
the project and ran ``make signoff SIGNOFF_FLAGS=--release``. Every level
ended ``SIGNOFF PASS`` at the release bars with the lock compared (31
checks for release 1.1, 32 for the others), and the own checks passed on
all five layouts, in 106.4 minutes. Its 373 stage and view files of the
four released levels equalled the project's own build by SHA-256, and
ECO 2's 73 equalled those of run 45.

4 Own Checks
============

``make eco2-own-checks`` passed on the final layout: the scan shift
through the 12 chains (4 of 879 flops and 8 of 878, as in the base), the
four-state reset check on the patched RTL and its netlist with the new
register, the Vt mix (SLVT 0.07%, RVT 99.76%), the target check and the
pin table, and the spare report against the ECO's map with its fault run.

5 Not Run or Not Shown
======================

- The equivalence check of the team's tools on ECO 2's routed database
  against the patched RTL ended INCONCLUSIVE (exit 2, "no relation
  between the registers was found"), with the base synthesis's hints,
  with the patched synthesis's hints and with none, and in mode reset
  with both resets named it gave no answer within 20 minutes. The same job passes
  on the base's final layout against the base's RTL in 15 s, so routed
  netlists are not the cause, and the change of the reference's register
  set is the likely one. The sign-off equivalence check, which compares
  next-state functions register by register against the resynthesized
  patched RTL, passed and stands for the ECO.
- The bench cannot place an event in the very cycle of a clear from the
  ports, and cannot tell that case from a clear one cycle earlier. The
  sweeps reach it (the same-cycle fault copy of the RTL fails 3 of 12
  runs), but not with a saturated count.
- The rule of the spare report that lets a fully used tie drive nothing
  was seen only on made-up layouts, because no tie of ECO 2 is freed.

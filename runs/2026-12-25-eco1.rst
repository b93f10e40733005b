.. ----------------------------------------------------------------------
.. 2026-12-25-eco1.rst   Release 1.2, functional ECO 1 on release 1.1
.. ----------------------------------------------------------------------

==========================================
ECO 1: Uncorrectable-Codeword Alarm
==========================================

Release 1.2 adds STATUS[3] and the read-clear register UNCORR_ONU at
0x00C (Interface Specification, section 5.4) as a functional ECO on the
routed release 1.1 database before fill. The RTL and scripts of release
1.1 stay as they are. The RTL and testbench changes are the patches in
``eco/eco1``, and ``make eco1-final`` runs the ECO steps of the
specification, section 19.6, on the database that ``make`` rebuilds for
release 1.1. Sign-off figures below come from run 24 of the runs table
(``signoff run signoff/gunsan_fec_eco1.toml --record`` on the layout of
commit d57b5d1); release 1.1 figures from its run 15.

1 The Change
============

The counter block gets uncorr_flag, uncorr_more and uncorr_onu[7:0], and
both decoders map word 3 as read-only. Synthesis of the patched RTL with
the release script, with request_wdata kept out of clock gating, gave
69,941 cells (release 69,139) and the same 228 inferred gates. The
register records differ only by the 11 new flops. The ECO's synthesis
note reads::

    228 clock gates for 6315 bits, of which 12 keep a multiplexer

and the record of the new bit::

    u_ahb/request_wdata[3]  kept  u_ahb.request_wdata[3]$_DFFE_PP_  QN  inverted  -

An equivalence job of the release netlist against the patched netlist
named the gate of the request registers, the bridge's state, the request
toggle and hresp_q as differing points, and the bridge's response bits as
resting on the new flops. ``eco/eco1/changes.txt`` lists 29 pins from
this and the RTL diff. The database after the clock step was proved
equivalent to the patched RTL (EQUIVALENT, scan held off) before any
routing.

2 Runs
======

The first full pass of the ECO steps routed cleanly but the repair
inserted 1,124 hold buffers all over the layout for 8 failing ends. The
router's repair pads every end that meets hold narrowly, beyond its
margin. The ECO repair now pads only the ends that miss its 8 ps margin
and moves no cell, which took 11 buffers.

A first sign-off pass on the ECO layout could not match the new flops in
its parasitics, because they were made with plain brackets in their names
where the release's instances keep them escaped: 41 nets read no
parasitics, hold read -4.4 ps on a new scan link, and power and IR did not
run. A second pass failed the netlist reader on a port buffer whose
output net had its own name, and the slew of one scan enable branch (320.6
ps at SS against 320), which a new flop had taken from its chain
successor 200 µm away. The names were fixed and the scan enable now comes
from the nearest release flop.

The second review of the plan (design review, rows ER-1 to ER-8) showed
that the copied cones loaded release registers and took the flow's worst
setup at SS from 22.1 to 17.0 ps, on a release path (word_1[0] into
u_cnt_ram_1), and that 10 cells came in as SLVT or LVT. Cone inverters on
release outputs now share the release's inverter, every release output
feeds its new loads through one BUFx2, and the copied cells are RVT. The
flow's worst setup at SS is then +20.3 ps on a Forney path that no ECO
cell touches, within the 5 ps of release 1.1 that the plan allows, and
+26.7 ps at sign-off.

3 Cells and Nets
================

The following table gives the changes against the release 1.1 database
before fill, from the frozen check of run 24 and the step reports.

==============================  =====  ==========================================
Change                          Cells  Where
==============================  =====  ==========================================
Cone cells copied               207    u_ahb 129, u_stats 31, top level 47 (RVT)
Inverters shared with release   24     not added
Isolation buffers               85     on release register and macro outputs
Port buffer                     1      ahb_hwdata[3]
New flops                       11     scan flops on existing leaves
Repair buffers                  5      3 for hold, 2 for slew, on new nets only
Added (frozen check)            309    plan 320, goal at most 640
Removed                         86     old cones of u_ahb, swept
Resized, moved                  0, 0
Nets rerouted                   613    509 by the route step, 12 by the repair,
                                       92 moved by the router around new cells
==============================  =====  ==========================================

A few lines of the frozen check::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 86 changes
            note: clock_tree: frozen.except allows 11 changes

The 11 new flops went into 11 chains, in front of a flop of their own
domain at the link that they lengthen least, and the chains hold 861
flops (10 chains) and 860 (2 chains), against 860 (11) and 859 (1).
The scan shift check passes all 12 chains on the ECO netlist.

The following figure shows where the added cells were placed. They lie
beside the AHB slave at the south edge and around the counter SRAMs.

.. figure:: ../doc/eco1_layout.png
   :width: 700

   Release 1.2 final layout (``build/eco1/final/gunsan_fec.def``) with
   every cell that the release 1.1 database before fill lacks marked by
   kind, 309 in all as in the table above. The figure is generated by
   ``make eco1-picture``.

4 Before and After
==================

The following table compares release 1.1 (run 15) with release 1.2
(run 24). Slacks are sign-off figures in ps, power is at TT on the
workload, leakage from ``make leakage`` and ``make eco1-reports``.

================================  ==============  ==============
Figure                            Release 1.1     Release 1.2
================================  ==============  ==============
Placed cells                      76,881          77,104
Synthesized cells                 69,139          69,941
Cell area, with SRAMs             11,463.9 µm²    11,485.0 µm²
Hold buffers (named hold)         3,861           3,864
Scan chains                       859 to 860      860 to 861
Setup func SS, TT, FF             +26.8, +343.2,  +26.7, +341.9,
                                  +429.1          +430.7
Setup shift SS, TT, FF            +2,121, +2,222  +2,121, +2,222
                                  +2,275          +2,275
Hold func and shift SS, TT, FF    +20.6, +15.8,   +20.7, +18.6,
                                  +10.9           +9.3
Clock power                       3.46 mW         3.45 mW
Sequential power                  5.90 mW         5.88 mW
Combinational power               7.98 mW         7.94 mW
Standard cells (goal 18.8 mW)     17.35 mW        17.27 mW
SRAMs                             26.06 mW        26.06 mW
Block                             43.41 mW        43.33 mW
Leakage, standard cells, TT, SS   11.69, 146.5    11.70, 146.8
                                  µW              µW
Vt mix, SLVT and RVT              0.21%, 99.47%   0.22%, 99.45%
IR drop                           0.99%           0.99%
================================  ==============  ==============

The worst hold at FF stays on the pcs_rel[2] port path and reads +9.3
ps against +10.9 ps. The ECO placed nothing on it. The port's delay
counts from the mean clock arrival at the registers, which moved from
165.3 to 163.6 ps at FF with the ECO's clock loads, so the data arrives
1.6 ps earlier (223.8 to 222.2 ps) at an unchanged capture clock. No new scan link is among the worst hold paths of the
report. The power falls slightly because the workload's activity is
drawn again on the new netlist. The alarm itself adds little: 11 flops
behind the counter block's unit gate, whose enable is low in 93% of
cycles.

5 What Failed or Went Unchecked
===============================

- The testbench cannot tell a STATUS write that beats an event in the
  same cycle from one that comes a cycle later, so that mutant of the
  alarm survives the patch's tests. The exact-cycle meetings are reached
  by sweeping the event by 0 to 8 core_clk cycles, not by construction.
- An event on a saturated count 2 is not tested (2^32 codewords).
- The router moved 92 nets that the ECO did not touch, and one Forney
  path lost 1.8 ps of setup in the flow's timing.
- The RTL check leaves 393 of 31,515 compare points to random runs, as
  release 1.1 left 398.
- The clock-gate, latency and gate-placement reports of release 1.1 were
  not run again on the ECO layout. No gate or tree cell changed.

6 Release Runs
==============

``make signoff`` in a clean clone of 62b4fef beside the project built the
release 1.1 layout from its own scripts and the ECO on it, and gave
``SIGNOFF PASS`` for both levels (run 25: 31 and 32 passed, the ECO's
lock, frozen layout and record compared), with the own checks passing on
both layouts. Its figures equal those of run 24. ``signoff run --release``
in the same clone at 0285417 passed for both configurations (runs 26 and
27), with nothing open or unrun.

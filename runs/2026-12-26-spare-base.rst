.. ----------------------------------------------------------------------
.. 2026-12-26-spare-base.rst   Release 1.4, the spare-cell base
.. ----------------------------------------------------------------------

==================================
Spare-Cell Base (Release 1.4)
==================================

Release 1.4 is release 1.2's function at 900 MHz, built from synthesis
with 105 spare modules as its own level gunsan_fec_spare (specification,
section 21). ``make spare-final`` builds it in ``build/flow_spare``. The
run numbers below are those of the runs table. Flow figures are the
flow's own timing on extracted parasitics, and sign-off figures those of
run 42 (``signoff run signoff/gunsan_fec_spare.toml --record`` on the
layout of commit 4f1e446).

1 Runs
======

Run 35 was the first base, built from the work tree before commit
0d26ba6. Its grid treated every placement blockage as a keep-out, the
hold strips beside the SRAM pins included, and the detailed placement
after the insertion moved the spare cells with every other cell. It met
timing (+22.2 ps at SS, +8.8 ps at FF in the flow) with 89 modules, but
the spare report showed the grid thin where the AHB slave and the
counters sit, around the counter SRAMs in the southwest. Twelve grid
points there were refused, and the legalization had moved modules up to
15 µm from their points. The following lines of the report are from the
placed base::

    group                  cells  body um     modules  ...  XOR2  ...  flops
    u_ahb.hrdata_q            32  16.7 x 5.4        4        4          7  small
    u_stats.queue_entry       56  8.2 x 8.9         5        5         14  small
    u_stats.word_0            64  3.1 x 17.6        0        0          0  small
    clock source           flops  modules
    fab_clk                    2        1
    (no module on u_stats_gate)

The counter registers crowd into the strips themselves, so the strips
were opened to the spares, and a blocked point now takes the nearest
clear place within half a pitch, taps included, so that the modules stand
on legal sites and are held while the rest is legalized. Run 36 (commit
0d26ba6) gave 105 modules, 29 of them moved aside, with 3 to 7 modules
near every counter group, 4 modules on the counters' gate and 2 on
fab_clk (section 21.5 of the specification gives the counts).

Run 37 signed off run 36's layout and failed two checks. Crossings found
chain 5 ending on spare_c04_r00_flop1, a fab_clk flop, into scan_out[5],
which the functional constraints time against core_clk::

    fail unlisted/func: 1 crossings with no [[crossing]] entry:
      spare_c04_r00_flop1 (fab_clk) to scan_out[5] (core_clk)

The shared configuration lists such chain ends for the bridge's flops
only. The base's configuration now lists the spare flops the same way,
with the same reason (commit 8f6d508). The rebuilt check failed since
views/spare was not yet committed. Run 38 (commit b92605c) passed every
check on the same layout.

Run 36 had 3,700 hold buffers, 1,129 of them on the SRAM write paths.
The grade's SRAM clock plan had found no tree net within its 20 µm reach
that came near the data SRAM's target: its best arrived 47.5 ps late, so
the data SRAM had almost no lead. Run 39, a scratch clone with a reach of
40 µm, fed all four SRAMs within 10 ps of their targets and took the SRAM
paths to 607 buffers, 3,238 in all. Commit 3079746 gave the base that
reach and rebuilt it byte-identical to run 39 (run 40).

Run 40's picture showed the modules' rings off their grid points: the
spare flops, free from the insertion on, followed their chain neighbours
in the incremental placement, up to 25.9 µm from their modules' gates
(median 3.4 µm, 90th percentile 11.9 µm). Run 41 (commit 4f1e446) holds
them beside their gates until a stage of the base's own sets them free
ahead of the clock tree: at most 3.5 µm from their gates on the final
base. The placement then came out differently, and the hold buffers read
3,397. Run 42 signed off this layout.

2 Figures
=========

The following table sets the runs side by side. Hold buffers are those of
the hold-class report, leakage that of the flow's leakage report after
the Vt recovery.

==========================  ==========  ==========  ==========  ==========
Figure                      Run 35      Run 36      Run 40      Run 41
==========================  ==========  ==========  ==========  ==========
Modules                     89          105         105         105
Grid points refused         46          30          30          30
Setup, func, SS (flow)      +22.2 ps    +22.1 ps    +22.0 ps    +22.3 ps
Hold, FF (flow)             +8.8 ps     +10.5 ps    +13.2 ps    +10.6 ps
Placed cells (final)        78,467      78,927      78,363      78,226
Hold buffers                .           3,700       3,238       3,397
SRAM write-path buffers     .           1,129       607         572
Spare flop to its gates     .           25.9 µm     25.9 µm     3.5 µm
(farthest)
==========================  ==========  ==========  ==========  ==========

Run 42 signed off the layout of run 41 with ``SIGNOFF PASS`` (31
checks passed; antenna, levels and record not applicable) and wrote its
figures to ``runs/signoff.csv``. The following table gives its figures
beside release 1.2's (run 24).

=================================  ===============  ===============
Figure                             Run 42           Release 1.2
=================================  ===============  ===============
Setup, func, SS / TT / FF          +28.2 / +354.6   +26.7 / +341.9
                                   / +429.3 ps      / +430.7 ps
Hold, func, SS / TT / FF           +32.0 / +20.3    +20.7 / +18.6
                                   / +12.2 ps       / +9.3 ps
Shift setup, SS                    +2,055 ps        +2,121 ps
Port skew, clock slew (TT)         12.6 ps, 40.3    10.3 ps
                                   ps
Static IR drop                     0.99 %           0.99 %
Standard-cell power, TT            17.23 mW         17.27 mW
Block power, TT                    43.29 mW         43.33 mW
Cell area                          11,617 µm²       11,485 µm²
Wire length                        434,846 µm       436,997 µm
Router and DRC violations          0 and 0          0 and 0
RTL check, random points           479 of 31,596    393 of 31,515
=================================  ===============  ===============

The worst setup path at SS runs from the scheduler's queue to the lane's
count (u_sched.queue_due[0][0] to u_kes.remaining[1]), and the worst hold
at FF is a shift path of the scheduler's queue
(u_sched.queue_syn[1][65] to queue_syn[0][71] SI). The faults of the own
checks (6 of 6) include the spare report's: with spare_c05_r00_nand0
removed from the final layout it printed ``spare_report  FAIL
spare_c05_r00_nand0 (NAND2x1_ASAP7_75t_R) missing at final``.

The own checks passed on the same layout: scan shift through the 12
chains (878 and 879 flops), the four-state reset check on RTL and
netlist, the Vt mix (SLVT 0.07 %, RVT 99.76 %), the target and pin checks
on the placed and the final layout and the spare report on both (1,680
spare cells at each of 11 stages, four flops resized to SDFHx2 and one to
SDFHx3). The leakage report gives 10.39 µW at TT and 139.3 µW at SS after
the recovery (14.27 and 165.4 µW before it), against release 1.2's 11.70
and 146.8 µW. The equivalence proof of the placed netlist with the RTL
passed with no setting for the spares.


3 Released Levels
=================

Run 43 built all four levels with ``make signoff
SIGNOFF_FLAGS=--release`` in a clean clone of commit 12379bf, in a build
folder of its own. Before its sign-off runs, every stage database, DEF,
SPEF, netlist (synthesis hints included), chain map, GDS and view of the
900 MHz level, the ECO 1 layout and the 1 GHz grade that it built was
compared by SHA-256 with a build of release 1.3 (commit 14919f3) made the
same way on the same day: 276 files (90 of the 900 MHz level, 87 of
ECO 1, 99 of the grade; 37 databases, 37 DEFs, 20 SPEFs, 152 netlists, 5
chain maps, 5 GDS, 3 LEFs, 6 Liberty files, 6 SDCs and 5 view reports),
all byte-identical. The base's level, stages and scripts leave the other
levels' stage inputs unchanged, and the picture script's new rings are
drawn only where a layout has spares (the 900 MHz and grade pictures
were rebuilt byte-identical).

Run 43 then signed off the four levels at the release bars, each
``SIGNOFF PASS`` with nothing open or unrun: release 1.1 (30 checks
passed; setup +26.8 ps, hold +10.9 ps), ECO 1 (31; +26.7 and +9.3 ps),
the grade (31; +23.7 and +12.4 ps) and the base (31; +28.2 and +12.2 ps),
the record compared at each, and the project's own checks passed on all
four layouts. It took 82.4 minutes. The clone stood in a cache folder,
where the lock has no reference, so the lock check was not applicable;
``signoff lock`` and ``--only lock`` for each configuration in a clone of
the same commit beside the project passed. The base's 94 stage and view
files of run 43 equal those of run 41.

CI (``bash .ci/run`` in a clean clone of 12379bf with an empty home
folder) passed in 10.4 minutes, with the four levels side by side on four
threads each.


4 What Was Not Done
===================

- The worked case is short at u_stats.word_0 (3 modules within 20 µm,
  4 needed), and the AHB slave is 50.7 µm wide as placed, with 4 fab_clk
  spare flops within its reach. No further grid change was tried.
- The hold buffers (3,397) stay above the grade's 3,189. The Chien
  FIFO's write paths from the lane take 713 of them; the skew between
  the lane's and the Chien unit's gated branches was not worked on.
- Run 41 moved the placement, so its hold count (3,397) is not the
  3,238 of run 40; no run separates the effect of holding the flops from
  the placement's own variation.
- The project's own power analysis (power.mk) and the gate-placement
  report were not run on the base. The gate checks ran on run 41's
  layout (worst enable setup +37.7 ps at SS, hold +63.4 ps at FF, 235
  gates), and so did the clock-latency report (core_clk mean 382.8 ps at
  SS from the driven port, 10,482 sinks, 8,851 of them behind gates).
- Run 35's layout is no longer rebuilt by make; its figures are those of
  its logs at the time.


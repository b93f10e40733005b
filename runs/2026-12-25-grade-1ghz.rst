.. ----------------------------------------------------------------------
.. 2026-12-25-grade-1ghz.rst   Release 1.3, the 1 GHz grade
.. ----------------------------------------------------------------------

===========================
1 GHz Grade (Release 1.3)
===========================

Release 1.3 is the function of release 1.2 closed with core_clk at
1,000 ps at SS, as its own level gunsan_fec_1ghz (specification, section
20). It is built from synthesis by ``make grade-final`` in
``build/flow_1ghz``. The run numbers below are those of the runs table.
Flow figures are the flow's own timing on extracted parasitics, sign-off
figures those of run 33 (``signoff run signoff/gunsan_fec_1ghz.toml
--record`` on the layout of commit 66f2f4c).

1 Starting Point
================

Run 28 timed release 1.2's routed database before leakage recovery
(``build/flow/detail_route``) with the grade's constraints, one corner
loaded, and sorted every setup endpoint under 0 ps and under 100 ps by
path class (``make grade-start-endpoints``). The following table gives
the result.

======================  =========  =========  ==========  ==========================================
Class                   Under 0    Under 100  Worst (ps)  Worst path
======================  =========  =========  ==========  ==========================================
Counter SRAM inputs     89         127        -62.9       u_stats.word_1[0] to u_cnt_ram_1 wd_in[7]
Scheduler cone          14         140        -47.5       u_sched.now[2] to u_sched.stack_slot[0][0]
Erasure cone            3          60         -37.5       u_erasure.exponent[7] to columns[60]
Forney cone             22         46         -31.9       u_forney.slot_pointer[2][3] to [1][0]
Lane loop               5          121        -20.2       u_kes.gamma[6] to g_pe[11].delta[2]
Chien cone              3          84         -12.1       u_chien.psi_reg[9][0] to s1_root[1]
Gate enables            0          41         +16.7       u_chien.trial_changes[3] to clockgate$_24
Lane cone, other        0          419        +10.6       u_sched.now[1] to u_kes.g_pe[9].delta[3]
Ranker, syndromes,      0          207        +3.8        u_chien.setup_full to u_rel_ram raddr_in[3]
stats, input, rel RAM
Total                   136        1,245      -62.9       total negative -3,891.7 ps
======================  =========  =========  ==========  ==========================================

The counter SRAM's worst path runs from the stored word through the
count's carry chain (23 gates, mostly OR), the last multiplexer (AO221),
two hold buffers and an inverter into wd_in, 1,323.6 ps after the edge
against 1,260.7 ps required::

    1201.6 v u_cnt_ram_1._328_/Y (AO221x1_ASAP7_75t_L)
    1245.9 v hold4664/Y (BUFx4_ASAP7_75t_R)
    1286.7 v hold4665/Y (BUFx4_ASAP7_75t_R)
    1322.8 ^ u_cnt_ram_1._329_/Y (INVx1_ASAP7_75t_L)
     -62.9   slack (VIOLATED)

The same pin met hold at FF by 41.9 ps with both buffers in place. The
repair had sized them against the SRAM's 50 ps hold with the SRAM clocked
38 ps after the counter registers at FF (201.1 ps against 163.4 ps). The
plan took each class in turn. The
lane loop got its planned broadcast and SLVT (section 20.4), the SRAMs
their clock plan and the chains their gate order (section 20.5), and
synthesis targeted 1,000 ps at high effort for the scheduler, erasure,
Forney and Chien cones. The gate enables were left to the repair, which
keeps them within the 22 ps margin of the recovery.

2 Runs
======

Run 29 is the comparison. It is the grade's flow with release 1.1's
choices, run in a scratch copy whose level file held only the 900 MHz
choices and whose stage list left out the lane steps. It closed as well,
so the 1,000 ps clock needs no path-specific work to meet timing, but
it missed the hold-buffer goal (4,181) and kept the lane at release
1.1's margin.

Run 30 was the first full run of the grade. It met timing (+93.8 ps
before recovery, +22.0 ps after, hold +14.1 ps at FF), but the lane's
SLVT step had swapped five clock gates of the lane (ICGx1) to SLVT, which
the settings bar. The own scan-shift check could not build the netlist,
since no SLVT gate model exists, and so found the fault. The step now
leaves every cell with a clock pin at RVT (commit 043a64c).

Run 31 is the grade as released. The following table sets it beside the
comparison run. Cells exclude fill and taps.

===================================  ==============  ==============
Figure (flow)                        Run 29          Run 31
                                     (1.1 choices)   (grade)
===================================  ==============  ==============
Setup, SS, before recovery (ps)      +55.1           +75.6
Setup, SS, final (ps)                +22.0           +22.1
Hold, FF, final (ps)                 +13.3           +12.6
Lane loop, SS, final (ps)            +92.9           +154.4
Lane broadcast delay (ps)            263.9           125.3
Hold buffers                         4,181           3,189
- scan shift-in                      794             690
- register to SRAM input             1,282           725
- register to register               1,946           1,599
Hold buffers on the worst setup      190             45
paths into 128 counter write pins
Standard cells                       76,185          75,920
SLVT / RVT (%)                       0.2 / 99.4      0.3 / 99.2
Leakage, cells, TT / SS (µW)         11.20 / 141.34  16.33 / 174.04
===================================  ==============  ==============

The planned tree halves the broadcast, and the loop keeps 154 ps, so the
lane no longer sets the clock. The SRAM clock plan moved each SRAM's
feed to a tree net 38 to 100 ps (SS) before the launching registers'
mean, from the net nearest the 50 ps target within 20 µm
(``cts/sram_clock.rpt``), and cut the SRAM-input hold buffers by 557.
The counter pins' worst setup paths still carry 45 buffers, because the
recovery afterwards takes their slack down to its 22 ps margin. The
gate order cut the shift-in buffers by 104 although the shift steps
between leaf nets rose from 1,064 to 1,298. The grade's cells leak
5.1 µW more at TT than run 29's, mostly in the lane's SLVT cells, and
4.6 µW more than release 1.2's 11.70 µW.

The worst paths at SS after recovery all stand at the 22 ps margin
(u_sched.slot_launch to stack_slot, u_chien.psi_reg to s1_root,
u_forney.slot_pointer), and the lane's loop is::

    stage      delay ps   share
    launch        131.2   17.0%
    broadcast     125.3   16.2%
    multiply      384.8   49.9%
    add            42.1    5.5%
    select         88.1   11.4%
    data path     771.5

The placement differs from release 1.1's (``doc/placement_1ghz.png``,
made by ``make grade-placement-picture``). The placer split the lane
between the southeast leg and a band along the north edge, with the
erasure unit and the syndromes below that band and the Chien unit in the
middle. Each group buffer of the broadcast sits among its seven elements,
so the split costs the tree's root net its length across the die but
not the loop its margin.

.. image:: ../doc/placement_1ghz.png
   :width: 600

The lane holds 138 SLVT cells (the 112 group buffers, 16 root inverters
and 10 more), 173 LVT and 18,149 RVT. The 34 gate enables under 100 ps
have +22.6 ps at worst. No router violation was left, and global routing
ended with 4 tracks over on 4 gcell edges.

3 Released Levels Unchanged
===========================

The level variable changed files that every stage of the 900 MHz flow
reads (the loader, the synthesis script, the clock-tree script). After
each change make rebuilt the 900 MHz database and the ECO 1 layout from
synthesis, and the 353 stage databases, DEFs, SPEFs, netlists, chain maps,
GDS and views under ``build/flow`` and ``build/eco1`` were compared with
the release 1.2 build by SHA-256. All 353 were equal after the constraint
and effort change (4 min 15 s) and again after the level files and the
clock-tree choices (4 min 30 s).

4 Sign-off
==========

Run 32, on run 31's layout, failed power and crossings and could not run
IR and the power goals. The shift mode stood in the shared include and
the grade's func mode in its own file, so shift came first and sign-off
took it as the main mode::

    fail period/core_clk: the workload +test=workload +seed=10 runs core_clk
    at 1 ns, and the mode shift signs it off at 5 ns

With shift as the main mode the lockup latches into u_ahb were judged as
shift crossings too. Each level now lists func first (commit 66f2f4c).
The grade's design file also names its own constraints now. Its netlist
and all 49 stage databases, DEFs, SPEFs and views were rebuilt
byte-identical, so run 33 signed off run 31's layout.

Run 33 ended ``SIGNOFF PASS gunsan_fec_1ghz: 31 passed; not applicable:
antenna, levels, record`` in 15 minutes and wrote the grade's rows of
``runs/signoff.csv``. The frozen check found 0 changes of ports, pins,
pin order and outline against release 1.2's final layout, the rebuilt
check compared the three committed views, and the faults of the own
checks (cut chain, two unreset registers, SLVT over the limit, a moved
pin) were caught, 5 of 5. The following table gives its figures beside
release 1.2's (run 24).

===================================  ==============  ==============
Figure (sign-off)                    Release 1.2     1 GHz grade
===================================  ==============  ==============
core_clk period (ps)                 1,111           1,000
Setup, func, SS / TT / FF (ps)       +26.7 / +341.9  +23.7 / +288.6
                                     / +430.7        / +322.5
Hold, func, SS / TT / FF (ps)        +20.7 / +18.6   +34.3 / +21.9
                                     / +9.3          / +12.4
Shift setup, SS (ps)                 +2,120.8        +2,059.6
Standard-cell power, TT (mW)         17.27           19.12
Clock / sequential / combinational   3.45 / 5.88 /   3.97 / 6.49 /
(mW)                                 7.94            8.67
Block power, TT (mW)                 43.33           48.20
Static IR drop, VDD / VSS (%)        0.94 / 0.99     1.04 / 1.11
Placed cells                         77,104          75,946
Synthesized cells                    69,941          68,318
Throughput (Mb/s)                    11,521          12,800
Latency (cycles)                     256             256
===================================  ==============  ==============

The standard cells stay 1.78 mW under the grade's 20.9 mW bound, and the
worst IR drop (7.77 mV on VSS at u_rel_ram) stays within the block's
1.5% share. The sign-off RTL check leaves 532 of 31,516 compare points
(u_chien.s1_root and others) to random runs, against 393 in release 1.2.
The same three mutants survive as in release 1.2.

The project's own checks pass on the grade's layout (``make
grade-own-checks``): all 12 chains shift their length (861 flops on ten,
860 on two), the four-state reset check passes on the RTL and the
netlist, the Vt mix is SLVT 0.33% and RVT 99.19%, the target check passes
on the placed and the final layout, and the pin table equals both. The
gate checks (``make grade-gate-checks``) give the 235 enables +22.6 ps of
setup at SS and +65.1 ps of hold at FF.

Run 34 built and signed off all three levels from a clean clone of
14919f3 with ``make signoff SIGNOFF_FLAGS=--release`` in 60.5 minutes:
release 1.1 ``SIGNOFF PASS`` (31 passed), ECO 1 (32) and the grade (32),
each at the release bars with nothing open or unrun, the lock and the
record compared, and the own checks passing on each layout. Its 900 MHz
and ECO 1 builds equalled release 1.2's file for file (170 stage files),
and its grade build equalled run 31's (49 files). CI in another clean
clone of the same commit, with an empty home folder, passed in 9.7
minutes with the three levels side by side, on the same machine as run
34.

5 Not Done
==========

- The comparison run 29 is not rebuilt by make, since its choices are not
  a level. Its figures come from the scratch copy described above.
- The project's own power analysis (power.mk) was not run on the grade.
  Its power figures are sign-off's.

.. ----------------------------------------------------------------------
.. 2026-12-25-worst-paths.rst   Worst paths and placement of the final layout
.. ----------------------------------------------------------------------

=============================================
2026-12-25: Worst Paths and Placement Picture
=============================================

1 Runs
======

The final layout of commit 24a0e44 (flow stage final, ``build/flow/final``)
was read as it stands, with its extracted SPEF, and no stage was run again.
``make path-report`` timed it in two sessions of four threads, one at SS and
one at FF, each with the func and shift modes as scenes, and wrote
``build/paths/path_report.rpt``. ``make placement-picture`` drew
``doc/placement.png`` from the final DEF. Every figure below comes from these
two runs unless another report is named. Sign-off was not run.

The following table compares the report's figures with the flow's own
summary of the same layout (``build/flow/final/final.rpt``). They agree.

=========================  ============  ==============
Figure (ps)                Flow, final   Path report
=========================  ============  ==============
Setup, func, SS            +69.6         +69.6
Setup, shift, SS           +2,122.7      +2,122.7
Hold, func, FF             +9.2          +9.2
Hold, shift, FF            +9.2          +9.2
=========================  ============  ==============

2 Setup at SS
=============

The five worst setup endpoints in func mode are write-data pins of the
counter SRAMs, fed from the counters' registers::

     69.6  u_stats    u_cnt_ram_1 u_stats.word_1[33]$_DFFE_PP_/QN -> u_cnt_ram_1.u_macro/wd_in[44]
     70.3  u_stats    u_cnt_ram_1 u_stats.word_1[33]$_DFFE_PP_/QN -> u_cnt_ram_1.u_macro/wd_in[48]
     79.2  u_stats    u_cnt_ram_0 u_stats.op_corrected[0]$_DFFE_PP_/QN -> u_cnt_ram_0.u_macro/wd_in[43]

The flow's path report (``final_setup_func_slow.rpt``) shows why. The
path is the saturating increment of the total count (``word_1[63:32]`` in
the counters), which synthesis built as a chain of 21 cells, all of them
already SLVT, and named under the SRAM wrapper. Behind the last mux of the
write data stand three hold buffers, which cost 103 ps::

     65.5 1015.5 ^ u_cnt_ram_1._348_/Y (AO21x2_ASAP7_75t_SL)
     67.7 1125.0 v u_cnt_ram_1._411_/Y (AO221x1_ASAP7_75t_R)
     35.4 1160.4 v hold5706/Y (BUFx2_ASAP7_75t_R)
     28.5 1188.8 v hold5707/Y (BUFx2_ASAP7_75t_R)
     39.3 1228.2 v hold5708/Y (BUFx4_ASAP7_75t_R)
                            69.6   slack (MET)

A separate hold query at FF in func mode on the same database, which is not
part of the report, shows what the buffers are for. The SRAM's clock pin
sees the clock at 189.4 ps, against 145.6 ps at the counter register, and
the SRAM asks for 50 ps of hold at ``wd_in``. The short path from
``u_stats.word_1[44]`` through the last mux meets hold by 34.7 ps with the
buffers (41.3 ps of them at FF), so it needs them. The long path through
the increment meets hold by 118.4 ps with them, so it does not.

The following table counts the endpoints that have less than a tenth of the
core_clk period (111.1 ps) of setup slack, by the unit of the endpoint.

============  =========  ================
Unit          Endpoints  Worst slack (ps)
============  =========  ================
u_cnt_ram_0   31         +79.2
u_cnt_ram_1   7          +69.6
u_forney      1          +107.8
============  =========  ================

The worst shift-mode setup path runs from the lockup latch scan_lockup_3 to
an SI pin in the AHB slave, with +2,122.7 ps.

3 Lane Iteration Loop
=====================

The worst path of the loop does not start at δ_0 but at γ, which feeds
eight partial products in each of the 49 elements. Its bit 7 reaches
element 17 through inverters that synthesis shares between elements 32, 44
and 17. The report sorts each cell of the path into a stage by its
instance name. The multiplier's cells are ``u_gamma_mul`` and
``u_theta_mul`` of the capturing element, the add is the element's own
cells fed straight from a multiplier, and the select is the rest of the
element's cells. Buffers and the lane's own cells before the multiplier
count as the broadcast. Each stage's delay includes the wires that its
cells drive. The following table gives the worst loop path and the worst
one launched from δ_0.

==========  ====================  =====================
Stage       γ[7] to element 17    δ_0[7] to element 30
            (ps)                  (ps)
==========  ====================  =====================
Launch      173.1                 100.9
Broadcast   242.0                 279.4
Multiply    294.8                 335.4
Add         75.5                  78.4
Select      96.8                  73.4
Data path   882.2                 867.6
Slack       +156.5                +168.7
==========  ====================  =====================

The specification, section 3.4, estimates the loop at about 745 ps at SS.
The routed loop takes 882 ps, and the launch and broadcast alone take
415 ps (47%) of it, against 295 ps for the multiply. The lane is placed
over the whole southeast leg of about 91 × 68 µm (mean cell position
x = 181.1, y = 32.9 µm), which γ and δ_0 must cover.

4 Trial State Across the Inner Corner
=====================================

The inner corner of the L is at (136.2, 68.0) µm. The following table gives
the worst path in each direction between the erasure unit, the lane and the
Chien unit, leaving out scan hops. The wire is the routed length of every
net on the path with all its branches, and the span is the Manhattan
distance between the two ends.

====================  ======  ========  ========  =============  =============
Direction             Slack   Wire      Span      Start x, y     End x, y
                      (ps)    (µm)      (µm)      (µm)           (µm)
====================  ======  ========  ========  =============  =============
u_erasure to u_kes    +123.0  177.9     110.4     121.7, 30.9    203.4, 59.5
u_kes to u_chien      +206.9  130.1     65.6      178.0, 23.9    115.9, 27.4
u_erasure to u_chien  +701.5  51.6      21.1      112.3, 49.3    111.2, 69.3
u_kes to u_erasure    +332.9  348.6     113.5     122.6, 26.3    106.5, 123.8
u_chien to u_kes      +769.2  6.8       3.0       102.4, 46.0    100.4, 47.1
u_chien to u_erasure  +279.0  131.0     37.6      102.4, 46.0    121.9, 27.9
====================  ======  ========  ========  =============  =============

The worst of them is not a trial word. It starts at the erasure unit's work
counter (``u_erasure.work_count[2]``), passes a buffer tree and the lane's
own cells, and ends in the select logic of element 8, so it is control that
reaches the elements' load and hold selects. The trial words themselves
(Γ and T into the Chien unit's FIFO) keep over 700 ps.

The placement differs from the plan in the specification, section 16.2.
The lane, not the Chien unit, fills the southeast leg. The erasure unit lies
south and west of the inner corner (mean 118.5, 40.2 µm), and the Chien unit
fills the middle and west of the die (mean 88.7, 64.6 µm), with part of
the FIFO that receives Λ placed in the southeast leg beside the lane.

5 Hold at FF
============

The worst hold paths are the same in both modes, because the SI pins are
timed in func mode too. All five end on SI pins of scan hops::

    9.2  u_chien    u_erasure  u_chien.fifo_t[0][149]$_DFFE_PP_/QN -> u_erasure.snapshot_t[156]$_DFFE_PP_/SI
   11.1  u_chien    u_chien    u_chien.fifo_t[0][69]$_DFFE_PP_/QN -> u_chien.fifo_t[1][136]$_DFFE_PP_/SI
   11.5  u_output   u_forney   u_output.meta_onu[3][1]$_DFF_P_/QN -> u_forney.s2_inverse_low[6]$_DFFE_PP_/SI

6 Placement Picture
===================

``doc/placement.png`` shows each unit's cells in its own color, the four
SRAMs with their wrapper cells, the hold buffers in dark grey and the top
level's, repair and clock cells in light grey, without routing. The units
can be told apart in it. The data and reliability SRAMs stand on the west
edge and the counter SRAMs in the southwest corner, as planned. Many of the
hold buffers stand at the SRAMs' pin edges.

7 A 10% Faster Clock
====================

A 10% higher core_clk (1,010 ps) takes 101 ps from every core_clk path, so
the 39 endpoints in the table of section 2 would keep less than 10 ps or
miss. The worst counter SRAM endpoint would miss by 31 ps and the Forney
endpoint would keep about 7 ps. The loop would keep about 55 ps and the load
control from the erasure unit about 22 ps.

The counter SRAM paths would be tried first, because they fail first and
the change is confined to hold repair in layout. The hold buffers would be
moved from behind the last mux of the write data onto its short inputs, so
that the short paths keep their hold margin and the increment loses up to
103 ps of buffer delay. Each of the 38 endpoints must be checked for the
same pattern, which was seen on ``wd_in[44]`` only. If that is not enough,
synthesis would be asked for a faster increment of the counters. Sizing
and Vt swaps have little left on that chain, which is SLVT already.

The lane's loop comes next. Copies of the γ and δ_0 registers, each placed
among the group of elements that it drives, would cut the launch and
broadcast, which are now half of the loop. SLVT cells on the loop would
follow, as the Vt plan of the specification, section 18.2, allows.

8 Not Checked
=============

Nothing proposed in section 7 was tried, and the layout was not timed at
1,010 ps. The figures there are the slacks of this report less 101 ps. The
hold query of section 2 and a look at the full path of the erasure unit's
control in section 4 were made once by hand and are not repeated by the
make targets. The stage split of the loop rests on instance names and on
which cells the multipliers drive, so a cell that synthesis merged across
the add and the select is counted as add. The wire of a path counts whole
nets, which overstates the wire of a net with many branches. The report
times the single SPEF of the final stage at both corners, as the flow does.
Only func and shift mode were timed, and the SRAMs' read paths were not
reported.

The path report was seen to fail with a corner name it does not know and
on a copy of the final DEF and SPEF with ``u_chien`` renamed, where it
stopped at the crossing section with "no register matches ^u_chien\.". The
picture script was seen to fail on a DEF without the SRAMs and on a DEF cut
off before its components. The report is rerun with ``make path-report``
after the final layout changes.

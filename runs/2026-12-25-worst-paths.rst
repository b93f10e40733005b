.. ----------------------------------------------------------------------
.. 2026-12-25-worst-paths.rst   Worst paths and placement of the final layout
.. ----------------------------------------------------------------------

=============================================
2026-12-25: Worst Paths and Placement Picture
=============================================

1 Runs
======

The final layout of commit 1107ef5 (flow stage final, ``build/flow/final``)
was read as it stands, with its extracted SPEF, and no stage was run again.
It differs from the 24a0e44 layout of the first version of this record in
the fixed outline, the scan chains reordered by clock leaf, the Vt recovery
and the slew repair on the scan_en and test_mode trees.
``make path-report`` timed it in two sessions of four threads, one at SS
and one at FF, each with the func and shift modes as scenes, and wrote
``build/paths/path_report.rpt``. ``make placement-picture`` drew
``doc/placement.png`` from the final DEF. The setup endpoints were also
counted by slack on the final and on the detailed-route database, before
Vt recovery, with a scratch script under ``build/records/paths/``. The
sign-off figures come from the full sign-off run of ``build/signoff_full``
on the same layout. Every figure below is from the 1107ef5 layout unless
the 24a0e44 layout is named.

The following table compares the report's figures with the flow's own
summary (``build/flow/final/final.rpt``) and with sign-off.

=========================  ============  ==============  ==========
Figure (ps)                Flow, final   Path report     Sign-off
=========================  ============  ==============  ==========
Setup, func, SS            +22.4         +22.4           +31.5
Setup, shift, SS           +2,093.0      +2,093.0        +2,088.3
Hold, func, FF             +9.4          +9.4            +7.6
Hold, shift, FF            +9.4          +9.4            +7.6
=========================  ============  ==============  ==========

2 Setup at SS
=============

The five worst setup endpoints in func mode lie within 0.8 ps of each
other::

     22.4  u_forney        u_forney     u_forney.slot_pointer[1][4]$_DFFE_PP_/QN -> u_forney.slot_pointer[1][3]$_DFFE_PP_/D
     22.6  u_core_rst_sync u_sched      u_core_rst_sync.stage2$_DFF_P_/QN -> u_sched.queue_due[0][7]$_DFFE_PP_/D
     22.8  u_sched         u_forney     u_sched.out_slot[1]$_DFF_P_/QN -> u_forney.slot_pointer[2][4]$_DFFE_PP_/D
     23.0  u_core_rst_sync u_ranker     u_core_rst_sync.stage2$_DFF_P_/QN -> u_ranker.list_index[11][7]$_DFFE_PP_/D
     23.2  u_stats         u_cnt_ram_0  u_stats.op_corrected[4]$_DFFE_PP_/QN -> u_cnt_ram_0.u_macro/wd_in[34]

They are where Vt recovery stopped at its 22 ps setup margin, not the
paths with the longest logic. Before the recovery the same layout had
+78.4 ps, and the following table gives the worst slack of each unit
that had less than 150 ps before the recovery.

============  ==================  =============
Unit          Before recovery     Final
              (ps)                (ps)
============  ==================  =============
u_cnt_ram_1   +78.4               +24.2
u_chien       +88.9               +62.8
u_cnt_ram_0   +95.1               +23.2
u_erasure     +104.7              +40.3
u_forney      +125.4              +22.4
u_stats       +134.6              +134.6
u_kes         +139.0              +38.1
u_sched       +140.2              +22.6
============  ==================  =============

The counter SRAM write data were the worst paths before the recovery,
and sign-off puts ``u_cnt_ram_0.u_macro/wd_in[34]`` first at +31.5 ps. The path is the saturating increment of the counters, built by
synthesis as a chain of cells under the SRAM wrapper, most of them SLVT.
Behind the last mux of the write data stand three hold buffers, which
cost 113.4 ps in the flow's report (``final_setup_func_slow.rpt``)::

     41.6 1110.6 v u_cnt_ram_0._473_/Y (OA21x2_ASAP7_75t_SL)
     59.6 1170.1 v u_cnt_ram_0._477_/Y (AO221x1_ASAP7_75t_R)
     44.2 1214.4 v hold5618/Y (BUFx4_ASAP7_75t_R)
     30.0 1244.4 v hold5619/Y (BUFx2_ASAP7_75t_R)
     39.2 1283.6 v hold7166/Y (BUFx4_ASAP7_75t_R)
     47.4 1330.9 ^ u_cnt_ram_0._478_/Y (INVx1_ASAP7_75t_R)
                            23.2   slack (MET)

A hold query at FF in func mode on the final layout, made with a scratch
script (``build/records/hold_query/``), shows what the buffers are for.
The SRAM's clock pin sees the clock at 185.4 ps, against 158.6 ps at the
counter register, and the SRAM asks for 50 ps of hold at ``wd_in``. The
short path from ``u_stats.word_0[34]`` straight into the last mux meets
hold by 47.3 ps with the buffers, which add 42.8 ps at FF, so it needs
most of them to keep the 12 ps margin of hold repair. The long path
through the increment (from ``u_stats.word_0[62]``) meets hold by 84.6 ps
with them, so it does not. The 24a0e44 layout showed the same pattern at
``u_cnt_ram_1.u_macro/wd_in[44]``.

The following table counts the endpoints that have less than a tenth of
the core_clk period (111.1 ps) of setup slack, by the unit of the endpoint.

=================  =========  ================
Unit               Endpoints  Worst slack (ps)
=================  =========  ================
u_kes              447        +38.1
u_sched            231        +22.6
u_chien            147        +62.8
u_ranker           64         +23.0
u_cnt_ram_1        56         +24.2
u_cnt_ram_0        49         +23.2
u_syndrome         39         +25.6
u_forney           37         +22.4
u_erasure          24         +40.3
u_input            4          +29.6
u_erasure_gate     1          +80.5
u_lane_gate        1          +88.3
Total              1,100      +22.4
=================  =========  ================

The 447 lane endpoints are not on the loop. A scratch query
(``build/records/kes_query/``) found that they are reached from the input
stage's age counter (``u_input.age_q``, 371 endpoints) and from the
scheduler's due times (``u_sched.queue_due``, 76) through top-level
logic that the recovery swapped. The worst is ``u_kes.spacing[6]`` at
+38.1 ps.

The following table gives the count of func setup endpoints below each
slack before and after the recovery.

============  ===============  =======
Slack under   Before recovery  Final
(ps)
============  ===============  =======
25            0                14
30            0                33
40            0                73
60            0                158
111.1         25               1,100
150           135              1,916
============  ===============  =======

The worst shift-mode setup path runs from the lockup latch scan_lockup_3
to an SI pin in the AHB slave (``u_ahb.request_address[7]``), with
+2,093.0 ps.

3 Lane Iteration Loop
=====================

The loop kept its slack through the recovery (+150.2 ps before,
+150.1 ps after). Its worst path starts at γ, which feeds eight partial
products in each of the 49 elements, and ends in element 0. The report
sorts each cell of the path into a stage by its instance name. The
multiplier's cells are ``u_gamma_mul`` and ``u_theta_mul`` of the
capturing element, the add is the element's own cells fed straight from
a multiplier, and the select is the rest of the element's cells. Buffers
and the lane's own cells before the multiplier count as the broadcast.
Each stage's delay includes the wires that its cells drive. The following
table gives the worst loop path and the worst one launched from δ_0, on
the final layout and on the 24a0e44 layout.

==========  ===========  ============  ===========  ============
Stage       γ[7] to      δ_0[7] to     γ[7] to      δ_0[7] to
            element 0    element 0     element 17   element 30
            (ps)         (ps)          24a0e44      24a0e44
==========  ===========  ============  ===========  ============
Launch      94.3         103.7         173.1        100.9
Broadcast   311.7        275.0         242.0        279.4
Multiply    338.0        368.4         294.8        335.4
Add         42.1         41.6          75.5         78.4
Select      104.1        103.7         96.8         73.4
Data path   890.2        892.4         882.2        867.6
Slack       +150.1       +150.9        +156.5       +168.7
==========  ===========  ============  ===========  ============

The specification, section 3.4, estimates the loop at about 745 ps at SS.
The routed loop takes 890 ps, and the launch and broadcast alone take
406 ps (46%) of it, against 338 ps for the multiply. The broadcast of
γ[7] passes three buffers and an inverter of element 33's multiplier,
which synthesis shares between elements. The multiplier and the select
are RVT, and only a few broadcast buffers are LVT or SLVT. The lane is placed over the whole
southeast leg (mean cell position x = 180.9, y = 33.0 µm, from the final
DEF), which γ and δ_0 must cover.

4 Paths Across the Inner Corner
===============================

The inner corner of the L is at (136.2, 68.0) µm. The following table gives
the worst path in each direction between the erasure unit, the lane and the
Chien unit, leaving out scan hops. The wire is the routed length of every
net on the path with all its branches, and the span is the Manhattan
distance between the two ends.

====================  ======  ========  ========  =============  =============
Direction             Slack   Wire      Span      Start x, y     End x, y
                      (ps)    (µm)      (µm)      (µm)           (µm)
====================  ======  ========  ========  =============  =============
u_erasure to u_kes    +127.9  163.3     66.2      138.2, 50.6    198.6, 56.3
u_kes to u_chien      +163.4  267.2     31.9      148.4, 23.6    116.7, 23.9
u_erasure to u_chien  +700.1  51.8      47.7      123.1, 43.9    128.5, 86.3
u_kes to u_erasure    +197.8  354.9     102.7     114.8, 32.5    104.7, 125.1
u_chien to u_kes      +737.6  28.0      2.5       115.2, 34.7    114.8, 32.5
u_chien to u_erasure  +259.9  209.4     81.9      115.2, 34.7    130.4, 101.4
====================  ======  ========  ========  =============  =============

The worst of them runs from the erasure unit's work word
(``u_erasure.work_t[71]``) into δ of element 8
(``u_kes.g_pe[8].u_pe.delta[7]``). The control path from the work counter
(``u_erasure.work_count[2]``) into the same element, the worst on the
24a0e44 layout at +123.0 ps, follows at +142.2 ps. The trial words into
the Chien unit's FIFO (Γ and T) keep over 700 ps. The lane's hand-over
register ``u_kes.tr_valid`` and the Chien unit's ``fifo_count`` stand
beside each other near (115, 33) µm, west of the lane's main body, and
drive the erasure unit's fetch and snapshot registers as far north as
y = 125 µm.

5 Hold at FF
============

The worst hold paths are the same in both modes, because the SI pins are
timed in func mode too. All five end on SI pins::

    9.4  u_sched    u_chien    u_sched.fy_expect_gen$_DFF_P_/QN -> u_chien.result_info[12]$_DFFE_PP_/SI
   10.5  port       u_kes      scan_in[10] -> u_kes.g_pe[29].u_pe.theta[6]$_DFFE_PP_/SI
   12.8  u_chien    u_chien    u_chien.best_odd[13][6]$_DFFE_PP_/QN -> u_chien.best_odd[6][7]$_DFFE_PP_/SI

The first is a shift step of chain 1 (positions 753 and 754), a bare
wire between two flops whose clocks arrive 20.7 ps apart. The second is
the scan_in port into the first flop of chain 10. Sign-off orders the two the other way, with +7.6 ps on ``scan_in[10]``
and +9.1 ps on the shift step.

6 Placement Picture
===================

``doc/placement.png`` shows each unit's cells in its own color, the four
SRAMs with their wrapper cells, the hold buffers in dark grey and the top
level's, repair and clock cells in light grey, without routing. The units
can be told apart in it. The data and reliability SRAMs stand on the west
edge and the counter SRAMs in the southwest corner, as planned. The
placement differs from the plan in the specification, section 16.2. The
lane, not the Chien unit, fills the southeast leg, with an island of
1,211 Chien cells inside it, among them the registers of the FIFO that
receives Λ (``u_chien.fifo_lambda``). The erasure unit lies south and
west of the inner corner (mean 118.5, 40.4 µm), and the Chien unit fills
the middle and west of the die (mean 88.5, 64.6 µm).

7 A 10% Faster Clock
====================

A 10% higher core_clk (1,010 ps) takes 101 ps from every core_clk path, so
the 1,100 endpoints of the table in section 2 would keep less than 10 ps
or miss, and the worst would miss by about 79 ps. Before the recovery only
25 endpoints were that close.

The recovery would be run again at the new period first. All but 25 of
the 1,100 endpoints were brought under 111.1 ps by its swaps, and those
swaps are exactly what a faster clock would give back. Run from the
detailed-route database with the new period, the stage keeps a cell fast
wherever the new period needs it.

The counter SRAM write data come next. Before the recovery they were the
worst paths (+78.4 ps on ``u_cnt_ram_1``), so at 1,010 ps they would miss
by about 23 ps even with every fast cell back. The change is confined to
hold repair in layout. The hold buffers would be moved from behind the
last mux of the write data onto its short inputs, so that the short paths
keep their hold margin and the increment loses up to 113 ps of buffer
delay. Each of the 105 counter SRAM endpoints in section 2 must be checked
for the same pattern, which was looked at on ``wd_in[34]`` only. If that
is not enough, synthesis would be asked for a faster increment of the
counters. Sizing and Vt swaps have little left on that chain, which is
mostly SLVT already.

The lane's loop follows. It would keep about 49 ps. Copies of the γ and
δ_0 registers, each placed among the group of elements that it drives,
would cut the launch and broadcast, which are now nearly half of the
loop. SLVT cells on the loop's multipliers would follow, as the Vt plan
of the specification, section 18.2, allows.

8 Not Checked
=============

Nothing proposed in section 7 was tried, and the layout was not timed at
1,010 ps. The figures there are the slacks of this report less 101 ps.
The counts by slack in section 2 come from the scratch script, which
agrees with the path report on the 1,100 endpoints under 111.1 ps and on
the worst slack of each unit. The hold query of section 2 was made for
``wd_in[34]`` only, and the query of the lane's endpoints once, and
neither is repeated by the make targets. The stage split of the loop
rests on instance names and on which cells the multipliers drive, so a
cell that synthesis merged across the add and the select is counted as
add. The wire of a path
counts whole nets, which overstates the wire of a net with many branches.
The report times the single SPEF of the final stage at both corners, as
the flow does. Only func and shift mode were timed, and the SRAMs' read
paths were not reported.

The path report was seen to fail on the 24a0e44 layout with a corner name
it does not know and on a copy of the final DEF and SPEF with ``u_chien``
renamed, where it stopped at the crossing section with "no register
matches ^u_chien\.". The picture script was seen to fail on a DEF without
the SRAMs and on a DEF cut off before its components. These failures
were not repeated on the 1107ef5 layout.

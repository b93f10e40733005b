.. ----------------------------------------------------------------------
.. 2026-12-25-liberty-views.rst   Hand-off views and Liberty against flat timing
.. ----------------------------------------------------------------------

==================================================
2026-12-25: Hand-off Views and Liberty Models
==================================================

1 Run
=====

The hand-off views were built by ``make views`` (``views.mk``) on the
layout of commit 24a0e44, with the header and Vt mix changes to the final
stage and the timing model script that came with ``views.mk`` and were
not yet committed. The final stage was run again in a build folder of its
own from the fill database of the main flow, with ``THREADS=4``. Its
summary equals that of the main flow (setup +69.6 ps func SS, hold
+9.2 ps func FF), its GDS and netlists are identical to the main flow's,
and both Liberty models and the LEF differ from those of the main flow
only in the header. The main flow's ``build/flow`` was not rebuilt,
because the changed final script makes its final stage run again.

The following table gives the views that the target builds in
``build/flow/final/views/``.

==================================  ===========================================
File                                Contents
==================================  ===========================================
``gunsan_fec.gds``                  layout, linked from the final stage
``gunsan_fec.lef``                  abstract, committed in ``views/``
``gunsan_fec_ss.lib``,              timing models, committed in ``views/``
``gunsan_fec_ff.lib``
``gunsan_fec.v``                    scan-inserted netlist without fill and taps
``gunsan_fec_power.v``              the same with supply pins and every cell
``gunsan_fec_slow.spef``,           extracted parasitics (one rule set, so the
``gunsan_fec_fast.spef``            two files are equal)
``gunsan_fec_func.sdc``,            constraints of each mode as the final stage
``gunsan_fec_shift.sdc``            read them
``gunsan_fec_vt_mix.rpt``           standard cells by threshold voltage
``gunsan_fec_scan_chains.rpt``      scan chain table
``gunsan_fec_scan_order.txt``       every chain element in shift order
==================================  ===========================================

The Vt mix file counts 1,098 SLVT (1.3%), 1,555 LVT (1.8%) and 83,137
RVT (96.9%) of 85,790 standard cells, as the final stage summary does.

2 Boundary Arcs
===============

Each model was compared with flat timing of the final database at the
same corner. The flat session loaded that corner's Liberty only, read the
functional constraints without their ``set_driving_cell`` line (the text
from which the model is written) and the final SPEF, and reported the
worst path from or to each port with ``report_checks``. With no driving
cell, every port switches in 0 ps, so the model's constraint tables are
read at their first entry. Output delays are read at the constraints'
load (3 fF on ``dfr_``, 10 fF on ``ahb_``).

From the flat path, the setup arc is the data delay from the port plus
the library setup time less the capture clock latency, and the hold arc
is the capture latency plus the library hold time less the early data
delay. For ``pcs_valid`` at SS::

                     400.00  694.12 ^ input external delay
                             809.19   data arrival time
              28.64    1.49 1357.44 ^ u_input.in_valid$_DFF_P_/CLK (SDFHx4_ASAP7_75t_R)
                     -31.06 1293.38   library setup time

gives 115.07 + 31.06 − 246.44 = −100.3 ps, and the model's
``setup_rising`` table for the pin starts at −100.3 ps.

The following table gives the input arcs in ps. The edge is that of the
worst flat path.

==================  ==========  ===========  ===========  ===========  ===========
Arc                 Check       SS flat      SS model     FF flat      FF model
==================  ==========  ===========  ===========  ===========  ===========
``pcs_valid``       setup       −100.3 (r)   −100.3       −60.0 (r)    −60.0
``pcs_valid``       hold        188.6 (f)    188.6        103.1 (f)    103.1
``pcs_data[0]``     setup       −66.4 (f)    −66.4        −46.6 (r)    −46.6
``pcs_data[0]``     hold        152.9 (f)    152.9        96.9 (f)     96.9
``ahb_haddr[2]``    setup       316.4 (f)    316.4        145.4 (f)    145.4
``ahb_haddr[2]``    hold        24.8 (f)     24.8         21.3 (f)     21.3
==================  ==========  ===========  ===========  ===========  ===========

Every input arc agrees with flat timing to 0.1 ps. The check arcs carry
the constraints' 5% derates, since the flat figures above include them.

The following table gives the output delays in ps, from the clock port's
edge to the output port, late (rise) and early (fall).

==================  ==========  ===========  ===========  ===========  ===========
Arc                 Delay       SS flat      SS model     FF flat      FF model
==================  ==========  ===========  ===========  ===========  ===========
``dfr_valid``       late        456.1        434.0        240.3        228.8
``dfr_valid``       early       387.2        406.9        206.6        217.1
``dfr_data[0]``     late        484.5        460.4        252.7        240.4
``dfr_data[0]``     early       413.4        434.2        217.6        228.5
``ahb_hrdata[0]``   late        301.7        286.7        147.6        140.3
``ahb_hrdata[0]``   early       251.9        264.5        127.2        133.6
==================  ==========  ===========  ===========  ===========  ===========

The delay arcs carry no derate. The late model figures times 1.05 and
the early ones times 0.95 come within 1.1 ps of flat timing (456.1
against 455.7 ps for ``dfr_valid`` at SS). A chip that applies the same
5% cell derate to the block's cell therefore times its outputs as flat
timing does, and a chip with another derate does not.

The clock pins carry the block's tree as clock tree path arcs, and the
internal paths only as a minimum period. The following table gives them
at a clock slew of 0 ps.

==============  ======  ====================  ====================  ===============
Clock           Corner  Latency min (ps)      Latency max (ps)      Min. period (ps)
==============  ======  ====================  ====================  ===============
``core_clk``    SS      243.0                 310.8                 1,041.4
``core_clk``    FF      132.2                 169.5                 596.1
``fab_clk``     SS      87.7                  98.9                  753.7
``fab_clk``     FF      48.8                  55.7                  395.9
==============  ======  ====================  ====================  ===============

At SS the core_clk minimum period is the 1,111 ps period less the flow's
worst func setup slack of 69.6 ps. The FF and fab_clk figures were not
traced to a path.

3 What the Model Leaves Out
===========================

The models must not be taken for the block's sign-off. They leave out
the following:

- Register-to-register paths, SRAM paths and the clock crossing inside
  the block, which stand only as the minimum period. Timing inside rests
  on the block's own sign-off (+80.7 ps setup, +10.5 ps hold in run 3 of
  the runs table, on the same layout).
- The port budgets of the block's constraints (400 ps on ``pcs_`` and
  1,250 ps on ``ahb_`` inputs, 555 ps on ``dfr_`` and 1,100 ps on
  ``ahb_`` outputs), which count from the mean register arrival. The
  model's arcs count from the clock port and hold the block's tree
  latency, so ``pcs_valid`` needs 188.6 ps of hold at SS. The
  flat output paths also carry 2.4 to 11.0 ps of reconvergence credit
  towards the budget's reference pin, which the model has no place for.
- The shift mode. The models are written from the functional
  constraints, so ``scan_en`` and ``test_mode`` have no arcs and the scan
  ports have their functional arcs only. Shift timing at the chip must be
  run on the netlist and SPEF with the shift constraints.
- Exceptions with ``-to`` or ``-through``, which the writer dropped with
  a warning (``write_timing_model leaves out path exceptions with
  -through or -to``). In the functional constraints these are the clock
  crossing bounds, which lie inside the block. The reset inputs keep
  setup arcs to both clocks and no hold arc.
- The drivers of the inputs. The chip's own drivers set the slews, which
  the tables cover up to about 314 ps.
- Crosstalk, which neither the flow nor the model analyses, and the
  SRAMs' corners, which both take from the typical view with the wider
  derate.

4 Committed Views and the Rebuilt Check
=======================================

``make views-update`` copied the LEF and both models into ``views/``.
The check was run with ``signoff run build/views/gunsan_fec.toml --only
rebuilt``, on a copy of the sign-off configuration of 24a0e44 with three
``[[rebuilt]]`` entries whose built files were those of this run. The
following table gives the results.

=====================================================  ==========================
Committed copy                                         Result
=====================================================  ==========================
``pcs_data[0]`` setup entry −74.45 made −78.17 (5%)    FAIL, 2 of 3 items
in ``views/gunsan_fec_ss.lib``
The same, and one LEF pin rectangle 0.48 made 0.50     FAIL, 1 of 3 items
Copies taken again by ``make views-update``            PASS, 3 of 3 items
=====================================================  ==========================

The Liberty failure read::

    fail views/gunsan_fec_ss.lib: 1 entries differ from build/views/flow/final/views/gunsan_fec_ss.lib:
         gunsan_fec/bus/pcs_data[0]/timing/rise_constraint/values (-78.17 against -74.45)

5 Scan Chain Table
==================

The table traces each chain in the final database from ``scan_in``
through SI and QN of every flop, D and Q of every lockup latch and any
repeaters between them, to ``scan_out``, and compares the order with the
chain map of scan stitching. All 12 chains were traced and agreed with
the map, and every one of the 10,319 scan flops is on a chain. The
following table gives the chains.

=========  ======  ==================  =====================  ===================
Chain      Flops   Clocks              Lockup latch           scan_out inverted
=========  ======  ==================  =====================  ===================
0 to 2     860     core_clk            none                   no
3, 4       860     core_clk, fab_clk   ``scan_lockup_3``,     no
                                       ``scan_lockup_4``
5          860     fab_clk, core_clk   ``scan_lockup_5``      no
6 to 10    860     core_clk            none                   no
11         859     core_clk            none                   yes
=========  ======  ==================  =====================  ===================

The table was seen to fail twice. On a copy of the final database with
the SI pin of chain 7's element 430 disconnected, it stopped with
``scan_table: chain 7 stops after u_sched.queue_rank\[1\]\[52\]$_DFFE_PP_
(430 elements)`` and wrote no table. ``make views-scan-fault``, which
swaps two flops of chain 2 in a copy of the map, passed because the
table failed on chain 2 at position 100.

6 Not Checked
=============

The models were not timed in a chip context, so the chip-level slack
that they give was not compared with flat chip timing. Only the
``rebuilt`` check of the sign-off command was run. The GDS, netlists,
SPEF and SDC were compared with the main flow's files byte for byte, and
were not checked otherwise.

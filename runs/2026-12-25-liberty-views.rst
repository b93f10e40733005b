.. ----------------------------------------------------------------------
.. 2026-12-25-liberty-views.rst   Hand-off views and Liberty against flat timing
.. ----------------------------------------------------------------------

==================================================
2026-12-25: Hand-off Views and Liberty Models
==================================================

1 Run
=====

The hand-off views were built by ``make views`` (``views.mk``) on the final
layout of commit 1107ef5 (``build/flow/final``) and were read as they stand
in ``build/flow/final/views/``. The final stage summary gives +22.4 ps of
setup in func at SS and +9.4 ps of hold in func at FF. The LEF and both
Liberty models committed in ``views/`` (commit 3e0e343) were compared with
the built files with ``cmp`` and are the same byte for byte. An earlier
version of this record described the views of the 24a0e44 layout, and
every figure below is from the 1107ef5 layout unless that layout is named.

The following table gives the views that the target builds.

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

The Vt mix file counts 119 SLVT (0.1%), 103 LVT (0.1%) and 84,074 RVT
(99.7%) of 84,296 standard cells, as the final stage summary does.

2 Boundary Arcs
===============

Each model was compared with flat timing of ``build/flow/final`` at the
same corner, by the method of the 24a0e44 comparison. The flat session ran
under the router on 4 threads, loaded that corner's Liberty only, read the
functional constraints without their ``set_driving_cell`` line (the text
from which the model is written) and the final SPEF, and reported the worst
path from or to each port with ``report_checks``. With no driving cell,
every port switches in 0 ps, so the model's constraint tables are read at
their first entry. Output delays are read at the constraints' load (3 fF on
``dfr_``, 10 fF on ``ahb_``). The scripts and reports are scratch files in
``build/records/liberty/`` and are not committed.

From the flat path, the setup arc is the data delay from the port plus the
library setup time less the capture clock latency, and the hold arc is the
capture latency plus the library hold time less the early data delay. For
``pcs_valid`` at SS::

                     400.00  715.12 v input external delay
                             844.69   data arrival time
              30.40    1.16 1377.80 ^ u_input.in_valid$_DFF_P_/CLK (SDFHx4_ASAP7_75t_R)
                     -30.73 1314.07   library setup time

gives 129.57 + 30.73 − 266.80 = −106.5 ps, and the model's
``setup_rising`` fall table for the pin starts at −106.5 ps.

The following table gives the input arcs in ps. The edge is that of the
worst flat path.

==================  ==========  ===========  ===========  ===========  ===========
Arc                 Check       SS flat      SS model     FF flat      FF model
==================  ==========  ===========  ===========  ===========  ===========
``pcs_valid``       setup       −106.5 (f)   −106.5       −65.7 (r)    −65.7
``pcs_valid``       hold        194.1 (f)    194.1        108.2 (f)    108.2
``pcs_data[0]``     setup       −109.8 (f)   −109.8       −68.8 (r)    −68.8
``pcs_data[0]``     hold        200.5 (f)    200.5        112.1 (f)    112.1
``ahb_haddr[2]``    setup       302.7 (f)    302.7        135.6 (f)    135.6
``ahb_haddr[2]``    hold        31.5 (f)     31.5         28.1 (f)     28.1
``ahb_hwrite``      setup       182.6 (f)    182.6        79.7 (f)     79.8
``ahb_hwrite``      hold        27.7 (r)     27.7         24.7 (f)     24.7
==================  ==========  ===========  ===========  ===========  ===========

Every input arc agrees with flat timing to 0.1 ps. The check arcs carry
the constraints' 5% derates, since the flat figures above include them.

The following table gives the output delays in ps, from the clock port's
edge to the output port, late (rise) and early (fall).

==================  ==========  ===========  ===========  ===========  ===========
Arc                 Delay       SS flat      SS model     FF flat      FF model
==================  ==========  ===========  ===========  ===========  ===========
``dfr_valid``       late        472.6        449.6        245.2        233.3
``dfr_valid``       early       404.7        425.2        212.5        223.3
``dfr_data[0]``     late        510.9        485.4        261.5        248.7
``dfr_data[0]``     early       440.3        462.5        227.0        238.4
``ahb_hrdata[0]``   late        299.8        284.9        146.3        139.1
``ahb_hrdata[0]``   early       250.5        263.0        126.1        132.4
``ahb_hreadyout``   late        302.9        288.1        147.5        140.3
``ahb_hreadyout``   early       247.1        259.5        126.0        132.4
==================  ==========  ===========  ===========  ===========  ===========

The delay arcs carry no derate. The late model figures times 1.05 and the
early ones times 0.95 come within 1.2 ps of flat timing (509.7 against
510.9 ps for ``dfr_data[0]`` late at SS). A chip that applies the same 5%
cell derate to the block's cell therefore times its outputs as flat timing
does, and a chip with another derate does not.

The clock pins carry the block's tree as clock tree path arcs, and the
internal paths only as a minimum period. The following table gives them at
a clock slew of 0 ps (rise tables).

==============  ======  ====================  ====================  ===============
Clock           Corner  Latency min (ps)      Latency max (ps)      Min. period (ps)
==============  ======  ====================  ====================  ===============
``core_clk``    SS      270.5                 334.1                 1,088.6
``core_clk``    FF      145.4                 179.9                 613.6
``fab_clk``     SS      88.3                  101.6                 742.2
``fab_clk``     FF      49.7                  58.3                  390.3
==============  ======  ====================  ====================  ===============

At SS the core_clk minimum period is the 1,111 ps period less the flow's
worst func setup slack of 22.4 ps. On the 24a0e44 layout it was 1,041.4 ps.
The rise comes mostly from leakage recovery, which took the worst slack of
this layout from +78.4 to +22.4 ps (``build/flow/vt_recover/vt_recover.rpt``).
The FF and fab_clk figures were not traced to a path.

3 What the Model Leaves Out
===========================

The models must not be taken for the block's sign-off. They leave out the
following:

- Register-to-register paths, SRAM paths and the clock crossing inside the
  block, which stand only as the minimum period. Timing inside rests on the
  block's own sign-off, which gave +31.5 ps of setup and +7.6 ps
  of hold on the same layout (full sign-off run of ``build/signoff_full``).
- The port budgets of the block's constraints (400 ps on ``pcs_`` and
  1,250 ps on ``ahb_`` inputs, 555 ps on ``dfr_`` and 1,100 ps on ``ahb_``
  outputs), which count from the mean register arrival. The model's arcs
  count from the clock port and hold the block's tree latency, so
  ``pcs_valid`` needs 194.1 ps of hold at SS. The flat output paths also
  carry 2.6 to 7.7 ps of reconvergence credit towards the budget's
  reference pin, which the model has no place for.
- The shift mode. The models are written from the functional constraints,
  so ``scan_en`` and ``test_mode`` have no arcs and the scan ports have
  their functional arcs only. Shift timing at the chip must be run on the
  netlist and SPEF with the shift constraints.
- Exceptions with ``-to`` or ``-through``, which the writer dropped with a
  warning (``write_timing_model leaves out path exceptions with -through or
  -to``, again in both logs of this build). In the functional constraints
  these are the clock crossing bounds, which lie inside the block. The
  reset inputs keep setup arcs to both clocks and no hold arc.
- The drivers of the inputs. The chip's own drivers set the slews, which
  the tables cover up to about 313 ps.
- Crosstalk, which neither the flow nor the model analyses, and the SRAMs'
  corners, which both take from the typical view with the wider derate.

4 Committed Views and the Rebuilt Check
=======================================

The ``rebuilt`` check of the full sign-off run on this layout
(``build/signoff_full``) compared the three copies in ``views/`` with the
built files and gave ``PASS rebuilt 3 of 3 items passed``. The check's
failures were seen on the 24a0e44 views with a scratch copy of the
configuration, and the following table gives those results.

=====================================================  ==========================
Committed copy (24a0e44 views)                         Result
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

The table traces each chain in the final database from ``scan_in`` through
SI and QN of every flop, D and Q of every lockup latch and any repeaters
between them, to ``scan_out``, and compares the order with the chain map.
On this layout the map is the one that the clock tree stage writes after it
reorders the chains by leaf (``build/flow/cts/chains.map``). All 12 chains
were traced and agreed with the map, and every one of the 10,319 scan flops
is on a chain. The following table gives the chains.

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

The table was seen to fail on this layout. The swap that
``make views-scan-fault`` makes (chain 2, positions 100 and 101) was
applied to a copy of the map in ``build/records/scan_fault/`` and the table
was run on the final database with it, so that nothing was written into
``build/flow``. It exited 1 with ``scan_table: chain 2 differs from the
chain map at position 100 (860 traced, 860 mapped)``. On the 24a0e44
layout it also stopped at a disconnected SI pin of chain 7.

6 Not Checked
=============

The models were not timed in a chip context, so the chip-level slack that
they give was not compared with flat chip timing. Only eight ports were
compared with flat timing, and the other ports' arcs rest on the same
writer. ``make views-scan-fault`` itself was not run on this layout,
because it writes into the build folder of the main flow. The GDS,
netlists, SPEF and SDC were not checked here, apart from what the full
sign-off run on this layout checks, which passed.

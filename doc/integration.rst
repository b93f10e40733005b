.. ----------------------------------------------------------------------
.. integration.rst   Gunsan-FEC integration notes for the chip level
.. ----------------------------------------------------------------------

================================
Gunsan-FEC Integration Notes
================================

1 Block
=======

Gunsan-FEC (``gunsan_fec``) is hardened as one flat ASAP7 block and placed
eight times on the OLT line-card chip, once per PON port. Its outline is an
L inside a 227.07 × 136.24 µm box. The northeast notch, from x = 136.24 µm
and y = 68.04 µm to the box's corner, is left to the burst-mode PCS, which
abuts the block there. The block uses M1 to M7. M8 and M9 over the block
belong to the chip grid, and nothing of the block lies on them.

The outline is fixed. The die, the notch corner, the macro places, the
pin places and the supply straps are set in the floorplan settings and do
not follow the netlist, so a rebuild from a clean checkout gives the same
abstract. The layout flow checks the placed design against these values
and fails on any difference. A netlist that no longer fits the outline
stops the floorplan (the specification, section 16.1) rather than
resizing the die.

2 Power
=======

2.1 Supply Pins
---------------

The supply pins are the block's vertical M7 straps, 0.544 µm wide, in
VSS-VDD pairs on a 10.8 µm pitch. The following table gives their places.

===================  ============================  ===============
Net                  x of the strap centres (µm)   Span in y (µm)
===================  ============================  ===============
VSS                  2.96 + 10.8·k, k = 0 to 12    2.15 to 133.93
VDD                  4.048 + 10.8·k, k = 0 to 12   2.15 to 133.93
VSS (SRAM column)    7.56                          2.15 to 133.93
VDD (SRAM column)    8.648                         2.15 to 133.93
VSS, east of notch   143.36 + 10.8·k, k = 0 to 7   2.15 to 67.97
VDD, east of notch   144.448 + 10.8·k, k = 0 to 7  2.15 to 67.97
===================  ============================  ===============

The extra pair over the west column serves the data and reliability SRAMs,
which are analyzed at 4 mW each in about 500 µm².

2.2 Assumed Chip Grid
---------------------

The block's static IR drop is analyzed with the chip grid feeding it from
horizontal M8 straps, one for each rail every 20 µm: VDD at
y = 10 + 20·k µm and VSS at y = 20 + 20·k µm. Each M8 strap drops a via
stack onto every M7 strap of its own net that it crosses, and these
crossings are the feed points of the analysis (122 for VDD and 108 for
VSS). The chip grid must give at least this connection. A sparser M8 pitch
moves drop from the chip grid into the block.

The block's grid is designed for about 1.5% of static drop, so that the
chip grid's own drop fits within the 3% that the specification allows per
rail. With these feed points the analysis gave at most 1.0% (7.0 mV) at
the workload's 47.9 mW, of which 26.1 mW are the SRAMs at the
specification's figures. V6 and V8 arrays need a cut pitch above the
default (0.078 µm between M6 and M7 inside the block, 0.114 µm between M8
and M9 in the chip), or their spacing rules fail.

3 Pins
======

Signal pins are 0.48 µm long and lie on the routing tracks. The following
table gives each group's edge, layer, order and span. Within a bus the bits
run from bit 0 in the direction given.

================  ==========================  =====  =============================================  ===============
Group             Edge                        Layer  Order                                          Span (µm)
================  ==========================  =====  =============================================  ===============
pcs\_             notch, inner vertical edge  M4     north to south: pcs_valid, pcs_cw_start,       y 93.52 to
                  (x = 136.24)                       pcs_burst_end, pcs_second_valid, pcs_fec,      110.80
                                                     pcs_onu[0:7], pcs_data[0:7], pcs_rel[0:3],
                                                     pcs_data[8:15], pcs_rel[4:7]; 0.48 µm pitch
dfr\_             west (x = 0)                M4     north to south: dfr_valid, dfr_first,          y 54.25 to
                                                     dfr_last, dfr_single, dfr_tag, dfr_fec,        60.01
                                                     dfr_uncorrectable, dfr_not_decoded,
                                                     dfr_corrected, dfr_trial, dfr_onu, dfr_data;
                                                     0.144 µm pitch
ahb\_             south (y = 0)               M5     west to east: hsel, htrans, hwrite, hsize,     x 52.91 to
                                                     hready, haddr, hwdata, hreadyout, hresp,       94.19
                                                     hrdata; 0.48 µm pitch
Clocks, resets,   south                       M5     west to east: fab_clk, fab_rst_n, core_clk,    x 112.09 to
test                                                 core_rst_n, test_mode, scan_en                 114.49
Scan              south                       M5     west to east: scan_in[k], scan_out[k] for      x 117.23 to
                                                     k = 0 to 11; 4.512 µm pitch                    221.00
================  ==========================  =====  =============================================  ===============

The pcs\_ order matches the PCS: beat valid and framing first, then each
symbol's data bits followed by its reliability bits.

4 Clocks and Resets
===================

core_clk runs at 900 MHz and fab_clk at 400 MHz, and the two are
asynchronous. Each input port that is read drives one buffer inside the
block, and each output comes from a buffer. The block's trees start at
its clock pins, and the port budgets count from the mean clock arrival at
its registers, which the Liberty views carry.

The following table gives the mean clock arrival at the block's
registers, measured from the clock pin, at each corner. The skew between
registers is 22 ps at SS.

==========  ======  ======  ======
Clock       SS      TT      FF
==========  ======  ======  ======
core_clk    301 ps  210 ps  159 ps
fab_clk     119 ps  83 ps   63 ps
==========  ======  ======  ======

The timing budgets at the ports are those of the specification, section 18.1.
The following table restates them with the driver and load that the
block's constraints assume.

===============  =========  ==========================  ======================
Ports            Clock      Budget outside the block    Driver or load
===============  =========  ==========================  ======================
pcs\_ inputs     core_clk   400 ps input delay          BUFx4 (RVT)
dfr\_ outputs    core_clk   555 ps output delay         3 fF
ahb\_ inputs     fab_clk    1.25 ns input delay         BUFx4 (RVT)
ahb\_ outputs    fab_clk    1.1 ns output delay         10 fF
scan_in          shift      1.0 ns input delay          BUFx4 (RVT)
scan_out         shift      1.0 ns output delay         10 fF
===============  =========  ==========================  ======================

Both resets are active low. The chip's reset controller asserts them
asynchronously and releases them synchronously to their own clock, and
holds each low for at least 40 ns. Inside the block each reset passes a
two-flop synchronizer in every domain that it enters. test_mode = 1
bypasses these synchronizers with the raw ports and must be 0 in
functional operation.

5 Test
======

The block has 12 scan chains of full-scan flops, shifted at 200 MHz with
scan_en = 1 and test_mode = 1. The tester drives core_clk and fab_clk from
one source in phase during shift. A chain that passes from one clock to the
other does so through a lockup latch. The ASAP7 scan flop has only an
inverting output, so a chain with an odd number of flops shows the shifted
bit inverted at scan_out. The flow writes the order and inversion of every
chain to ``build/flow/scan_stitch/chains.map``.

6 Hand-off Views
================

``make gds`` builds every view from the checkout. The following table lists
them, under ``build/flow/final/``.

===============================  ===================================================
File                             Content
===============================  ===================================================
gunsan_fec.gds                   Layout, cells merged from the platform's GDS; the
                                 four SRAMs are empty cells (the platform has no
                                 layout for them)
views/gunsan_fec.lef             Abstract: outline with the notch, pins, M1 to M7
                                 obstructions
views/gunsan_fec_ss.lib          Timing model at SS (0.63 V, 100 °C)
views/gunsan_fec_ff.lib          Timing model at FF (0.77 V, 25 °C)
gunsan_fec.v                     Scan-inserted netlist, without fill and taps
gunsan_fec_power.v               The same with supply connections and every cell
views/gunsan_fec_func.sdc        Functional constraints as timed on the layout
views/gunsan_fec_shift.sdc       Scan shift constraints as timed on the layout
views/gunsan_fec_slow.spef       Parasitics for the slow corner
views/gunsan_fec_fast.spef       Parasitics for the fast corner
===============================  ===================================================

Each timing model is written in a session with only its own corner's
Liberty loaded, from the functional constraints without their driving
cells. The chip level adds its own drivers, so the clock port's driver is
not counted twice. ASAP7 has one set of extraction rules, so the two SPEF
files hold the same parasitics. The SRAMs have only a typical timing view,
which the block's constraints derate by 10% at both corners, so figures
that pass through them are estimates.

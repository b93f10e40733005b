# ----------------------------------------------------------------------
# capture.sdc   Scan capture mode constraints of gunsan_fec
# ----------------------------------------------------------------------

# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# Launch-off-capture at speed.  The chip's clock controller gives two
# pulses, launch and capture, at the clock's own functional period, and
# only one of the two clocks pulses in any capture window.
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name fab_clk  -period 2500 [get_ports fab_clk]

set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold  8  [get_clocks {core_clk fab_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Capture runs in test mode, with the raw resets in place of their
# synchronizers.
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets inactive for the whole pattern, and shift
# mode already times their bypass paths, so capture keeps them at 1.
set_case_analysis 1 [get_ports {core_rst_n fab_rst_n}]

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have only a typical view, so they get twice the margin.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

# Every input, the clocks included, is taken as driven by a BUFx4.  The
# PCS abuts the block in the notch, and the AHB fabric, the clock tree,
# the reset controller and the test access of the chip end in buffers of
# about that strength.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# The deframer's input register lies within some 10 um of the west edge,
# about 2 fF of wire and a flop pin.  The AHB fabric and the test access
# are further off, with a mux input at the end of some 50 um.
set_load 3  [get_ports dfr_*]
set_load 10 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_load 10 [get_ports scan_out*]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# The budgets count from the mean clock arrival at the registers, which is
# the clock edge itself until the tree is built.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set fab_edge  [at_mean_arrival fab_clk]

# PCS input
set_input_delay  {*}$core_edge -max 400 [get_ports pcs_*]
set_input_delay  {*}$core_edge -min 0   [get_ports pcs_*]

# Deframer output
set_output_delay {*}$core_edge -max 555 [get_ports dfr_*]
set_output_delay {*}$core_edge -min 0   [get_ports dfr_*]

# AHB slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay  {*}$fab_edge -max 1250 $ahb_inputs
set_input_delay  {*}$fab_edge -min 0    $ahb_inputs
set_output_delay {*}$fab_edge -max 1100 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$fab_edge -min 0    [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

# Scan ports, a fifth of the core period each way as in functional mode
set_input_delay  {*}$core_edge -max 222 [get_ports scan_in*]
set_input_delay  {*}$core_edge -min 0   [get_ports scan_in*]
set_output_delay {*}$core_edge -max 222 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0   [get_ports scan_out*]

# ----------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------

# scan_en moves only in a settle vector at 200 MHz with both clocks off,
# to 0 at the start of each capture procedure and to 1 at the start of
# each load_unload, so it has 5,000 ps before the next pulse.  The chip's
# route to its eight instances takes 2,500 ps of that, and the block's
# share bounds the port to every scan enable and test enable pin.  No
# clock pulses while it moves, so it has no hold check.
#
# Its arrival counts from the mean core_clk arrival, as the resets' do in
# the other modes, so the bound also pays for the tree's latency.
set scan_enable_pins [get_pins */SE]
set_input_delay {*}$core_edge 0 [get_ports scan_en]
set_max_delay 2500 -ignore_clock_latency -from [get_ports scan_en] -to $scan_enable_pins
set_false_path -hold -from [get_ports scan_en]

# ----------------------------------------------------------------------
# Clock crossing
# ----------------------------------------------------------------------

# No capture window pulses both clocks, so no path between them launches
# and captures at speed.  The AHB bridge's paths keep the functional
# bound of one core_clk period all the same, with no hold check between
# the unrelated clocks.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks fab_clk]  -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk]  -to [get_clocks core_clk]

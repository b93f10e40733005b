# ----------------------------------------------------------------------
# func_1ghz.sdc   Functional mode constraints of the 1 GHz grade
# ----------------------------------------------------------------------

# Times in ps, capacitances in fF.
#
# The grade differs from the 900 MHz constraints (func.sdc) only in the
# core_clk period and in the bounds derived from it: the reset inputs' and
# the crossing's maximum delay (one core period) and the scan ports' fifth
# of a period.  Uncertainty, derates, drivers, loads and the neighbours'
# absolute budgets stay as they are (specification, section 20.2).

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name core_clk -period 1000 [get_ports core_clk]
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

# Functional mode holds scan shifting off and uses the reset synchronizers,
# which test mode bypasses.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
# PCS abuts the block in the notch, and the AHB fabric, the clock tree and
# the reset controller of the chip end in buffers of about that strength.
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

# Scan ports carry nothing in this mode, but they stay timed.  A fifth of
# the period each way keeps the chain ends close to their pins.
set_input_delay  {*}$core_edge -max 200 [get_ports scan_in*]
set_input_delay  {*}$core_edge -min 0   [get_ports scan_in*]
set_output_delay {*}$core_edge -max 200 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0   [get_ports scan_out*]

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# Both resets are asserted asynchronously and enter only the reset
# synchronizers, in each clock domain that they reach.  Each is given its
# own clock's edge so that its paths have a start, and one core_clk period
# then bounds their skew between the synchronizers.  Hold has no meaning
# for an asynchronous input.
set_input_delay {*}$core_edge 0 [get_ports core_rst_n]
set_input_delay {*}$fab_edge  0 [get_ports fab_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]

# ----------------------------------------------------------------------
# Clock crossing
# ----------------------------------------------------------------------

# The AHB bridge is the only crossing.  Request and acknowledge toggles
# pass two-flop synchronizers, and the words beside them are held until
# the far side has seen the toggle.  One core_clk period, the shorter one, bounds
# every path between the clocks, so a held word has settled before the
# toggle that announces it is sampled.  Hold between the two unrelated
# clocks has no meaning.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk]  -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk]  -to [get_clocks core_clk]

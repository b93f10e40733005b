# ----------------------------------------------------------------------
# settings.tcl   Platform files and targets shared by all stages
# ----------------------------------------------------------------------

# The file holds plain Tcl only, since synthesis reads it as well as the
# router.

# ----------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------

set design_top      gunsan_fec
set platform_dir    $::env(FLOW_HOME)/platforms/asap7
set platform_libs   $platform_dir/lib/NLDM
set platform_lefs   $platform_dir/lef

set tech_lef        $platform_lefs/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_lefs/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_lefs/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_lefs/asap7sc7p5t_28_SL_1x_220121a.lef]

set macro_cells     {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64}
set macro_lefs      [lmap cell $macro_cells { file join $platform_lefs $cell.lef }]

set site_name       asap7sc7p5t
set tap_cell        TAPCELL_ASAP7_75t_R
set tap_distance    25
set tap_limit       30

# ----------------------------------------------------------------------
# Liberty, slow corner
# ----------------------------------------------------------------------

# RVT comes first because the first library sets the units (ps, fF), and
# the macros come last because their own Liberty is in ns and pF.
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  lappend slow_libs \
    $platform_libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $platform_libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform_libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform_libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $platform_libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macro_libs [lmap cell $macro_cells { file join $platform_libs $cell.lib }]

# ----------------------------------------------------------------------
# Liberty, fast corner
# ----------------------------------------------------------------------

# The SRAMs have one typical view, which serves both corners under the
# SDC's wider derate on them.
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]

# ----------------------------------------------------------------------
# Cells kept out
# ----------------------------------------------------------------------

# The small and fractional drives are barred for pin access, as the
# platform does.  Flops, latches and clock gates stay RVT.  DFFHQx4 has no
# scan twin, and the asynchronous and falling-edge flops are not in the
# design.
# The full adder's sum output is about 140 ps at SS, so synthesis must not
# build XOR trees from it.
set dont_use_common {
  *x1p*_ASAP7*  *xp*_ASAP7*  FAx1_*
  DFFHQx4_*  DFFLQ*  DFFASRHQN*  SDFL*  DHL*
  *DFF*_ASAP7_75t_L  *DFF*_ASAP7_75t_SL
  SDF*_ASAP7_75t_L   SDF*_ASAP7_75t_SL
  ICG*_ASAP7_75t_L   ICG*_ASAP7_75t_SL
  DLL*_ASAP7_75t_L   DLL*_ASAP7_75t_SL
}

# Synthesis maps no scan flop or latch, since scan comes in layout.
# Layout may size the scan flops but never adds a clock gate or a latch.
set dont_use_synthesis [concat $dont_use_common {SDF* DLL*}]
set dont_use_layout    [concat $dont_use_common {ICG* DLL*}]

set tie_high            {TIEHIx1_ASAP7_75t_R H}
set tie_low             {TIELOx1_ASAP7_75t_R L}

# ----------------------------------------------------------------------
# Clock gating in synthesis
# ----------------------------------------------------------------------

# Enable registers get integrated clock gates by groups of one enable.
# The smallest group and the largest share of one gate are derived in the
# specification, section 14.  The gates stay RVT like the flops.
set clock_gate_cell      ICGx1_ASAP7_75t_R
set clock_gate_min_bits  4
set clock_gate_max_bits  32

# ----------------------------------------------------------------------
# Floorplan, frozen outline
# ----------------------------------------------------------------------

# The outline, notch, macros, pins and straps were derived once from the
# frozen netlist at 54% starting utilization of the L core and are fixed
# since, so that the chip places every instance against one abstract.
# Coordinates are in um from the die's origin.  The floorplan fails,
# rather than resizing the die, when a netlist starts above the limit.
set die_size            {227.070 136.242}
set notch_corner        {136.242 68.040}
set core_margin         2.16
set target_utilization  54.0
set utilization_limit   60.0
set macro_halo          1.08
set hold_strip          5.4
set place_density       0.70

set macro_roles {
  u_data_ram   fakeregfile_128x64  MY
  u_rel_ram    fakeregfile_64x64   MY
  u_cnt_ram_0  fakeram_256x64      MY
  u_cnt_ram_1  fakeram_256x64      MY
}

# Lower left corners of the macros, whose pins face east into the core
set macro_places {
  u_data_ram   { 2.160  100.320}
  u_rel_ram    { 2.160   70.128}
  u_cnt_ram_0  { 2.160    2.160}
  u_cnt_ram_1  {29.700    2.160}
}

# The PCS side of the notch edge matches this order from the north end
# down: beat valid and framing, then each symbol's data bits followed by
# its reliability bits.
proc bus_bits {name first last} {
  set names {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}
set pcs_pin_order [concat \
  pcs_valid pcs_cw_start pcs_burst_end pcs_second_valid pcs_fec [bus_bits pcs_onu 0 7] \
  [bus_bits pcs_data 0 7]  [bus_bits pcs_rel 0 3] \
  [bus_bits pcs_data 8 15] [bus_bits pcs_rel 4 7]]

# Each group of pins runs along one edge on the tracks of its layer, from
# the first pin's center at the given pitch.  Side pins run east-west on
# M4 and bottom pins north-south on M5.
set pin_length   0.48
set pin_width    0.024
set pin_track    {0.012 0.048}

set dfr_pin_order [concat \
  dfr_valid dfr_first dfr_last dfr_single [bus_bits dfr_tag 0 1] dfr_fec \
  dfr_uncorrectable dfr_not_decoded [bus_bits dfr_corrected 0 4] [bus_bits dfr_trial 0 2] \
  [bus_bits dfr_onu 0 7] [bus_bits dfr_data 0 15]]
set ahb_pin_order [concat \
  ahb_hsel [bus_bits ahb_htrans 0 1] ahb_hwrite [bus_bits ahb_hsize 0 2] ahb_hready \
  [bus_bits ahb_haddr 0 12] [bus_bits ahb_hwdata 0 31] ahb_hreadyout ahb_hresp [bus_bits ahb_hrdata 0 31]]
set scan_chains  12
set control_pin_order {fab_clk fab_rst_n core_clk core_rst_n test_mode scan_en}
set scan_pin_order {}
for {set k 0} {$k < $scan_chains} {incr k} {
  lappend scan_pin_order "scan_in\[$k\]" "scan_out\[$k\]"
}

#                edge   layer  first    pitch
set pin_groups [list \
  $pcs_pin_order     notch  M4     110.796  -0.480 \
  $dfr_pin_order     west   M4      60.012  -0.144 \
  $ahb_pin_order     south  M5      52.908   0.480 \
  $control_pin_order south  M5     112.092   0.480 \
  $scan_pin_order    south  M5     117.228   4.512]

# The grid's straps, with offsets from the core's lower left corner.  The
# second M7 pair stands over the west SRAM column.
#                    layer  width  spacing  pitch  offset
set supply_straps {
                     M5     0.120  0.072    5.40   0.300
                     M6     0.288  0.096    5.40   0.513
                     M7     0.544  0.544   10.80   0.800
}
set column_straps   {M7     0.544  0.544   10.80   5.400}

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The slew aim, in ps at the slow corner, leaves the 60 ps limit at
# typical with room.  Clock buffers stay RVT like the flops.
set clock_buffers       {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer   BUFx16f_ASAP7_75t_R
set clock_slew_aim      55
set clock_skew_limit    30

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

set signal_layers       {M2 M7}
set clock_layers        {M4 M7}
set pin_layer_side      M4
set pin_layer_bottom    M5
set supply_pin_layer    M7

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

# Each flavour has its own implant, so every flavour's fillers are given
# and the filler beside a cell can match it.
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------

# The platform ships no layout for its fakeram and fakeregfile cells, so
# they stay empty in the GDS and are black boxes to the decks.
set layer_tech          $platform_dir/KLayout/asap7.lyt
set cell_gds [lmap vt {R L SL} { file join $platform_dir gds asap7sc7p5t_28_${vt}_220121a.gds }]
set gds_allow_empty     {fake.*}

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set scan_cells {
  DFFHQNx1_ASAP7_75t_R  SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R  SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R  SDFHx3_ASAP7_75t_R
}
set lockup_latch        DLLx1_ASAP7_75t_R

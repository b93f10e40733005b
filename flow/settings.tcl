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
# Floorplan targets
# ----------------------------------------------------------------------

set target_utilization  54.0
set die_aspect          {5 3}
set notch_width_share   0.40
set notch_height_share  0.50
set core_margin         2.16
set macro_halo          1.08
set hold_strip          5.4
set counter_channel     10.8
set place_density       0.70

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

set macro_roles {
  u_data_ram   fakeregfile_128x64  MY
  u_rel_ram    fakeregfile_64x64   MY
  u_cnt_ram_0  fakeram_256x64      MY
  u_cnt_ram_1  fakeram_256x64      MY
}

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

set scan_chains         12
set scan_cells {
  DFFHQNx1_ASAP7_75t_R  SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R  SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R  SDFHx3_ASAP7_75t_R
}
set lockup_latch        DLLx1_ASAP7_75t_R

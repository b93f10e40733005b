// ----------------------------------------------------------------------
// scan_dut.svh   Block in shift mode for the scan benches
// ----------------------------------------------------------------------

logic              core_clk = 1'b0;
logic              fab_clk  = 1'b0;
logic [CHAINS-1:0] scan_in  = '0;
wire  [CHAINS-1:0] scan_out;

// Shift mode with the functional inputs at rest.  Both clocks come from
// the tester's one shift clock, in phase.
gunsan_fec dut (
  .core_clk          (core_clk),
  .fab_clk           (fab_clk),
  .core_rst_n        (1'b1),
  .fab_rst_n         (1'b1),
  .pcs_valid         (1'b0),
  .pcs_data          (16'h0000),
  .pcs_rel           (8'h00),
  .pcs_second_valid  (1'b0),
  .pcs_cw_start      (1'b0),
  .pcs_burst_end     (1'b0),
  .pcs_onu           (8'h00),
  .pcs_fec           (1'b0),
  .dfr_valid         (),
  .dfr_data          (),
  .dfr_first         (),
  .dfr_last          (),
  .dfr_single        (),
  .dfr_tag           (),
  .dfr_onu           (),
  .dfr_fec           (),
  .dfr_uncorrectable (),
  .dfr_not_decoded   (),
  .dfr_corrected     (),
  .dfr_trial         (),
  .ahb_hsel          (1'b0),
  .ahb_haddr         (13'h0000),
  .ahb_htrans        (2'b00),
  .ahb_hwrite        (1'b0),
  .ahb_hsize         (3'b010),
  .ahb_hwdata        (32'h0000_0000),
  .ahb_hready        (1'b1),
  .ahb_hreadyout     (),
  .ahb_hresp         (),
  .ahb_hrdata        (),
  .scan_en           (1'b1),
  .test_mode         (1'b1),
  .scan_in           (scan_in),
  .scan_out          (scan_out)
);

// ----------------------------------------------------------------------
// scan_shift_tb.sv   Shift patterns through the twelve scan chains
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS    = 12;
  localparam real PERIOD_NS = 5.0;

  // ----------------------------------------------------------------------
  // Device under test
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

  // ----------------------------------------------------------------------
  // Patterns
  // ----------------------------------------------------------------------

  // The first half of the run shifts a pseudo-random pattern, the second
  // half its complement, so that every stage carries each bit once as
  // shifted in and once inverted.
  int unsigned       cycles;
  int unsigned       seed;
  logic [63:0]       state;
  logic [CHAINS-1:0] pattern;
  logic [CHAINS-1:0] history [];

  function automatic logic [63:0] xorshift(input logic [63:0] value);
    logic [63:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 7);
    next = next ^ (next << 17);
    return next;
  endfunction

  // ----------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------

  // Each line gives the edge count, the bits applied before that edge and
  // the chain outputs after it.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift: no +cycles given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    history = new[cycles];
    state   = {32'h9E37_79B9, seed} | 64'h1;

    for (int unsigned edge_count = 1; edge_count <= cycles; edge_count++) begin
      if (edge_count <= cycles / 2) begin
        state   = xorshift(state);
        pattern = state[CHAINS-1:0];
      end else begin
        pattern = ~history[edge_count - 1 - cycles / 2];
      end
      history[edge_count - 1] = pattern;
      scan_in = pattern;

      #(PERIOD_NS / 4);
      core_clk = 1'b1;
      fab_clk  = 1'b1;
      #(PERIOD_NS / 4);
      $display("shift %0d %03h %03h", edge_count, pattern, scan_out);
      #(PERIOD_NS / 4);
      core_clk = 1'b0;
      fab_clk  = 1'b0;
      #(PERIOD_NS / 4);
    end

    $display("shift done %0d", cycles);
    $finish;
  end

endmodule

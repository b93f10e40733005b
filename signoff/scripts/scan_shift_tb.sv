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

  `include "scan_dut.svh"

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

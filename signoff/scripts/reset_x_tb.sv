// ----------------------------------------------------------------------
// reset_x_tb.sv   Control outputs known after reset from unknown state
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_HALF_NS = 0.5555;
  localparam real FAB_HALF_NS  = 1.25;
  localparam real RESET_NS     = 40.0;
  localparam real DRIVE_NS     = 0.1;
  localparam int  SWEEP_CYCLES = 256;
  localparam int  LATENCY      = 256;
  localparam int  REPORT_LIMIT = 10;

  // The full codeword and the burst without FEC leave whole (124 and 21
  // beats), and the third codeword starts before the core reset cuts it.
  // A run with fewer beats proves nothing about the outputs.
  localparam int  MIN_BEATS    = 146;

  localparam logic [12:0] ADDR_CTRL    = 13'h000;
  localparam logic [12:0] ADDR_STATUS  = 13'h004;
  localparam logic [12:0] ADDR_LATENCY = 13'h008;
  localparam logic [12:0] ADDR_COUNT   = 13'h1000;

  // ----------------------------------------------------------------------
  // Device under test
  // ----------------------------------------------------------------------

  logic        core_clk = 1'b0;
  logic        fab_clk  = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fab_rst_n  = 1'b0;

  logic        pcs_valid        = 1'b0;
  logic [15:0] pcs_data         = '0;
  logic [7:0]  pcs_rel          = '0;
  logic        pcs_second_valid = 1'b0;
  logic        pcs_cw_start     = 1'b0;
  logic        pcs_burst_end    = 1'b0;
  logic [7:0]  pcs_onu          = '0;
  logic        pcs_fec          = 1'b0;

  wire         dfr_valid;
  wire  [15:0] dfr_data;
  wire         dfr_first;
  wire         dfr_last;
  wire         dfr_single;
  wire  [1:0]  dfr_tag;
  wire  [7:0]  dfr_onu;
  wire         dfr_fec;
  wire         dfr_uncorrectable;
  wire         dfr_not_decoded;
  wire  [4:0]  dfr_corrected;
  wire  [2:0]  dfr_trial;

  logic        ahb_hsel   = 1'b0;
  logic [12:0] ahb_haddr  = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize  = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire  [11:0] scan_out;

  // A single slave, so HREADY is its own HREADYOUT.
  assign ahb_hready = ahb_hreadyout;

  gunsan_fec dut (
    .core_clk          (core_clk),
    .fab_clk           (fab_clk),
    .core_rst_n        (core_rst_n),
    .fab_rst_n         (fab_rst_n),
    .pcs_valid         (pcs_valid),
    .pcs_data          (pcs_data),
    .pcs_rel           (pcs_rel),
    .pcs_second_valid  (pcs_second_valid),
    .pcs_cw_start      (pcs_cw_start),
    .pcs_burst_end     (pcs_burst_end),
    .pcs_onu           (pcs_onu),
    .pcs_fec           (pcs_fec),
    .dfr_valid         (dfr_valid),
    .dfr_data          (dfr_data),
    .dfr_first         (dfr_first),
    .dfr_last          (dfr_last),
    .dfr_single        (dfr_single),
    .dfr_tag           (dfr_tag),
    .dfr_onu           (dfr_onu),
    .dfr_fec           (dfr_fec),
    .dfr_uncorrectable (dfr_uncorrectable),
    .dfr_not_decoded   (dfr_not_decoded),
    .dfr_corrected     (dfr_corrected),
    .dfr_trial         (dfr_trial),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (12'h000),
    .scan_out          (scan_out)
  );

  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(FAB_HALF_NS)  fab_clk  = ~fab_clk;

  // ----------------------------------------------------------------------
  // Scheduler clock gates
  // ----------------------------------------------------------------------

  // Revision B gates the scheduler's queue entries and slot table.  Their
  // enables are read at the gate cells, whose names differ between the
  // RTL and the flat netlist.
`ifdef RESET_X_SCHED_GATES
`ifdef RESET_X_NETLIST
  wire queue_gate_0_enable = dut.\u_sched.u_queue_gate_0.u_cell .ENA;
  wire queue_gate_1_enable = dut.\u_sched.u_queue_gate_1.u_cell .ENA;
  wire slot_gate_enable    = dut.\u_sched.u_slot_gate.u_cell .ENA;
`else
  wire queue_gate_0_enable = dut.u_sched.u_queue_gate_0.u_cell.ENA;
  wire queue_gate_1_enable = dut.u_sched.u_queue_gate_1.u_cell.ENA;
  wire slot_gate_enable    = dut.u_sched.u_slot_gate.u_cell.ENA;
`endif
  localparam int GATE_ENABLES = 3;
`else
  localparam int GATE_ENABLES = 0;
`endif

  // ----------------------------------------------------------------------
  // Unknown outputs
  // ----------------------------------------------------------------------

  // Outputs are judged at the falling edge, half a cycle after the edge
  // that drives them, and only while the domain is out of reset.
  int unsigned core_samples;
  int unsigned fab_samples;
  int unsigned unknowns;
  int unsigned beats;
  int unsigned codewords;
  logic        core_watch = 1'b0;
  logic        fab_watch  = 1'b0;

  task automatic judge(input string name, input logic [7:0] value, input int width);
    logic [7:0] mask;
    mask = 8'((1 << width) - 1);
    if ($isunknown(value & mask)) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT) begin
        $error("reset_x  %s = %b at %0t", name, value & mask, $realtime);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (core_watch) begin
      core_samples++;
      beats     += (dfr_valid === 1'b1);
      codewords += (dfr_valid === 1'b1 && dfr_first === 1'b1);
      judge("dfr_valid",         8'(dfr_valid),         1);
      judge("dfr_first",         8'(dfr_first),         1);
      judge("dfr_last",          8'(dfr_last),          1);
      judge("dfr_single",        8'(dfr_single),        1);
      judge("dfr_tag",           8'(dfr_tag),           2);
      judge("dfr_onu",           dfr_onu,               8);
      judge("dfr_fec",           8'(dfr_fec),           1);
      judge("dfr_uncorrectable", 8'(dfr_uncorrectable), 1);
      judge("dfr_not_decoded",   8'(dfr_not_decoded),   1);
      judge("dfr_corrected",     8'(dfr_corrected),     5);
      judge("dfr_trial",         8'(dfr_trial),         3);
`ifdef RESET_X_SCHED_GATES
      judge("u_sched.u_queue_gate_0.u_cell.ENA", 8'(queue_gate_0_enable), 1);
      judge("u_sched.u_queue_gate_1.u_cell.ENA", 8'(queue_gate_1_enable), 1);
      judge("u_sched.u_slot_gate.u_cell.ENA",    8'(slot_gate_enable),    1);
`endif
    end
  end

  always @(negedge fab_clk) begin
    if (fab_watch) begin
      fab_samples++;
      judge("ahb_hreadyout", 8'(ahb_hreadyout), 1);
      judge("ahb_hresp",     8'(ahb_hresp),     1);
    end
  end

  // ----------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #(DRIVE_NS);
  endtask

  task automatic fab_cycles(input int count);
    repeat (count) @(posedge fab_clk);
    #(DRIVE_NS);
  endtask

  task automatic send_burst(input int symbols, input logic fec, input logic [7:0] onu);
    for (int i = 0; i < symbols; i += 2) begin
      pcs_valid        = 1'b1;
      pcs_data         = 16'($urandom);
      pcs_rel          = 8'($urandom);
      pcs_second_valid = (i + 1 < symbols);
      pcs_cw_start     = (i == 0);
      pcs_burst_end    = (i + 2 >= symbols);
      pcs_onu          = onu;
      pcs_fec          = fec;
      core_cycles(1);
    end
    pcs_valid        = 1'b0;
    pcs_second_valid = 1'b0;
    pcs_cw_start     = 1'b0;
    pcs_burst_end    = 1'b0;
  endtask

  // A transfer ends after its data phase, whatever the response.
  task automatic ahb_access(input logic write, input logic [12:0] address, input logic [31:0] data);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr  = address;
    ahb_hsize  = 3'b010;
    do fab_cycles(1); while (ahb_hready !== 1'b1 && fab_watch);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    do fab_cycles(1); while (ahb_hreadyout !== 1'b1 && fab_watch);
  endtask

  // Both resets are held for their minimum length from the start, when
  // every register and memory word is unknown.
  task automatic release_core();
    @(posedge core_clk);
    #(DRIVE_NS);
    core_rst_n = 1'b1;
    core_watch = 1'b1;
  endtask

  task automatic release_fab();
    @(posedge fab_clk);
    #(DRIVE_NS);
    fab_rst_n = 1'b1;
    fab_watch = 1'b1;
  endtask

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    #(RESET_NS);
    fork
      release_core();
      release_fab();
    join

    fork

      // PCS: a full codeword, a burst without FEC, and a codeword whose
      // output is cut by a core reset alone
      begin
        core_cycles(SWEEP_CYCLES + 8);
        send_burst(248, 1'b1, 8'd5);
        core_cycles(40);
        send_burst(41, 1'b0, 8'd9);
        core_cycles(40);
        send_burst(120, 1'b1, 8'd200);
        core_cycles(LATENCY + 20);
        core_watch = 1'b0;
        core_rst_n = 1'b0;
        #(RESET_NS);
        release_core();
        core_cycles(SWEEP_CYCLES + 40);
      end

      // AHB: accesses during the sweep, after it, and around a fabric
      // reset alone
      begin
        ahb_access(1'b0, ADDR_LATENCY, '0);
        fab_cycles(140);
        ahb_access(1'b0, ADDR_CTRL, '0);
        ahb_access(1'b1, ADDR_CTRL, 32'h1);
        ahb_access(1'b0, ADDR_STATUS, '0);
        fab_cycles(200);
        ahb_access(1'b0, ADDR_COUNT + 13'(16 * 5 + 4 * 3), '0);
        ahb_access(1'b1, ADDR_LATENCY, 32'h0);
        fab_watch  = 1'b0;
        fab_rst_n  = 1'b0;
        #(RESET_NS);
        release_fab();
        ahb_access(1'b0, ADDR_STATUS, '0);
        fab_cycles(20);
        ahb_access(1'b0, ADDR_COUNT + 13'(16 * 5), '0);
      end

    join

    // The fault runs force an unknown onto one output or one gate
    // enable, and must fail.
    if ($test$plusargs("x_on_output")) begin
      force dfr_first = 1'bx;
      core_cycles(4);
      release dfr_first;
    end
`ifdef RESET_X_SCHED_GATES
    if ($test$plusargs("x_on_gate_enable")) begin
`ifdef RESET_X_NETLIST
      force dut.\u_sched.u_queue_gate_0.u_cell .ENA = 1'bx;
      core_cycles(4);
      release dut.\u_sched.u_queue_gate_0.u_cell .ENA;
`else
      force dut.u_sched.u_queue_gate_0.u_cell.ENA = 1'bx;
      core_cycles(4);
      release dut.u_sched.u_queue_gate_0.u_cell.ENA;
`endif
    end
`endif

    if (core_samples == 0 || fab_samples == 0) begin
      $error("reset_x  no output was sampled");
    end else if (unknowns != 0) begin
      $error("reset_x  %0d unknown output samples", unknowns);
    end else if (codewords != 3 || beats < MIN_BEATS) begin
      $error("reset_x  %0d beats of %0d codewords out, fewer than the %0d beats of 3 codewords that the run must give",
             beats, codewords, MIN_BEATS);
    end else begin
      $display("reset_x  pass  %0d core and %0d fabric samples, %0d beats of %0d codewords out, no unknown control output%s",
               core_samples, fab_samples, beats, codewords,
               GATE_ENABLES == 0 ? "" : $sformatf(" or enable of the %0d scheduler gates", GATE_ENABLES));
    end
    $finish;
  end

  // ----------------------------------------------------------------------
  // Watchdog
  // ----------------------------------------------------------------------

  initial begin
    #(20000.0);
    $error("reset_x  watchdog: the run did not end");
    $finish;
  end

endmodule

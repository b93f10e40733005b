// ----------------------------------------------------------------------
// fec_regs_tb.sv   Registers, counters and AHB bridge unit testbench
// ----------------------------------------------------------------------

module fec_regs_tb;

  timeunit 1ns;
  timeprecision 100fs;

  localparam logic [1:0]  HTRANS_IDLE   = 2'b00;
  localparam logic [1:0]  HTRANS_NONSEQ = 2'b10;
  localparam logic [12:0] ADDRESS_CTRL    = 13'h000;
  localparam logic [12:0] ADDRESS_STATUS  = 13'h004;
  localparam logic [12:0] ADDRESS_LATENCY = 13'h008;
  localparam real         RESET_NS        = 40.0;
  localparam real         CORE_PERIOD_NS  = 1.111;
  localparam int          MAX_TRANSFERS   = 32;
  localparam real         DRIVE_NS        = 0.0501;

  // ----------------------------------------------------------------------
  // Random numbers and checks
  // ----------------------------------------------------------------------

  int unsigned seed;
  int unsigned fab_period_ps;
  int unsigned random_state;
  int unsigned jitter_state;
  int          failures;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % unsigned'(high - low + 1));
  endfunction

  function automatic void check(input bit condition, input string message);
    if (!condition) begin
      failures = failures + 1;
      $display("[%t] FAIL: %s", $realtime, message);
    end
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("fab_period_ps=%d", fab_period_ps)) begin
      fab_period_ps = 2500;
    end
    $timeformat(-9, 3, " ns", 0);
    random_state = seed * 32'h9e37_79b9 + 32'h1234_5677;
    jitter_state = seed * 32'h85eb_ca6b + 32'h0bad_cafe;
    failures     = 0;
  end

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------

  // core_clk is 1.111 ns. fab_clk averages 2.5 ns with a random jitter of
  // up to 20 ps per half period, so the phase drifts. +fab_period_ps can
  // set a faster fab_clk, the timing expectations hold up to 2.5 ns.
  //
  // Core edges fall on whole or half picoseconds, fab edges 0.3 ps past a
  // whole picosecond, and every stimulus change DRIVE_NS after an edge, so
  // no stimulus ever shares a time step with a clock edge. Verilator was
  // seen to drop an edge event that coincided with a delayed wakeup.
  logic core_clk = 1'b0;
  logic fab_clk  = 1'b0;

  initial begin
    forever begin
      #0.5555;
      core_clk = 1'b1;
      #0.5555;
      core_clk = 1'b0;
    end
  end

  initial begin
    real         half_period;
    int unsigned step;
    #0.0013;
    #(real'(seed % 2500) / 1000.0);
    forever begin
      jitter_state = jitter_state ^ (jitter_state << 13);
      jitter_state = jitter_state ^ (jitter_state >> 17);
      jitter_state = jitter_state ^ (jitter_state << 5);
      step         = jitter_state % 41;
      half_period  = (real'(fab_period_ps) / 2.0 + real'(step) - 20.0) / 1000.0;
      #(half_period);
      fab_clk = !fab_clk;
    end
  end

  // ----------------------------------------------------------------------
  // Device under test: bridge, counters, clock gate and counter RAMs
  // ----------------------------------------------------------------------

  logic        core_rst_n = 1'b0;
  logic        fab_rst_n  = 1'b0;
  logic        core_rst;
  logic        stats_clk;
  logic        stats_busy;

  logic        bfm_hsel   = 1'b0;
  logic [12:0] bfm_haddr  = '0;
  logic [1:0]  bfm_htrans = HTRANS_IDLE;
  logic        bfm_hwrite = 1'b0;
  logic [2:0]  bfm_hsize  = 3'd2;
  logic [31:0] bfm_hwdata = '0;
  logic        foreign_stall = 1'b0;

  logic        ahb_hsel;
  logic [1:0]  ahb_htrans;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic        update_valid         = 1'b0;
  logic [7:0]  update_onu           = '0;
  logic        update_uncorrectable = 1'b0;
  logic [4:0]  update_corrected     = '0;
  logic        framing_error        = 1'b0;
  logic        slot_overflow        = 1'b0;
  logic        queue_overflow       = 1'b0;

  logic        reg_valid;
  logic        reg_write;
  logic [10:0] reg_address;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic        reg_error;
  logic [31:0] reg_rdata;
  logic        soft_enable;
  logic        core_ready;

  logic        cnt_ram_0_ce;
  logic        cnt_ram_0_we;
  logic [7:0]  cnt_ram_0_addr;
  logic [63:0] cnt_ram_0_wdata;
  logic [63:0] cnt_ram_0_rdata;
  logic        cnt_ram_1_ce;
  logic        cnt_ram_1_we;
  logic [7:0]  cnt_ram_1_addr;
  logic [63:0] cnt_ram_1_wdata;
  logic [63:0] cnt_ram_1_rdata;

  // The AHB master is reset by the same port, so it drops its transfer at once
  assign ahb_hsel   = bfm_hsel && fab_rst_n;
  assign ahb_htrans = fab_rst_n ? bfm_htrans : HTRANS_IDLE;
  assign ahb_hready = ahb_hreadyout && !foreign_stall;

  fec_reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (1'b0),
    .rst_out   (core_rst)
  );

  fec_clock_gate u_stats_gate (
    .clk         (core_clk),
    .enable      (stats_busy || core_rst),
    .test_enable (1'b0),
    .gated_clk   (stats_clk)
  );

  fec_ahb u_ahb (
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (bfm_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (bfm_hwrite),
    .ahb_hsize     (bfm_hsize),
    .ahb_hwdata    (bfm_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .core_rst      (core_rst),
    .core_ready    (core_ready),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_address   (reg_address),
    .reg_wdata     (reg_wdata),
    .reg_done      (reg_done),
    .reg_error     (reg_error),
    .reg_rdata     (reg_rdata),
    .test_mode     (1'b0)
  );

  fec_stats #(
    .LATENCY (256)
  ) u_stats (
    .clk                  (stats_clk),
    .rst                  (core_rst),
    .update_valid         (update_valid),
    .update_onu           (update_onu),
    .update_uncorrectable (update_uncorrectable),
    .update_corrected     (update_corrected),
    .framing_error        (framing_error),
    .slot_overflow        (slot_overflow),
    .queue_overflow       (queue_overflow),
    .reg_valid            (reg_valid),
    .reg_write            (reg_write),
    .reg_address          (reg_address),
    .reg_wdata            (reg_wdata),
    .reg_done             (reg_done),
    .reg_error            (reg_error),
    .reg_rdata            (reg_rdata),
    .soft_enable          (soft_enable),
    .core_ready           (core_ready),
    .busy                 (stats_busy),
    .cnt_ram_0_ce         (cnt_ram_0_ce),
    .cnt_ram_0_we         (cnt_ram_0_we),
    .cnt_ram_0_addr       (cnt_ram_0_addr),
    .cnt_ram_0_wdata      (cnt_ram_0_wdata),
    .cnt_ram_0_rdata      (cnt_ram_0_rdata),
    .cnt_ram_1_ce         (cnt_ram_1_ce),
    .cnt_ram_1_we         (cnt_ram_1_we),
    .cnt_ram_1_addr       (cnt_ram_1_addr),
    .cnt_ram_1_wdata      (cnt_ram_1_wdata),
    .cnt_ram_1_rdata      (cnt_ram_1_rdata)
  );

  fec_ram_cnt u_cnt_ram_0 (
    .clk   (stats_clk),
    .ce    (cnt_ram_0_ce),
    .we    (cnt_ram_0_we),
    .addr  (cnt_ram_0_addr),
    .wdata (cnt_ram_0_wdata),
    .rdata (cnt_ram_0_rdata)
  );

  fec_ram_cnt u_cnt_ram_1 (
    .clk   (stats_clk),
    .ce    (cnt_ram_1_ce),
    .we    (cnt_ram_1_we),
    .addr  (cnt_ram_1_addr),
    .wdata (cnt_ram_1_wdata),
    .rdata (cnt_ram_1_rdata)
  );

  // ----------------------------------------------------------------------
  // Monitors
  // ----------------------------------------------------------------------

  int core_requests  = 0;
  int core_responses = 0;
  int collisions     = 0;
  int gated_edges    = 0;
  bit reg_valid_last = 1'b0;

  always @(posedge core_clk) begin
    if (reg_valid && !reg_valid_last) begin
      core_requests <= core_requests + 1;
    end
    if (reg_done) begin
      core_responses <= core_responses + 1;
    end
    if (u_stats.engine_free && u_stats.queue_count != 3'd0 && u_stats.counter_read) begin
      collisions <= collisions + 1;
      check(u_stats.start_update && !u_stats.start_clear, "counter read taken before a waiting update");
    end
    reg_valid_last <= reg_valid;
  end

  // Ordering across the clock gate: a gated flop must see the value that an
  // ungated flop held before the same edge.
  logic [7:0] probe_core  = '0;
  logic [7:0] probe_gated = '0;
  int         gated_edges_checked = 0;

  always @(posedge core_clk) begin
    probe_core <= probe_core + 8'd1;
  end

  always @(posedge stats_clk) begin
    probe_gated <= probe_core;
    gated_edges <= gated_edges + 1;
  end

  always @(negedge core_clk) begin
    if (gated_edges != gated_edges_checked) begin
      check(probe_gated == probe_core - 8'd1, "gated clock edge out of order with core_clk");
      gated_edges_checked <= gated_edges;
    end
  end

  // AHB protocol: two-cycle ERROR, OKAY while in fab reset
  bit error_first_last = 1'b0;
  int fab_reset_edges  = 0;

  always @(posedge fab_clk) begin
    if (error_first_last) begin
      check(ahb_hreadyout && ahb_hresp, "ERROR first cycle not followed by the second");
    end
    if (ahb_hreadyout && ahb_hresp) begin
      check(error_first_last, "ERROR second cycle without the first");
    end
    error_first_last <= !ahb_hreadyout && ahb_hresp;
    if (!fab_rst_n) begin
      fab_reset_edges <= fab_reset_edges + 1;
    end else begin
      fab_reset_edges <= 0;
    end
    if (fab_reset_edges >= 4) begin
      check(ahb_hreadyout && !ahb_hresp, "slave not idle during fab reset");
    end
  end

  // No unknown control output once the power-up resets have been held for
  // 30 ns (meaningful in a four-state simulator only). The reduction form
  // is used because Icarus mis-evaluates $isunknown of a concatenation.
  bit x_check_enable = 1'b0;

  always @(negedge fab_clk) begin
    if (x_check_enable) begin
      check((^{ahb_hreadyout, ahb_hresp, ahb_hrdata}) !== 1'bx, "unknown AHB output");
    end
  end

  always @(negedge core_clk) begin
    if (x_check_enable) begin
      check((^{reg_valid, reg_done, core_ready, soft_enable, stats_busy, stats_clk}) !== 1'bx, "unknown core control signal");
      check((^{cnt_ram_0_ce, cnt_ram_0_we, cnt_ram_1_ce, cnt_ram_1_we}) !== 1'bx, "unknown counter RAM enable");
    end
  end

  // ----------------------------------------------------------------------
  // AHB master
  // ----------------------------------------------------------------------

  bit          transfer_write   [MAX_TRANSFERS];
  logic [12:0] transfer_address [MAX_TRANSFERS];
  logic [2:0]  transfer_size    [MAX_TRANSFERS];
  logic [31:0] transfer_wdata   [MAX_TRANSFERS];
  bit          transfer_error   [MAX_TRANSFERS];
  logic [31:0] transfer_rdata   [MAX_TRANSFERS];
  int          transfer_cycles  [MAX_TRANSFERS];
  bit          transfer_aborted [MAX_TRANSFERS];
  int          transfer_count;
  int          stall_percent = 0;
  bit          skip_align    = 1'b0;

  task automatic tick_fab();
    @(posedge fab_clk);
    #DRIVE_NS;
  endtask

  task automatic tick_core(input int count);
    repeat (count) begin
      @(posedge core_clk);
    end
    #DRIVE_NS;
  endtask

  task automatic drive_address(input int index);
    if (index < transfer_count) begin
      bfm_hsel   = 1'b1;
      bfm_htrans = HTRANS_NONSEQ;
      bfm_haddr  = transfer_address[index];
      bfm_hwrite = transfer_write[index];
      bfm_hsize  = transfer_size[index];
    end else begin
      bfm_hsel   = 1'b0;
      bfm_htrans = HTRANS_IDLE;
      bfm_haddr  = 13'(random_next());
      bfm_hwrite = 1'(random_next());
      bfm_hsize  = 3'(random_next());
    end
  endtask

  // Pipelined transfers: the next address phase overlaps the last cycle of
  // the current data phase.
  task automatic run_transfers(input int count);
    int          address_index;
    int          data_index;
    bit          hready_now;
    bit          ready_now;
    bit          resp_now;
    logic [31:0] data_now;
    bit          error_started;
    int          guard;

    transfer_count = count;
    for (int i = 0; i < count; i++) begin
      transfer_error[i]   = 1'b0;
      transfer_rdata[i]   = 'x;
      transfer_cycles[i]  = 0;
      transfer_aborted[i] = 1'b1;
    end
    address_index = 0;
    data_index    = -1;
    error_started = 1'b0;
    guard         = 0;

    if (!skip_align) begin
      tick_fab();
    end
    skip_align = 1'b0;
    drive_address(0);

    while (address_index < count || data_index >= 0) begin
      foreign_stall = data_index < 0 && address_index < count && random_range(0, 99) < stall_percent;
      hready_now    = ahb_hreadyout && !foreign_stall;
      ready_now     = ahb_hreadyout;
      resp_now      = ahb_hresp;
      data_now      = ahb_hrdata;
      tick_fab();
      guard = guard + 1;

      if (!fab_rst_n) begin
        foreign_stall = 1'b0;
        transfer_count = 0;
        drive_address(0);
        return;
      end

      if (data_index >= 0) begin
        transfer_cycles[data_index] = transfer_cycles[data_index] + 1;
        if (!ready_now) begin
          check(!error_started, "wait state after the first ERROR cycle");
          error_started = resp_now;
        end else begin
          check(resp_now == error_started, "ERROR response not two cycles long");
          transfer_error[data_index]   = resp_now;
          transfer_rdata[data_index]   = data_now;
          transfer_aborted[data_index] = 1'b0;
        end
      end

      if (hready_now) begin
        error_started = 1'b0;
        if (address_index < count) begin
          data_index    = address_index;
          address_index = address_index + 1;
        end else begin
          data_index = -1;
        end
        if (data_index >= 0 && transfer_write[data_index]) begin
          bfm_hwdata = transfer_wdata[data_index];
        end else begin
          bfm_hwdata = random_next();
        end
        drive_address(address_index);
      end

      if (guard > 5000) begin
        check(1'b0, "AHB transfer never completed");
        foreign_stall = 1'b0;
        transfer_count = 0;
        drive_address(0);
        return;
      end
    end
    foreign_stall = 1'b0;
  endtask

  task automatic set_transfer(input int index, input bit write, input logic [12:0] address, input logic [2:0] size, input logic [31:0] wdata);
    transfer_write[index]   = write;
    transfer_address[index] = address;
    transfer_size[index]    = size;
    transfer_wdata[index]   = wdata;
  endtask

  task automatic ahb_read(input logic [12:0] address, output bit error, output logic [31:0] data);
    set_transfer(0, 1'b0, address, 3'd2, '0);
    run_transfers(1);
    error = transfer_error[0];
    data  = transfer_rdata[0];
  endtask

  task automatic ahb_write(input logic [12:0] address, input logic [31:0] wdata, output bit error);
    set_transfer(0, 1'b1, address, 3'd2, wdata);
    run_transfers(1);
    error = transfer_error[0];
  endtask

  task automatic expect_read(input logic [12:0] address, input logic [31:0] expected, input string what);
    bit          error;
    logic [31:0] data;
    ahb_read(address, error, data);
    check(!error, $sformatf("%s: read of 0x%03h got ERROR", what, address));
    check(error || data === expected, $sformatf("%s: read of 0x%03h returned 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  task automatic expect_write(input logic [12:0] address, input logic [31:0] wdata, input string what);
    bit error;
    ahb_write(address, wdata, error);
    check(!error, $sformatf("%s: write of 0x%03h got ERROR", what, address));
  endtask

  task automatic expect_error(input bit write, input logic [12:0] address, input logic [2:0] size, input string what);
    int requests_before;
    requests_before = core_requests;
    set_transfer(0, write, address, size, random_next());
    run_transfers(1);
    check(transfer_error[0], $sformatf("%s: access to 0x%03h size %0d got OKAY", what, address, size));
    check(core_requests == requests_before, $sformatf("%s: refused access reached the core", what));
  endtask

  function automatic logic [12:0] count_address(input int onu, input int counter);
    return 13'h1000 + 13'(16 * onu + 4 * counter);
  endfunction

  // ----------------------------------------------------------------------
  // Counter model and update driver
  // ----------------------------------------------------------------------

  // Increments sent since the last sweep, and the sum of the values that
  // read-and-clear accesses returned
  typedef longint unsigned count_t;

  count_t          issued   [256][4];
  count_t          returned [256][4];
  bit              traffic_enable = 1'b0;
  int              traffic_onu_low  = 0;
  int              traffic_onu_high = 0;
  int              traffic_gap_low  = 17;
  int              traffic_gap_high = 40;
  int              updates_sent     = 0;
  bit              update_busy      = 1'b0;

  task automatic clear_model();
    for (int onu = 0; onu < 256; onu++) begin
      for (int counter = 0; counter < 4; counter++) begin
        issued[onu][counter]   = 0;
        returned[onu][counter] = 0;
      end
    end
  endtask

  task automatic send_update(input int onu, input bit uncorrectable, input int corrected);
    while (update_busy) begin
      @(posedge core_clk);
    end
    update_busy = 1'b1;
    @(posedge core_clk);
    #DRIVE_NS;
    update_valid         = 1'b1;
    update_onu           = 8'(onu);
    update_uncorrectable = uncorrectable;
    update_corrected     = 5'(corrected);
    @(posedge core_clk);
    #DRIVE_NS;
    update_valid = 1'b0;
    update_busy  = 1'b0;
    updates_sent = updates_sent + 1;
    issued[onu][3] = issued[onu][3] + 1;
    if (uncorrectable) begin
      issued[onu][2] = issued[onu][2] + 1;
    end else if (corrected > 0) begin
      issued[onu][1] = issued[onu][1] + 1;
      issued[onu][0] = issued[onu][0] + count_t'(corrected);
    end
  endtask

  task automatic send_random_update(input int onu);
    bit uncorrectable;
    int corrected;
    uncorrectable = random_range(0, 4) == 0;
    corrected     = uncorrectable ? 0 : random_range(0, 24);
    send_update(onu, uncorrectable, corrected);
  endtask

  // Background updates, paused while the core is in reset or refilling
  int core_quiet_cycles = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_quiet_cycles <= 0;
    end else begin
      core_quiet_cycles <= core_quiet_cycles + 1;
    end
  end

  initial begin
    forever begin
      if (traffic_enable && core_rst_n && core_quiet_cycles > 300) begin
        send_random_update(random_range(traffic_onu_low, traffic_onu_high));
        tick_core(random_range(traffic_gap_low, traffic_gap_high));
      end else begin
        tick_core(1);
      end
    end
  end

  task automatic stop_traffic();
    traffic_enable = 1'b0;
    tick_core(60);
  endtask

  task automatic read_counter(input int onu, input int counter, output bit error, output logic [31:0] value);
    ahb_read(count_address(onu, counter), error, value);
    if (!error) begin
      returned[onu][counter] = returned[onu][counter] + count_t'(value);
    end
  endtask

  // Reads all four counters of an ONU and checks issued == returned
  task automatic check_conservation(input int onu, input string what);
    bit          error;
    logic [31:0] value;
    for (int counter = 0; counter < 4; counter++) begin
      read_counter(onu, counter, error, value);
      check(!error, $sformatf("%s: counter read ERROR", what));
      check(returned[onu][counter] == issued[onu][counter], $sformatf("%s: ONU %0d counter %0d returned %0d in total, %0d issued", what, onu, counter, returned[onu][counter], issued[onu][counter]));
    end
  endtask

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------

  // Asserted at any time, released just after an edge of the port's clock
  realtime core_release = 0;

  task automatic core_reset_pulse(input real length_ns);
    core_rst_n = 1'b0;
    #(length_ns);
    @(posedge core_clk);
    #DRIVE_NS;
    core_rst_n   = 1'b1;
    core_release = $realtime;
    skip_align   = 1'b0;
  endtask

  // The next transfer's address phase is driven in the first fab cycle
  // after release.
  task automatic fab_reset_pulse(input real length_ns);
    fab_rst_n = 1'b0;
    #(length_ns);
    @(posedge fab_clk);
    #DRIVE_NS;
    fab_rst_n  = 1'b1;
    skip_align = 1'b1;
  endtask

  // Polls CTRL from the first cycle on until an access is accepted
  task automatic wait_ready(output int errors, output realtime ready_time);
    bit          error;
    logic [31:0] data;
    errors = 0;
    error  = 1'b1;
    while (error && errors < 2000) begin
      ahb_read(ADDRESS_CTRL, error, data);
      if (error) begin
        errors = errors + 1;
      end
    end
    ready_time = $realtime;
    check(!error, "core never became ready");
  endtask

  // ----------------------------------------------------------------------
  // Latency figures
  // ----------------------------------------------------------------------

  int latency_min [3] = '{1000, 1000, 1000};
  int latency_max [3] = '{0, 0, 0};

  task automatic note_latency(input int kind, input int cycles);
    if (cycles < latency_min[kind]) begin
      latency_min[kind] = cycles;
    end
    if (cycles > latency_max[kind]) begin
      latency_max[kind] = cycles;
    end
  endtask

  // ----------------------------------------------------------------------
  // RAM wrapper check
  // ----------------------------------------------------------------------

  logic        data_wen   = 1'b0;
  logic [6:0]  data_waddr = '0;
  logic [63:0] data_wdata = '0;
  logic [63:0] data_wmask = '0;
  logic        data_ren   = 1'b0;
  logic [6:0]  data_raddr = '0;
  logic [63:0] data_rdata;
  logic        rel_wen    = 1'b0;
  logic [5:0]  rel_waddr  = '0;
  logic [63:0] rel_wdata  = '0;
  logic [63:0] rel_wmask  = '0;
  logic        rel_ren    = 1'b0;
  logic [5:0]  rel_raddr  = '0;
  logic [63:0] rel_rdata;

  fec_ram_data u_data_ram (
    .clk   (core_clk),
    .wen   (data_wen),
    .waddr (data_waddr),
    .wdata (data_wdata),
    .wmask (data_wmask),
    .ren   (data_ren),
    .raddr (data_raddr),
    .rdata (data_rdata)
  );

  fec_ram_rel u_rel_ram (
    .clk   (core_clk),
    .wen   (rel_wen),
    .waddr (rel_waddr),
    .wdata (rel_wdata),
    .wmask (rel_wmask),
    .ren   (rel_ren),
    .raddr (rel_raddr),
    .rdata (rel_rdata)
  );

  task automatic test_ram_wrappers();
    logic [63:0] expected_data [128];
    logic [63:0] expected_rel  [64];
    logic [63:0] word;
    logic [63:0] mask;

    for (int i = 0; i < 128; i++) begin
      expected_data[i] = '0;
    end
    for (int i = 0; i < 64; i++) begin
      expected_rel[i] = '0;
    end

    // Full words first, then random masked writes
    tick_core(1);
    for (int i = 0; i < 128; i++) begin
      data_wen   = 1'b1;
      data_waddr = 7'(i);
      data_wdata = '0;
      data_wmask = '1;
      rel_wen    = i < 64;
      rel_waddr  = 6'(i);
      rel_wdata  = '0;
      rel_wmask  = '1;
      tick_core(1);
    end
    for (int n = 0; n < 400; n++) begin
      word = {random_next(), random_next()};
      mask = {random_next(), random_next()};
      data_wen   = 1'b1;
      data_waddr = 7'(random_next());
      data_wdata = word;
      data_wmask = mask;
      expected_data[data_waddr] = (expected_data[data_waddr] & ~mask) | (word & mask);
      rel_wen    = 1'b1;
      rel_waddr  = 6'(random_next());
      rel_wdata  = ~word;
      rel_wmask  = ~mask;
      expected_rel[rel_waddr] = (expected_rel[rel_waddr] & mask) | (~word & ~mask);
      tick_core(1);
    end
    data_wen = 1'b0;
    rel_wen  = 1'b0;

    // Registered read, output held while the read enable is low
    for (int i = 0; i < 128; i++) begin
      data_ren   = 1'b1;
      data_raddr = 7'(i);
      rel_ren    = 1'b1;
      rel_raddr  = 6'(i);
      tick_core(1);
      data_ren = 1'b0;
      rel_ren  = 1'b0;
      data_raddr = 7'(random_next());
      rel_raddr  = 6'(random_next());
      check(data_rdata === expected_data[i], $sformatf("data RAM word %0d", i));
      check(rel_rdata === expected_rel[i % 64], $sformatf("rel RAM word %0d", i % 64));
      tick_core(2);
      check(data_rdata === expected_data[i], $sformatf("data RAM word %0d not held", i));
    end
  endtask

  // ----------------------------------------------------------------------
  // Reset in every phase of a transfer
  // ----------------------------------------------------------------------

  localparam int RESET_CORE = 0;
  localparam int RESET_FAB  = 1;
  localparam int RESET_BOTH = 2;

  int phase_okay      [3];
  int phase_error     [3];
  int phase_aborted   [3];
  int phase_performed [3];
  int toggle_at_reset [3][2];
  int first_errors_min [3] = '{100000, 100000, 100000};
  int first_errors_max [3] = '{0, 0, 0};

  task automatic reset_in_transfer(input int kind, input bit write, input real offset_ns);
    int          preload;
    int          requests_before;
    int          responses_before;
    int          requests_at_release;
    int          requests_after;
    int          errors;
    realtime     ready_time;
    bit          result_error;
    bit          result_aborted;
    logic [31:0] result_data;
    logic [31:0] value;
    bit          error;
    bit          performed;
    int          onu;

    onu = 60;

    // Known state: CTRL = 1, ONU 60 total = preload, other ONU 60 counters 0
    expect_write(ADDRESS_CTRL, 32'h1, "phase setup");
    for (int counter = 0; counter < 4; counter++) begin
      ahb_read(count_address(onu, counter), error, value);
      check(!error, "phase setup read");
    end
    preload = random_range(1, 3);
    for (int i = 0; i < preload; i++) begin
      send_update(onu, 1'b0, 0);
    end
    tick_core(20);

    // Either value of the request toggle when the reset arrives
    if (random_range(0, 1) == 1) begin
      expect_read(ADDRESS_LATENCY, 32'd256, "phase setup");
    end
    toggle_at_reset[kind][u_ahb.request_toggle] = toggle_at_reset[kind][u_ahb.request_toggle] + 1;

    requests_before  = core_requests;
    responses_before = core_responses;

    fork
      begin
        if (write) begin
          set_transfer(0, 1'b1, ADDRESS_CTRL, 3'd2, 32'h0);
        end else begin
          set_transfer(0, 1'b0, count_address(onu, 3), 3'd2, '0);
        end
        run_transfers(1);
      end
      begin
        tick_fab();
        #(offset_ns);
        if (kind == RESET_CORE) begin
          core_reset_pulse(RESET_NS);
        end else if (kind == RESET_FAB) begin
          fab_reset_pulse(RESET_NS);
        end else if (random_range(0, 1) == 0) begin
          fork
            core_reset_pulse(RESET_NS + real'(random_range(0, 3000)) / 1000.0);
            begin
              #(real'(random_range(0, 15000)) / 1000.0);
              fab_reset_pulse(RESET_NS);
            end
          join
        end else begin
          fork
            begin
              #(real'(random_range(0, 15000)) / 1000.0);
              core_reset_pulse(RESET_NS);
            end
            fab_reset_pulse(RESET_NS + real'(random_range(0, 3000)) / 1000.0);
          join
        end
      end
    join

    result_error   = transfer_error[0];
    result_aborted = transfer_aborted[0];
    result_data    = transfer_rdata[0];
    performed      = core_responses != responses_before;
    requests_at_release = core_requests;
    check(requests_at_release - requests_before <= 1, $sformatf("reset kind %0d offset %.3f: %0d requests for one transfer", kind, offset_ns, requests_at_release - requests_before));

    // First access in the first fab cycle after the last release
    wait_ready(errors, ready_time);
    if (errors < first_errors_min[kind]) begin
      first_errors_min[kind] = errors;
    end
    if (errors > first_errors_max[kind]) begin
      first_errors_max[kind] = errors;
    end
    check(errors >= 1, $sformatf("reset kind %0d offset %.3f: first access after reset accepted", kind, offset_ns));
    if (kind != RESET_FAB) begin
      check(ready_time - core_release >= 256.0 * CORE_PERIOD_NS, "core ready before the sweep could finish");
    end

    // After release only the accepted polling read reaches the core, and
    // nothing more arrives while the bus stays idle.
    requests_after = core_requests;
    check(requests_after - requests_at_release == 1, $sformatf("reset kind %0d offset %.3f: %0d requests after release for one accepted read", kind, offset_ns, requests_after - requests_at_release));
    tick_core(200);
    check(core_requests == requests_after, $sformatf("reset kind %0d offset %.3f: request forged after reset", kind, offset_ns));

    if (result_aborted) begin
      phase_aborted[kind] = phase_aborted[kind] + 1;
      check(kind != RESET_CORE, "core reset alone abandoned an AHB transfer");
    end else if (result_error) begin
      phase_error[kind] = phase_error[kind] + 1;
    end else begin
      phase_okay[kind] = phase_okay[kind] + 1;
      check(performed, $sformatf("reset kind %0d offset %.3f: OKAY without a core response", kind, offset_ns));
      if (!write) begin
        check(result_data == 32'(preload), $sformatf("reset kind %0d offset %.3f: OKAY read returned %0d, expected %0d", kind, offset_ns, result_data, preload));
      end
    end
    if (performed) begin
      phase_performed[kind] = phase_performed[kind] + 1;
    end

    // Outcome in the core
    if (kind == RESET_FAB) begin
      ahb_read(ADDRESS_CTRL, error, value);
      check(!error && value == (write && performed ? 32'h0 : 32'h1), $sformatf("fab reset offset %.3f: CTRL %0d after a write, performed %0d", offset_ns, value, performed));
      ahb_read(count_address(onu, 3), error, value);
      check(!error && value == (!write && performed ? 32'h0 : 32'(preload)), $sformatf("fab reset offset %.3f: total %0d, preload %0d, performed %0d", offset_ns, value, preload, performed));
    end else begin
      expect_read(ADDRESS_CTRL, 32'h1, "CTRL after core reset");
      expect_read(count_address(onu, 3), 32'h0, "counter after core reset");
    end
    for (int counter = 0; counter < 3; counter++) begin
      expect_read(count_address(onu, counter), 32'h0, "untouched counter");
    end
  endtask

  // ----------------------------------------------------------------------
  // Test sequence
  // ----------------------------------------------------------------------

  initial begin
    bit          error;
    logic [31:0] value;
    int          errors;
    int          requests_before;
    int          edges_before;
    realtime     ready_time;
    realtime     release_time;
    int          onu;

    #0.0102;
    clear_model();

    // Power-up: both resets, fab released first
    #30.0;
    x_check_enable = 1'b1;
    #(RESET_NS - 27.0);
    @(posedge fab_clk);
    #DRIVE_NS;
    fab_rst_n = 1'b1;
    #7.3;
    @(posedge core_clk);
    #DRIVE_NS;
    core_rst_n   = 1'b1;
    release_time = $realtime;

    // --------------------------------------------------------------------
    $display("[%t] accesses during the sweep", $realtime);
    wait_ready(errors, ready_time);
    check(errors > 20, $sformatf("only %0d refused accesses during the sweep", errors));
    check(ready_time - release_time >= 256.0 * CORE_PERIOD_NS, "ready before the sweep ended");
    $display("    %0d accesses refused, ready %.1f ns after core reset release", errors, ready_time - release_time);

    // --------------------------------------------------------------------
    $display("[%t] RAM wrappers", $realtime);
    test_ram_wrappers();

    // --------------------------------------------------------------------
    $display("[%t] register reset values and access", $realtime);
    expect_read(ADDRESS_CTRL, 32'h1, "CTRL reset value");
    expect_read(ADDRESS_STATUS, 32'h0, "STATUS reset value");
    expect_read(ADDRESS_LATENCY, 32'd256, "LATENCY");
    check(soft_enable == 1'b1, "soft_enable after reset");
    expect_write(ADDRESS_CTRL, 32'hffff_fffe, "CTRL write");
    expect_read(ADDRESS_CTRL, 32'h0, "CTRL reserved bits");
    check(soft_enable == 1'b0, "soft_enable after clearing CTRL");
    expect_write(ADDRESS_CTRL, 32'h1, "CTRL write");
    expect_read(ADDRESS_CTRL, 32'h1, "CTRL");
    check(soft_enable == 1'b1, "soft_enable after setting CTRL");

    @(posedge core_clk);
    #DRIVE_NS;
    framing_error = 1'b1;
    @(posedge core_clk);
    #DRIVE_NS;
    framing_error = 1'b0;
    expect_read(ADDRESS_STATUS, 32'h1, "STATUS framing_error");
    tick_core(3);
    slot_overflow = 1'b1;
    tick_core(1);
    slot_overflow  = 1'b0;
    queue_overflow = 1'b1;
    tick_core(1);
    queue_overflow = 1'b0;
    expect_read(ADDRESS_STATUS, 32'h7, "STATUS all set");
    expect_write(ADDRESS_STATUS, 32'h2, "STATUS clear slot_overflow");
    expect_read(ADDRESS_STATUS, 32'h5, "STATUS after clearing one bit");
    expect_write(ADDRESS_STATUS, 32'hffff_ffff, "STATUS clear all");
    expect_read(ADDRESS_STATUS, 32'h0, "STATUS after clearing");
    expect_write(ADDRESS_STATUS, 32'h0, "STATUS write of zero");

    for (int i = 0; i < 20; i++) begin
      set_transfer(0, 1'b0, ADDRESS_CTRL, 3'd2, '0);
      run_transfers(1);
      note_latency(0, transfer_cycles[0]);
      set_transfer(0, 1'b1, ADDRESS_CTRL, 3'd2, 32'h1);
      run_transfers(1);
      note_latency(1, transfer_cycles[0]);
      set_transfer(0, 1'b0, count_address(i, 0), 3'd2, '0);
      run_transfers(1);
      note_latency(2, transfer_cycles[0]);
    end

    // --------------------------------------------------------------------
    $display("[%t] refused accesses", $realtime);
    onu = 33;
    for (int i = 0; i < 5; i++) begin
      send_update(onu, 1'b0, 7);
    end
    tick_core(30);
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        expect_error(1'b0, ADDRESS_CTRL, 3'(size), "sub-word or wide read");
        expect_error(1'b1, ADDRESS_CTRL, 3'(size), "sub-word or wide write");
        expect_error(1'b0, count_address(onu, 0), 3'(size), "sub-word counter read");
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(1'b0, ADDRESS_CTRL + 13'(offset), 3'd2, "unaligned read");
      expect_error(1'b1, ADDRESS_STATUS + 13'(offset), 3'd2, "unaligned write");
      expect_error(1'b0, count_address(onu, 3) + 13'(offset), 3'd2, "unaligned counter read");
    end
    expect_error(1'b0, 13'h00c, 3'd2, "unmapped read");
    expect_error(1'b1, 13'h010, 3'd2, "unmapped write");
    expect_error(1'b0, 13'h0ffc, 3'd2, "unmapped read");
    expect_error(1'b0, 13'h0800, 3'd2, "unmapped read");
    expect_error(1'b1, ADDRESS_LATENCY, 3'd2, "write to LATENCY");
    expect_error(1'b1, count_address(onu, 1), 3'd2, "write to COUNT");
    expect_error(1'b1, count_address(255, 3), 3'd2, "write to COUNT");
    expect_read(ADDRESS_LATENCY, 32'd256, "LATENCY after refused write");
    check_conservation(onu, "counters after refused accesses");

    // --------------------------------------------------------------------
    $display("[%t] pipelined transfers with foreign wait states", $realtime);
    for (int round = 0; round < 40; round++) begin
      int          count;
      bit          expected_error [MAX_TRANSFERS];
      logic [31:0] expected_data  [MAX_TRANSFERS];
      bit          ctrl_value;
      int          choice;
      count         = random_range(2, 12);
      stall_percent = random_range(0, 60);
      ctrl_value    = soft_enable;
      for (int i = 0; i < count; i++) begin
        choice = random_range(0, 5);
        expected_error[i] = 1'b0;
        expected_data[i]  = 'x;
        case (choice)
          0: begin
            set_transfer(i, 1'b1, ADDRESS_CTRL, 3'd2, 32'(random_range(0, 1)));
            ctrl_value = transfer_wdata[i][0];
          end
          1: begin
            set_transfer(i, 1'b0, ADDRESS_CTRL, 3'd2, '0);
            expected_data[i] = {31'd0, ctrl_value};
          end
          2: begin
            set_transfer(i, 1'b0, ADDRESS_LATENCY, 3'd2, '0);
            expected_data[i] = 32'd256;
          end
          3: begin
            set_transfer(i, 1'b0, count_address(200, 0), 3'd2, '0);
            expected_data[i] = 32'd0;
          end
          4: begin
            set_transfer(i, 1'b0, ADDRESS_CTRL + 13'd2, 3'd2, '0);
            expected_error[i] = 1'b1;
          end
          default: begin
            set_transfer(i, 1'b1, count_address(7, 2), 3'd2, '0);
            expected_error[i] = 1'b1;
          end
        endcase
      end
      run_transfers(count);
      for (int i = 0; i < count; i++) begin
        check(!transfer_aborted[i] && transfer_error[i] == expected_error[i], $sformatf("pipelined round %0d transfer %0d response", round, i));
        if (!expected_error[i] && !transfer_write[i]) begin
          check(transfer_rdata[i] === expected_data[i], $sformatf("pipelined round %0d transfer %0d data 0x%08h", round, i, transfer_rdata[i]));
        end
      end
    end
    stall_percent = 0;
    expect_write(ADDRESS_CTRL, 32'h1, "CTRL restore");

    // --------------------------------------------------------------------
    $display("[%t] counter updates", $realtime);
    for (int i = 0; i < 200; i++) begin
      send_random_update(random_range(100, 107));
      tick_core(random_range(17, 30));
    end
    tick_core(40);
    for (int onu_index = 100; onu_index < 108; onu_index++) begin
      check_conservation(onu_index, "counter values");
    end

    // --------------------------------------------------------------------
    $display("[%t] read-and-clear racing updates of the same ONU", $realtime);
    traffic_onu_low  = 17;
    traffic_onu_high = 18;
    traffic_gap_low  = 5;
    traffic_gap_high = 30;
    traffic_enable   = 1'b1;
    for (int i = 0; i < 600; i++) begin
      read_counter(random_range(17, 18), random_range(0, 3), error, value);
      check(!error, "counter read during updates");
    end
    stop_traffic();
    check_conservation(17, "race");
    check_conservation(18, "race");
    $display("    %0d updates and reads ready in the same cycle", collisions);
    check(collisions > 0, "no update met a counter read in the same cycle");

    // --------------------------------------------------------------------
    $display("[%t] saturation", $realtime);
    u_cnt_ram_0.u_macro.mem[90] = {32'hffff_fffe, 32'hffff_fff0};
    u_cnt_ram_1.u_macro.mem[90] = {32'hffff_fffd, 32'hffff_ffff};
    for (int i = 0; i < 4; i++) begin
      send_update(90, 1'b0, 20);
    end
    send_update(90, 1'b1, 0);
    tick_core(30);
    expect_read(count_address(90, 0), 32'hffff_ffff, "corrected symbols saturate");
    expect_read(count_address(90, 1), 32'hffff_ffff, "corrected codewords saturate");
    expect_read(count_address(90, 2), 32'hffff_ffff, "uncorrectable saturates");
    expect_read(count_address(90, 3), 32'hffff_ffff, "total saturates");
    for (int counter = 0; counter < 4; counter++) begin
      expect_read(count_address(90, counter), 32'h0, "saturated counter cleared");
    end
    for (int counter = 0; counter < 4; counter++) begin
      issued[90][counter]   = 0;
      returned[90][counter] = 0;
    end

    // --------------------------------------------------------------------
    $display("[%t] clock gate closes when idle", $realtime);
    tick_core(20);
    edges_before = gated_edges;
    tick_core(200);
    check(gated_edges == edges_before, $sformatf("counter clock ran %0d edges while idle", gated_edges - edges_before));
    send_update(91, 1'b0, 3);
    tick_core(20);
    check(gated_edges > edges_before, "counter clock did not run for an update");

    // --------------------------------------------------------------------
    $display("[%t] fab reset alone with the request toggle at 1", $realtime);
    onu = 40;
    for (int i = 0; i < 5; i++) begin
      send_update(onu, 1'b0, 2);
    end
    tick_core(30);
    if (u_ahb.request_toggle == 1'b1) begin
      expect_read(ADDRESS_LATENCY, 32'd256, "toggle parity");
    end
    read_counter(onu, 3, error, value);
    check(!error && value == 32'd5, "total before fab reset");
    check(u_ahb.request_toggle == 1'b1, "request toggle not at 1 before fab reset");
    for (int i = 0; i < 3; i++) begin
      send_update(onu, 1'b0, 2);
    end
    tick_core(30);
    requests_before = core_requests;
    #(real'(random_range(0, 2500)) / 1000.0);
    fab_reset_pulse(RESET_NS);
    check(core_requests == requests_before, "request reached the core during fab reset");

    // Back-to-back reads from the first cycle after release: the address
    // phases at fab edges 1 and 3 are refused, the one at edge 5 is accepted.
    for (int i = 0; i < 4; i++) begin
      set_transfer(i, 1'b0, ADDRESS_CTRL, 3'd2, '0);
    end
    run_transfers(4);
    if (fab_period_ps == 2500) begin
      check(transfer_error[0] && transfer_error[1], "access in the first four fab cycles after fab reset accepted");
      check(!transfer_error[2] && !transfer_error[3], "access from the fifth fab cycle after fab reset refused");
    end
    check(transfer_error[0], "access in the first fab cycle after fab reset accepted");
    for (int i = 0; i < 4; i++) begin
      if (!transfer_error[i]) begin
        requests_before = requests_before + 1;
      end
    end
    wait_ready(errors, ready_time);
    check(core_requests == requests_before + 1, "forged request after fab reset");
    check_conservation(onu, "no counter cleared by fab reset");

    // One read sampled at fab edge 1 to 6 after release
    for (int edge_index = 1; edge_index <= 6; edge_index++) begin
      fab_reset_pulse(RESET_NS);
      repeat (edge_index - 1) begin
        tick_fab();
      end
      skip_align = 1'b1;
      ahb_read(ADDRESS_CTRL, error, value);
      if (fab_period_ps == 2500) begin
        check(error == (edge_index <= 4), $sformatf("read sampled at fab edge %0d after fab reset: ERROR %0d", edge_index, error));
      end else if (edge_index == 1) begin
        check(error, "read sampled at the first fab edge after fab reset accepted");
      end
    end

    // --------------------------------------------------------------------
    $display("[%t] core reset alone during a pending counter read", $realtime);
    onu = 41;
    for (int i = 0; i < 4; i++) begin
      send_update(onu, 1'b0, 1);
    end
    tick_core(30);
    requests_before = core_requests;
    fork
      begin
        ahb_read(count_address(onu, 3), error, value);
      end
      begin
        tick_fab();
        repeat (3) begin
          tick_fab();
        end
        check(ahb_hreadyout == 1'b0, "counter read not pending at core reset");
        core_reset_pulse(RESET_NS);
        release_time = $realtime;
      end
    join
    check(error, "pending read completed with OKAY across core reset");
    tick_core(300);
    check(core_requests <= requests_before + 1, "forged request after core reset");
    requests_before = core_requests;
    wait_ready(errors, ready_time);
    check(ready_time - release_time >= 256.0 * CORE_PERIOD_NS, "ready before the sweep ended");
    check(core_requests == requests_before + 1, "forged request after core reset");
    clear_model();
    for (int counter = 0; counter < 4; counter++) begin
      expect_read(count_address(onu, counter), 32'h0, "counter after core reset");
    end
    expect_read(ADDRESS_CTRL, 32'h1, "CTRL after core reset");

    // --------------------------------------------------------------------
    $display("[%t] updates queued during the sweep", $realtime);
    core_reset_pulse(RESET_NS);
    tick_core(3);
    for (int i = 0; i < 4; i++) begin
      send_update(250, 1'b0, 3);
      tick_core(15);
    end
    check(u_stats.sweep_done == 1'b0, "sweep ended before the queued updates");
    wait_ready(errors, ready_time);
    check_conservation(250, "updates queued during the sweep");
    expect_read(ADDRESS_STATUS, 32'h0, "no queue overflow");

    core_reset_pulse(RESET_NS);
    clear_model();
    tick_core(3);
    for (int i = 0; i < 5; i++) begin
      send_update(251, 1'b1, 0);
    end
    wait_ready(errors, ready_time);
    expect_read(count_address(251, 3), 32'd4, "fifth update beyond the queue dropped");
    expect_read(ADDRESS_STATUS, 32'h4, "queue overflow flagged");
    expect_write(ADDRESS_STATUS, 32'h4, "STATUS clear");
    clear_model();

    // --------------------------------------------------------------------
    $display("[%t] resets in every phase of a transfer", $realtime);
    traffic_onu_low  = 120;
    traffic_onu_high = 130;
    traffic_gap_low  = 17;
    traffic_gap_high = 60;
    traffic_enable   = 1'b1;
    for (int kind = 0; kind < 3; kind++) begin
      for (int write = 0; write < 2; write++) begin
        for (int step = 0; step < 90; step++) begin
          reset_in_transfer(kind, write[0], real'(step) * 0.31 + real'(random_range(0, 300)) / 1000.0);
        end
      end
      $display("    reset kind %0d: %0d OKAY, %0d ERROR, %0d abandoned, %0d performed in the core, %0d to %0d refused accesses after release, toggle 0/1 %0d/%0d",
               kind, phase_okay[kind], phase_error[kind], phase_aborted[kind], phase_performed[kind], first_errors_min[kind], first_errors_max[kind],
               toggle_at_reset[kind][0], toggle_at_reset[kind][1]);
      check(toggle_at_reset[kind][0] > 0 && toggle_at_reset[kind][1] > 0, "request toggle value at reset not varied");
    end
    check(phase_error[RESET_CORE] > 0 && phase_okay[RESET_CORE] > 0, "core reset sweep missed a case");
    check(phase_aborted[RESET_FAB] > 0 && phase_okay[RESET_FAB] > 0, "fab reset sweep missed a case");
    check(phase_aborted[RESET_BOTH] + phase_error[RESET_BOTH] > 0, "reset of both domains never met a pending transfer");
    stop_traffic();

    // --------------------------------------------------------------------
    $display("[%t] both resets together, then traffic", $realtime);
    fork
      core_reset_pulse(RESET_NS);
      fab_reset_pulse(RESET_NS);
    join
    wait_ready(errors, ready_time);
    clear_model();
    traffic_onu_low  = 0;
    traffic_onu_high = 3;
    traffic_gap_low  = 10;
    traffic_gap_high = 40;
    traffic_enable   = 1'b1;
    for (int i = 0; i < 300; i++) begin
      read_counter(random_range(0, 3), random_range(0, 3), error, value);
      check(!error, "counter read after both resets");
    end
    stop_traffic();
    for (int onu_index = 0; onu_index < 4; onu_index++) begin
      check_conservation(onu_index, "after both resets");
    end

    // --------------------------------------------------------------------
    $display("[%t] summary", $realtime);
    $display("    data phase in fab cycles: CTRL read %0d..%0d, CTRL write %0d..%0d, COUNT read %0d..%0d",
             latency_min[0], latency_max[0], latency_min[1], latency_max[1], latency_min[2], latency_max[2]);
    $display("    %0d updates, %0d core requests, %0d gated edges checked", updates_sent, core_requests, gated_edges_checked);
    if (failures == 0) begin
      $display("TEST PASSED");
    end else begin
      $display("TEST FAILED: %0d failures", failures);
      $fatal(1, "fec_regs_tb failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $display("TEST FAILED: watchdog");
    $fatal(1, "fec_regs_tb watchdog");
  end

endmodule

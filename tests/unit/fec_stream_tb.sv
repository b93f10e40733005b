// ----------------------------------------------------------------------
// fec_stream_tb.sv   Unit testbench of the input and output stream units
// ----------------------------------------------------------------------

module fec_stream_tb;

  import fec_pkg::*;

  localparam int LATENCY         = 256;
  localparam int FY_LAT          = 2;
  localparam int ALIGN           = 2;
  localparam int AGE_WIDTH       = 9;
  localparam int TIME_WIDTH      = 10;
  localparam int LAUNCH_ADVANCE  = ALIGN + 3;
  localparam int REQUEST_ADVANCE = ALIGN + 2;
  localparam int DECODE_MIN      = 59;

  // Decode times of the lane stand-in, load to winner in store
  localparam int LANE_SOFT = 125;
  localparam int LANE_HARD = 33;

  // ----------------------------------------------------------------------
  // Clock and reset
  // ----------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst_n_port = 1'b0;
  logic rst;
  int   edge_count = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  fec_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_port),
    .test_mode (1'b0),
    .rst_out   (rst)
  );

  // ----------------------------------------------------------------------
  // Units under test
  // ----------------------------------------------------------------------
  logic        pcs_valid = 1'b0;
  logic [15:0] pcs_data = '0;
  logic [7:0]  pcs_rel = '0;
  logic        pcs_second_valid = 1'b0;
  logic        pcs_cw_start = 1'b0;
  logic        pcs_burst_end = 1'b0;
  logic [7:0]  pcs_onu = '0;
  logic        pcs_fec = 1'b0;
  logic        soft_enable = 1'b1;

  logic        beat_valid;
  logic        beat_first;
  logic        beat_pair;
  logic [7:0]  beat_a;
  logic [7:0]  beat_b;
  logic [3:0]  beat_rel_a;
  logic [3:0]  beat_rel_b;
  logic [7:0]  beat_index;
  logic        data_wen;
  logic [6:0]  data_waddr;
  logic [63:0] data_wdata;
  logic [63:0] data_wmask;
  logic        rel_wen;
  logic [5:0]  rel_waddr;
  logic [63:0] rel_wdata;
  logic [63:0] rel_wmask;
  logic        close_valid;
  logic        close_fec;
  logic        close_discard;
  logic [1:0]  close_slot;
  logic        close_gen;
  logic [7:0]  close_n;
  logic [7:0]  close_onu;
  logic        close_soft;
  logic [AGE_WIDTH-1:0] close_age;
  logic        framing_error;
  logic        slot_overflow;
  logic [3:0]  slot_release;

  fec_input #(
    .AGE_WIDTH (AGE_WIDTH)
  ) u_input (
    .clk              (clk),
    .rst              (rst),
    .pcs_valid        (pcs_valid),
    .pcs_data         (pcs_data),
    .pcs_rel          (pcs_rel),
    .pcs_second_valid (pcs_second_valid),
    .pcs_cw_start     (pcs_cw_start),
    .pcs_burst_end    (pcs_burst_end),
    .pcs_onu          (pcs_onu),
    .pcs_fec          (pcs_fec),
    .soft_enable      (soft_enable),
    .slot_release     (slot_release),
    .beat_valid       (beat_valid),
    .beat_first       (beat_first),
    .beat_pair        (beat_pair),
    .beat_a           (beat_a),
    .beat_b           (beat_b),
    .beat_rel_a       (beat_rel_a),
    .beat_rel_b       (beat_rel_b),
    .beat_index       (beat_index),
    .data_wen         (data_wen),
    .data_waddr       (data_waddr),
    .data_wdata       (data_wdata),
    .data_wmask       (data_wmask),
    .rel_wen          (rel_wen),
    .rel_waddr        (rel_waddr),
    .rel_wdata        (rel_wdata),
    .rel_wmask        (rel_wmask),
    .close_valid      (close_valid),
    .close_fec        (close_fec),
    .close_discard    (close_discard),
    .close_slot       (close_slot),
    .close_gen        (close_gen),
    .close_n          (close_n),
    .close_onu        (close_onu),
    .close_soft       (close_soft),
    .close_age        (close_age),
    .framing_error    (framing_error),
    .slot_overflow    (slot_overflow)
  );

  logic [255:0] syn;
  logic [127:0] rank_index;

  fec_syndrome u_syndrome (
    .clk        (clk),
    .beat_valid (beat_valid),
    .beat_first (beat_first),
    .beat_pair  (beat_pair),
    .beat_a     (beat_a),
    .beat_b     (beat_b),
    .syn        (syn)
  );

  fec_ranker u_ranker (
    .clk        (clk),
    .beat_valid (beat_valid),
    .beat_first (beat_first),
    .beat_pair  (beat_pair),
    .beat_rel_a (beat_rel_a),
    .beat_rel_b (beat_rel_b),
    .beat_index (beat_index),
    .rank_index (rank_index)
  );

  logic         eng_ready;
  logic         eng_start;
  logic [1:0]   eng_slot;
  logic         eng_gen;
  logic [7:0]   eng_n;
  logic         eng_soft;
  logic [255:0] eng_syn;
  logic [127:0] eng_rank_index;
  logic         fy_expect;
  logic [1:0]   fy_expect_slot;
  logic         fy_expect_gen;
  logic         queue_overflow;
  logic         out_valid;
  logic [1:0]   out_slot;
  logic [6:0]   out_beat;
  logic         out_first;
  logic         out_last;
  logic         out_single;
  logic         out_fec;
  logic [7:0]   out_onu;
  logic [7:0]   out_pos;

  fec_sched #(
    .LATENCY         (LATENCY),
    .AGE_WIDTH       (AGE_WIDTH),
    .TIME_WIDTH      (TIME_WIDTH),
    .LAUNCH_ADVANCE  (LAUNCH_ADVANCE),
    .REQUEST_ADVANCE (REQUEST_ADVANCE),
    .DECODE_MIN      (DECODE_MIN)
  ) u_sched (
    .clk            (clk),
    .rst            (rst),
    .close_valid    (close_valid),
    .close_fec      (close_fec),
    .close_discard  (close_discard),
    .close_slot     (close_slot),
    .close_gen      (close_gen),
    .close_n        (close_n),
    .close_onu      (close_onu),
    .close_soft     (close_soft),
    .close_age      (close_age),
    .syn            (syn),
    .rank_index     (rank_index),
    .eng_ready      (eng_ready),
    .eng_start      (eng_start),
    .eng_slot       (eng_slot),
    .eng_gen        (eng_gen),
    .eng_n          (eng_n),
    .eng_soft       (eng_soft),
    .eng_syn        (eng_syn),
    .eng_rank_index (eng_rank_index),
    .fy_expect      (fy_expect),
    .fy_expect_slot (fy_expect_slot),
    .fy_expect_gen  (fy_expect_gen),
    .slot_release   (slot_release),
    .queue_overflow (queue_overflow),
    .out_valid      (out_valid),
    .out_slot       (out_slot),
    .out_beat       (out_beat),
    .out_first      (out_first),
    .out_last       (out_last),
    .out_single     (out_single),
    .out_fec        (out_fec),
    .out_onu        (out_onu),
    .out_pos        (out_pos)
  );

  logic        data_ren;
  logic [6:0]  data_raddr;
  logic [63:0] data_rdata;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] rel_rdata;
  // verilator lint_on UNUSEDSIGNAL

  fec_ram_data u_data_ram (
    .clk   (clk),
    .wen   (data_wen),
    .waddr (data_waddr),
    .wdata (data_wdata),
    .wmask (data_wmask),
    .ren   (data_ren),
    .raddr (data_raddr),
    .rdata (data_rdata)
  );

  logic       rel_ren = 1'b0;
  logic [5:0] rel_raddr = '0;

  fec_ram_rel u_rel_ram (
    .clk   (clk),
    .wen   (rel_wen),
    .waddr (rel_waddr),
    .wdata (rel_wdata),
    .wmask (rel_wmask),
    .ren   (rel_ren),
    .raddr (rel_raddr),
    .rdata (rel_rdata)
  );

  logic        fy_req_valid;
  logic [1:0]  fy_req_slot;
  logic        fy_req_first;
  logic [7:0]  fy_req_pos;
  logic [15:0] fy_err;
  logic        fy_decoded;
  logic        fy_uncorrectable;
  logic [2:0]  fy_trial;
  logic [4:0]  fy_corrected;
  logic        fy_release;
  logic [1:0]  fy_release_slot;
  logic        stat_valid;
  logic [7:0]  stat_onu;
  logic        stat_bad;
  logic [4:0]  stat_corrected;
  logic        dfr_valid;
  logic [15:0] dfr_data;
  logic        dfr_first;
  logic        dfr_last;
  logic        dfr_single;
  logic [1:0]  dfr_tag;
  logic [7:0]  dfr_onu;
  logic        dfr_fec;
  logic        dfr_uncorrectable;
  logic        dfr_not_decoded;
  logic [4:0]  dfr_corrected;
  logic [2:0]  dfr_trial;

  fec_output #(
    .FY_LAT (FY_LAT),
    .ALIGN  (ALIGN)
  ) u_output (
    .clk               (clk),
    .rst               (rst),
    .beat_valid        (out_valid),
    .beat_slot         (out_slot),
    .beat_number       (out_beat),
    .beat_first        (out_first),
    .beat_last         (out_last),
    .beat_single       (out_single),
    .beat_fec          (out_fec),
    .beat_onu          (out_onu),
    .beat_pos          (out_pos),
    .data_ren          (data_ren),
    .data_raddr        (data_raddr),
    .data_rdata        (data_rdata),
    .fy_req_valid      (fy_req_valid),
    .fy_req_slot       (fy_req_slot),
    .fy_req_first      (fy_req_first),
    .fy_req_pos        (fy_req_pos),
    .fy_err            (fy_err),
    .fy_decoded        (fy_decoded),
    .fy_uncorrectable  (fy_uncorrectable),
    .fy_trial          (fy_trial),
    .fy_corrected      (fy_corrected),
    .fy_release        (fy_release),
    .fy_release_slot   (fy_release_slot),
    .stat_valid        (stat_valid),
    .stat_onu          (stat_onu),
    .stat_bad          (stat_bad),
    .stat_corrected    (stat_corrected),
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
    .dfr_trial         (dfr_trial)
  );

  // ----------------------------------------------------------------------
  // Expected codewords
  // ----------------------------------------------------------------------
  class Codeword;
    int       n;
    bit       fec;
    bit       soft_on;
    int       onu;
    bit       discard;
    bit       uncorrectable;
    int       end_edge;
    int       errors;
    bit [7:0] sent [248];
    bit [7:0] clean [248];
    bit [3:0] rel [248];
    int       out_beats;
    int       beat;
    bit       decoded;
    bit       seen;
    int       spacing_wait;
  endclass

  Codeword closed_list [$];
  Codeword lane_list [$];
  Codeword slot_owner [4];
  Codeword active [4];

  int failures = 0;
  int outputs_done = 0;
  int not_decoded_count = 0;
  int skipped_count = 0;
  int framing_count = 0;
  int overflow_count = 0;
  int queue_full_count = 0;

  task automatic fail(input string message);
    failures++;
    if (failures < 20) begin
      $display("FAIL edge %0d: %s", edge_count, message);
    end
  endtask

  function automatic bit [255:0] syndromes_of(Codeword cw);
    bit [255:0] result;
    for (int m = 0; m < 32; m++) begin
      bit [7:0] value;
      value = 8'h00;
      for (int i = 0; i < cw.n; i++) begin
        value = gf_mul(value, gf_alpha_pow(m)) ^ cw.sent[i];
      end
      result[8*m +: 8] = value;
    end
    return result;
  endfunction

  function automatic bit [127:0] ranks_of(Codeword cw);
    bit [127:0] result;
    int         count;
    count = 0;
    for (int r = 0; r < 16; r++) begin
      for (int i = 0; i < cw.n; i++) begin
        if (cw.rel[i] == 4'(r) && count < 16) begin
          result[8*count +: 8] = 8'(i);
          count++;
        end
      end
    end
    return result;
  endfunction

  // ----------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------
  // Line rate is 1.3824 symbols per cycle: a beat goes out when the
  // accumulated credit reaches two symbols.
  real credit = 0.0;
  int  rate_mode = 0;

  // Decode spacing recursion of the input contract
  int  last_end_edge = -1;
  int  last_wait = 0;
  int  largest_wait = 0;

  task automatic wait_slot();
    if (rate_mode == 0) begin
      while (credit < 2.0) begin
        @(negedge clk);
        pcs_valid = 1'b0;
        credit = credit + 1.3824;
      end
      credit = credit - 2.0;
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      pcs_valid        = 1'b0;
      pcs_data         = '0;
      pcs_rel          = '0;
      pcs_second_valid = 1'b0;
      pcs_cw_start     = 1'b0;
      pcs_burst_end    = 1'b0;
    end
    credit = 0.0;
  endtask

  function automatic Codeword make_codeword(input int n, input bit fec, input int onu, input int errors);
    Codeword cw;
    cw = new();
    cw.n = n;
    cw.fec = fec;
    cw.onu = onu;
    cw.soft_on = soft_enable;
    cw.discard = fec && (n < 33);
    cw.errors = 0;
    cw.out_beats = fec ? (n - 31) / 2 : (n + 1) / 2;
    for (int i = 0; i < n; i++) begin
      cw.clean[i] = 8'($urandom);
      cw.sent[i] = cw.clean[i];
      cw.rel[i] = 4'($urandom_range(4, 15));
    end
    if (fec) begin
      for (int e = 0; e < errors; e++) begin
        int position;
        position = $urandom_range(0, n - 1);
        if (cw.sent[position] == cw.clean[position]) begin
          cw.sent[position] = cw.clean[position] ^ 8'($urandom_range(1, 255));
          cw.rel[position] = 4'($urandom_range(0, 3));
          cw.errors++;
        end
      end
    end
    cw.uncorrectable = fec && ($urandom_range(0, 9) == 0);
    return cw;
  endfunction

  // Sends one beat; symbols i and i+1 of cw
  task automatic send_beat(Codeword cw, input int i, input bit first, input bit burst_end);
    wait_slot();
    @(negedge clk);
    if (rate_mode == 0) begin
      credit = credit + 1.3824;
    end
    pcs_valid        = 1'b1;
    pcs_data[7:0]    = cw.sent[i];
    pcs_rel[3:0]     = cw.rel[i];
    pcs_second_valid = (i + 1 < cw.n);
    pcs_data[15:8]   = (i + 1 < cw.n) ? cw.sent[i+1] : 8'($urandom);
    pcs_rel[7:4]     = (i + 1 < cw.n) ? cw.rel[i+1] : 4'($urandom);
    pcs_cw_start     = first;
    pcs_burst_end    = burst_end;
    pcs_onu          = 8'(cw.onu);
    pcs_fec          = cw.fec;
    if (i + 2 >= cw.n) begin
      cw.end_edge = edge_count + 1;
      closed_list.push_back(cw);
      if (cw.fec && !cw.discard) begin
        cw.spacing_wait = last_end_edge < 0 ? 0 : last_wait + 125 - (cw.end_edge - last_end_edge);
        if (cw.spacing_wait < 0) begin
          cw.spacing_wait = 0;
        end
        last_end_edge = cw.end_edge;
        last_wait = cw.spacing_wait;
        if (cw.spacing_wait > largest_wait) begin
          largest_wait = cw.spacing_wait;
        end
      end
    end
    if (rate_mode == 2 && $urandom_range(0, 3) == 0) begin
      @(negedge clk);
      pcs_valid = 1'b0;
    end
  endtask

  // FEC burst made of the given codeword lengths
  task automatic send_fec_burst(input int lengths [$], input int onu, input int errors);
    for (int c = 0; c < lengths.size(); c++) begin
      Codeword cw;
      cw = make_codeword(lengths[c], 1'b1, onu, errors);
      for (int i = 0; i < cw.n; i += 2) begin
        send_beat(cw, i, i == 0, (c == lengths.size() - 1) && (i + 2 >= cw.n));
      end
    end
    idle(32 + $urandom_range(0, 8));
  endtask

  // Burst without FEC, cut into blocks of 248 by the unit
  task automatic send_plain_burst(input int symbols, input int onu);
    int left;
    left = symbols;
    while (left > 0) begin
      Codeword cw;
      int      block;
      block = (left > 248) ? 248 : left;
      cw = make_codeword(block, 1'b0, onu, 0);
      for (int i = 0; i < cw.n; i += 2) begin
        send_beat(cw, i, (left == symbols) && (i == 0), (left == block) && (i + 2 >= cw.n));
      end
      left = left - block;
    end
    idle(32 + $urandom_range(0, 8));
  endtask

  // ----------------------------------------------------------------------
  // Lane and Forney stand-ins
  // ----------------------------------------------------------------------
  int      lane_busy_until = 0;
  int      winner_edge [4];
  bit      winner_gen [4];
  bit      winner_pending [4];
  bit      expecting [4];
  bit      expect_gen [4];
  bit      has_winner [4];

  assign eng_ready = !rst && (edge_count >= lane_busy_until);

  always @(posedge clk) begin
    if (rst) begin
      lane_busy_until <= 0;
      for (int s = 0; s < 4; s++) begin
        winner_pending[s] <= 1'b0;
        expecting[s] <= 1'b0;
        has_winner[s] <= 1'b0;
      end
    end else begin
      if (eng_start) begin
        Codeword cw;
        int      decode;
        cw = null;
        while (lane_list.size() > 0 && cw == null) begin
          Codeword head;
          head = lane_list.pop_front();
          if (head == slot_owner[eng_slot] && head.n == int'(eng_n)) begin
            cw = head;
          end else begin
            skipped_count++;
          end
        end
        if (cw == null) begin
          fail("lane start without a codeword");
        end else begin
          if (eng_syn != syndromes_of(cw)) begin
            fail($sformatf("syndromes of slot %0d n %0d", eng_slot, eng_n));
          end
          if (eng_rank_index != ranks_of(cw)) begin
            fail($sformatf("ranking of slot %0d n %0d", eng_slot, eng_n));
          end
          if (eng_soft != cw.soft_on) begin
            fail("soft setting");
          end
        end
        decode = (eng_soft ? LANE_SOFT : LANE_HARD);
        lane_busy_until <= edge_count + 1 + decode;
        winner_edge[eng_slot] <= edge_count + 1 + decode + (eng_soft ? 9 : 17) + (int'(eng_n) + 7) / 8 + 4;
        winner_gen[eng_slot] <= eng_gen;
        winner_pending[eng_slot] <= 1'b1;
      end
      for (int s = 0; s < 4; s++) begin
        if (winner_pending[s] && edge_count >= winner_edge[s]) begin
          winner_pending[s] <= 1'b0;
          if (expecting[s] && expect_gen[s] == winner_gen[s]) begin
            has_winner[s] <= 1'b1;
          end
        end
      end
      if (fy_expect) begin
        expecting[fy_expect_slot] <= 1'b1;
        expect_gen[fy_expect_slot] <= fy_expect_gen;
        has_winner[fy_expect_slot] <= 1'b0;
      end
      if (fy_req_valid && fy_req_first) begin
        expecting[fy_req_slot] <= 1'b0;
      end
      if (fy_release) begin
        has_winner[fy_release_slot] <= 1'b0;
      end
    end
  end

  // Answers FY_LAT cycles after the request
  logic [15:0] answer_err [1:FY_LAT];
  logic        answer_decoded [1:FY_LAT];
  logic        answer_unc [1:FY_LAT];
  logic [2:0]  answer_trial [1:FY_LAT];
  logic [4:0]  answer_corrected [1:FY_LAT];

  always @(posedge clk) begin
    Codeword cw;
    int      i;
    cw = slot_owner[fy_req_slot];
    answer_err[1] <= 16'h0000;
    answer_decoded[1] <= 1'b0;
    answer_unc[1] <= 1'b0;
    answer_trial[1] <= 3'd0;
    answer_corrected[1] <= 5'd0;
    if (fy_req_valid && cw != null) begin
      bit decoded;
      decoded = fy_req_first ? has_winner[fy_req_slot] : cw.decoded;
      if (fy_req_first) begin
        cw.decoded = decoded;
      end
      i = cw.n - 1 - int'(fy_req_pos);
      if (decoded && !cw.uncorrectable) begin
        answer_err[1][7:0] <= cw.sent[i] ^ cw.clean[i];
        answer_err[1][15:8] <= cw.sent[i+1] ^ cw.clean[i+1];
      end
      answer_decoded[1] <= decoded;
      answer_unc[1] <= cw.uncorrectable;
      answer_trial[1] <= cw.uncorrectable ? 3'd0 : 3'(cw.n % 5);
      answer_corrected[1] <= cw.uncorrectable ? 5'd0 : 5'(cw.errors);
    end
    for (int k = 2; k <= FY_LAT; k++) begin
      answer_err[k] <= answer_err[k-1];
      answer_decoded[k] <= answer_decoded[k-1];
      answer_unc[k] <= answer_unc[k-1];
      answer_trial[k] <= answer_trial[k-1];
      answer_corrected[k] <= answer_corrected[k-1];
    end
  end

  assign fy_err = answer_err[FY_LAT];
  assign fy_decoded = answer_decoded[FY_LAT];
  assign fy_uncorrectable = answer_unc[FY_LAT];
  assign fy_trial = answer_trial[FY_LAT];
  assign fy_corrected = answer_corrected[FY_LAT];

  // ----------------------------------------------------------------------
  // Close events
  // ----------------------------------------------------------------------
  always @(negedge clk) begin
    if (!rst && close_valid) begin
      Codeword cw;
      cw = null;
      foreach (closed_list[k]) begin
        if (cw == null && closed_list[k].end_edge <= edge_count && closed_list[k].end_edge + 40 > edge_count
            && closed_list[k].n == int'(close_n) && !closed_list[k].seen) begin
          cw = closed_list[k];
        end
      end
      if (cw == null) begin
        fail($sformatf("close of n %0d without a codeword", close_n));
      end else begin
        if (edge_count - int'(close_age) != cw.end_edge) begin
          fail($sformatf("close age %0d, end edge %0d", close_age, cw.end_edge));
        end
        if (close_fec != cw.fec || close_discard != cw.discard || int'(close_onu) != cw.onu) begin
          fail("close fields");
        end
        if (cw.fec && close_soft != cw.soft_on) begin
          fail("close soft");
        end
        cw.seen = 1'b1;
        slot_owner[close_slot] = cw;
        if (cw.fec && !cw.discard) begin
          lane_list.push_back(cw);
        end
        if (cw.discard) begin
          foreach (closed_list[k]) begin
            if (closed_list[k] == cw) begin
              closed_list.delete(k);
              break;
            end
          end
        end
      end
    end
  end

  bit trace = 1'b0;

  always @(negedge clk) begin
    if (trace && !rst && close_valid) begin
      $display("trace %0d: close slot %0d n %0d fec %0d discard %0d age %0d", edge_count, close_slot, close_n, close_fec, close_discard, close_age);
    end
    if (trace && dfr_valid && dfr_first) begin
      $display("trace %0d: first beat tag %0d", edge_count + 1, dfr_tag);
    end
    if (trace && dfr_valid && dfr_last) begin
      $display("trace %0d: last beat tag %0d", edge_count + 1, dfr_tag);
    end
    if (trace && pcs_valid && pcs_cw_start) begin
      $display("trace %0d: start", edge_count + 1);
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      framing_count <= framing_count + int'(framing_error);
      overflow_count <= overflow_count + int'(slot_overflow);
      queue_full_count <= queue_full_count + int'(queue_overflow);
    end
  end

  // ----------------------------------------------------------------------
  // Output checks
  // ----------------------------------------------------------------------
  // dfr_ registers seen at a falling edge are sampled by the deframer at
  // the next rising edge, edge_count + 1.
  always @(negedge clk) begin
    if (rst !== 1'b0) begin
      for (int s = 0; s < 4; s++) begin
        active[s] = null;
      end
    end else if (!dfr_valid) begin
      if (dfr_data != 0 || dfr_first || dfr_last || dfr_single || dfr_tag != 0 || dfr_onu != 0 || dfr_fec
          || dfr_uncorrectable || dfr_not_decoded || dfr_corrected != 0 || dfr_trial != 0) begin
        fail("outputs not zero while not valid");
      end
    end else begin
      Codeword cw;
      int      sample_edge;
      int      base;
      bit      use_clean;
      sample_edge = edge_count + 1;
      if (dfr_first) begin
        cw = null;
        foreach (closed_list[k]) begin
          if (cw == null && !closed_list[k].discard && closed_list[k].end_edge + LATENCY == sample_edge) begin
            cw = closed_list[k];
          end
        end
        if (cw == null) begin
          fail("first beat at no due time");
        end else begin
          if (active[dfr_tag] != null) begin
            fail("tag in use");
          end
          active[dfr_tag] = cw;
          cw.beat = 0;
        end
      end
      cw = active[dfr_tag];
      if (cw == null) begin
        fail("beat of an unknown tag");
      end else begin
        base = 2 * cw.beat;
        use_clean = cw.fec && dfr_fec && !dfr_not_decoded && !dfr_uncorrectable;
        if (dfr_data[7:0] != (use_clean ? cw.clean[base] : cw.sent[base])) begin
          fail($sformatf("data of tag %0d beat %0d", dfr_tag, cw.beat));
        end
        if (dfr_single != (base + 1 == (cw.fec ? cw.n - 32 : cw.n))) begin
          fail("single marker");
        end else if (!dfr_single && dfr_data[15:8] != (use_clean ? cw.clean[base+1] : cw.sent[base+1])) begin
          fail($sformatf("second symbol of tag %0d beat %0d", dfr_tag, cw.beat));
        end else if (dfr_single && dfr_data[15:8] != 8'h00) begin
          fail("single beat upper symbol");
        end
        if (dfr_last != (cw.beat == cw.out_beats - 1)) begin
          fail("last marker");
        end
        if (dfr_fec != cw.fec || int'(dfr_onu) != cw.onu) begin
          fail("fec or onu");
        end
        if (cw.fec && dfr_not_decoded) begin
          if (dfr_uncorrectable || dfr_corrected != 0 || dfr_trial != 0) begin
            fail("status of a codeword not decoded");
          end
        end else if (cw.fec) begin
          if (dfr_uncorrectable != cw.uncorrectable) begin
            fail("uncorrectable flag");
          end
          if (!cw.uncorrectable && (int'(dfr_corrected) != cw.errors || int'(dfr_trial) != cw.n % 5)) begin
            fail("corrected count or trial");
          end
        end else if (dfr_uncorrectable || dfr_not_decoded || dfr_corrected != 0 || dfr_trial != 0) begin
          fail("status of a block without FEC");
        end
        if (dfr_first && cw.fec && dfr_not_decoded) begin
          not_decoded_count++;
          if (cw.spacing_wait <= 102) begin
            fail($sformatf("codeword of n %0d not decoded with w = %0d", cw.n, cw.spacing_wait));
          end
        end
        cw.beat++;
        if (dfr_last) begin
          active[dfr_tag] = null;
          outputs_done++;
          foreach (closed_list[k]) begin
            if (closed_list[k] == cw) begin
              closed_list.delete(k);
              break;
            end
          end
        end
      end
    end
  end

  // Counter update one edge before the first beat is sampled
  always @(negedge clk) begin
    if (!rst && stat_valid) begin
      if (!dfr_valid || !dfr_first || !dfr_fec || stat_onu != dfr_onu
          || stat_bad != (dfr_uncorrectable || dfr_not_decoded) || stat_corrected != dfr_corrected) begin
        fail("counter update");
      end
    end
  end

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------
  task automatic drain();
    idle(LATENCY + 300);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    trace = $test$plusargs("trace");

    repeat (40) @(negedge clk);
    rst_n_port = 1'b1;

    // Line rate: full codewords, a short last one, blocks without FEC.
    // The idle time after a short codeword keeps the decode spacing w
    // within 102 for the next burst.
    rate_mode = 0;
    send_fec_burst('{248, 248, 33}, 5, 6);
    idle(100);
    send_fec_burst('{248, 34}, 6, 10);
    idle(100);
    send_fec_burst('{248, 149}, 7, 3);
    send_fec_burst('{248, 150}, 8, 0);
    send_fec_burst('{248, 221}, 9, 12);
    send_plain_burst(1000, 10);
    idle(300);
    send_plain_burst(3, 11);
    send_fec_burst('{248, 248, 248, 100}, 12, 4);
    soft_enable = 1'b0;
    send_fec_burst('{248, 60}, 13, 5);
    soft_enable = 1'b1;
    idle(100);

    // Gaps inside bursts and a codeword cut short by the next start
    rate_mode = 2;
    send_fec_burst('{120, 248, 41}, 14, 2);
    idle(200);
    send_plain_burst(497, 15);
    rate_mode = 0;
    drain();
    if (closed_list.size() != 0) begin
      fail($sformatf("%0d codewords never left", closed_list.size()));
      foreach (closed_list[k]) begin
        $display("  left: n %0d fec %0d end edge %0d", closed_list[k].n, closed_list[k].fec, closed_list[k].end_edge);
      end
    end
    $display("in contract: %0d codewords and blocks out, %0d framing errors, largest w %0d",
             outputs_done, framing_count, largest_wait);
    if (overflow_count != 0 || queue_full_count != 0 || largest_wait > 102) begin
      fail("slot or queue overflow, or the sequence left the contract");
    end

    // Framing errors: a short codeword, a beat outside a burst
    framing_count = 0;
    send_fec_burst('{20}, 16, 0);
    @(negedge clk);
    pcs_valid = 1'b1;
    pcs_second_valid = 1'b1;
    @(negedge clk);
    pcs_valid = 1'b0;
    idle(40);
    drain();
    closed_list.delete();
    if (framing_count != 2) begin
      fail($sformatf("%0d framing errors, 2 expected", framing_count));
    end

    // Beyond the contract: full codewords at two symbols per cycle, then
    // one-codeword bursts back to back
    overflow_count = 0;
    rate_mode = 1;
    send_fec_burst('{248, 248, 248, 248, 248, 248}, 17, 3);
    for (int b = 0; b < 6; b++) begin
      send_fec_burst('{40}, 18 + b, 2);
    end
    drain();
    $display("overrun: %0d not decoded, %0d skipped, %0d queue overflows, %0d slot overflows",
             not_decoded_count, skipped_count, queue_full_count, overflow_count);
    if (closed_list.size() != overflow_count) begin
      fail($sformatf("%0d codewords never left after overrun, %0d dropped", closed_list.size(), overflow_count));
    end
    if (not_decoded_count == 0) begin
      fail("overrun did not reach the not-decoded path");
    end
    closed_list.delete();

    // Core reset in mid-traffic; a codeword at the first edge after release
    rate_mode = 0;
    fork
      send_fec_burst('{248, 248}, 30, 3);
      begin
        repeat (200) @(negedge clk);
        rst_n_port = 1'b0;
      end
    join
    repeat (36) @(negedge clk);
    closed_list.delete();
    lane_list.delete();
    @(posedge clk);
    #1;
    rst_n_port = 1'b1;
    credit = 2.0;
    send_fec_burst('{248, 36}, 31, 5);
    drain();
    if (closed_list.size() != 0) begin
      fail($sformatf("%0d codewords never left after reset", closed_list.size()));
    end

    $display("%0d codewords and blocks out in all", outputs_done);
    if (failures == 0) begin
      $display("STREAM PASS");
    end else begin
      $display("STREAM FAIL: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #20000000;
    $display("STREAM FAIL: watchdog");
    $finish;
  end

endmodule

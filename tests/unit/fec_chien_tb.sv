// ----------------------------------------------------------------------
// fec_chien_tb.sv   Unit testbench, Chien and Forney units
// ----------------------------------------------------------------------

module fec_chien_tb;

  parameter int CHIEN_WIDTH = 8;

  localparam int FY_LAT    = 3;
  localparam int MAX_CASES = 1200;
  localparam int LIST_LEN  = 24;
  localparam int NO_WINNER = MAX_CASES - 1;

  // ----------------------------------------------------------------------
  // Clock and reset
  // ----------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ----------------------------------------------------------------------
  // Units under test
  // ----------------------------------------------------------------------
  logic         tr_valid = 1'b0;
  logic         tr_ready;
  logic [1:0]   tr_slot = '0;
  logic         tr_gen = 1'b0;
  logic [7:0]   tr_n = '0;
  logic [2:0]   tr_trial = '0;
  logic         tr_last = 1'b0;
  logic [135:0] tr_lambda = '0;
  logic [5:0]   tr_lreg = '0;
  logic [135:0] tr_gamma = '0;
  logic [255:0] tr_t = '0;

  logic         rel_ren;
  logic [5:0]   rel_raddr;
  logic [63:0]  rel_rdata;
  logic         rel_wen = 1'b0;
  logic [5:0]   rel_waddr = '0;
  logic [63:0]  rel_wdata = '0;

  logic         win_valid;
  logic [1:0]   win_slot;
  logic         win_gen;
  logic         win_uncorrectable;
  logic [2:0]   win_trial;
  logic [4:0]   win_count;
  logic [191:0] win_j;
  logic [191:0] win_omega;
  logic [191:0] win_psiodd;
  logic         chien_busy;

  logic         fy_expect = 1'b0;
  logic [1:0]   fy_expect_slot = '0;
  logic         fy_expect_gen = 1'b0;
  logic         fy_req_valid = 1'b0;
  logic [1:0]   fy_req_slot = '0;
  logic         fy_req_first = 1'b0;
  logic [7:0]   fy_req_pos = '0;
  logic [15:0]  fy_err;
  logic         fy_status_decoded;
  logic         fy_status_uncorrectable;
  logic [2:0]   fy_status_trial;
  logic [4:0]   fy_status_corrected;
  logic         fy_release = 1'b0;
  logic [1:0]   fy_release_slot = '0;
  logic         forney_busy;

  fec_chien #(
    .CHIEN_WIDTH (CHIEN_WIDTH)
  ) u_chien (
    .clk               (clk),
    .rst               (rst),
    .tr_valid          (tr_valid),
    .tr_ready          (tr_ready),
    .tr_slot           (tr_slot),
    .tr_gen            (tr_gen),
    .tr_n              (tr_n),
    .tr_trial          (tr_trial),
    .tr_last           (tr_last),
    .tr_lambda         (tr_lambda),
    .tr_lreg           (tr_lreg),
    .tr_gamma          (tr_gamma),
    .tr_t              (tr_t),
    .rel_ren           (rel_ren),
    .rel_raddr         (rel_raddr),
    .rel_rdata         (rel_rdata),
    .win_valid         (win_valid),
    .win_slot          (win_slot),
    .win_gen           (win_gen),
    .win_uncorrectable (win_uncorrectable),
    .win_trial         (win_trial),
    .win_count         (win_count),
    .win_j             (win_j),
    .win_omega         (win_omega),
    .win_psiodd        (win_psiodd),
    .busy              (chien_busy)
  );

  fec_forney #(
    .FY_LAT (FY_LAT)
  ) u_forney (
    .clk                     (clk),
    .rst                     (rst),
    .win_valid               (win_valid),
    .win_slot                (win_slot),
    .win_gen                 (win_gen),
    .win_uncorrectable       (win_uncorrectable),
    .win_trial               (win_trial),
    .win_count               (win_count),
    .win_j                   (win_j),
    .win_omega               (win_omega),
    .win_psiodd              (win_psiodd),
    .fy_expect               (fy_expect),
    .fy_expect_slot          (fy_expect_slot),
    .fy_expect_gen           (fy_expect_gen),
    .fy_req_valid            (fy_req_valid),
    .fy_req_slot             (fy_req_slot),
    .fy_req_first            (fy_req_first),
    .fy_req_pos              (fy_req_pos),
    .fy_err                  (fy_err),
    .fy_status_decoded       (fy_status_decoded),
    .fy_status_uncorrectable (fy_status_uncorrectable),
    .fy_status_trial         (fy_status_trial),
    .fy_status_corrected     (fy_status_corrected),
    .fy_release              (fy_release),
    .fy_release_slot         (fy_release_slot),
    .busy                    (forney_busy)
  );

  fec_ram_rel u_rel_ram (
    .clk   (clk),
    .wen   (rel_wen),
    .waddr (rel_waddr),
    .wdata (rel_wdata),
    .wmask ({64{1'b1}}),
    .ren   (rel_ren),
    .raddr (rel_raddr),
    .rdata (rel_rdata)
  );

  // ----------------------------------------------------------------------
  // Check bookkeeping
  // ----------------------------------------------------------------------
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 40) begin
        $display("FAIL cycle %0d: %s", cycle, what);
      end
    end
  endfunction

  // ----------------------------------------------------------------------
  // GF(2^8) arithmetic
  // ----------------------------------------------------------------------
  int gf_exp [512];
  int gf_log [256];

  function automatic void gf_init();
    int value;
    value = 1;
    for (int k = 0; k < 255; k++) begin
      gf_exp[k]     = value;
      gf_exp[k+255] = value;
      gf_log[value] = k;
      value = value << 1;
      if (value > 255) begin
        value = value ^ 'h11d;
      end
    end
    gf_exp[510] = gf_exp[0];
    gf_exp[511] = gf_exp[1];
    gf_log[0]   = 0;
  endfunction

  function automatic int gmul(input int a, input int b);
    if (a == 0 || b == 0) begin
      return 0;
    end
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function automatic int ginv(input int a);
    if (a == 0) begin
      return 0;
    end
    return gf_exp[(255 - gf_log[a]) % 255];
  endfunction

  function automatic int apow(input int k);
    int e;
    e = k % 255;
    if (e < 0) begin
      e = e + 255;
    end
    return gf_exp[e];
  endfunction

  // ----------------------------------------------------------------------
  // Case storage
  // ----------------------------------------------------------------------
  // Positions j index the codeword polynomial. Reliabilities are kept by
  // arrival index i = n-1-j.
  int c_n        [MAX_CASES];
  int c_slot     [MAX_CASES];
  int c_gen      [MAX_CASES];
  int c_trials   [MAX_CASES];
  bit c_late     [MAX_CASES];
  bit c_badgen   [MAX_CASES];
  bit c_race     [MAX_CASES];
  int c_spacing  [MAX_CASES];
  int c_truth    [MAX_CASES];
  int c_orig     [MAX_CASES][256];
  int c_recv     [MAX_CASES][256];
  int c_rel      [MAX_CASES][256];
  int c_lambda   [MAX_CASES][5][17];
  int c_lreg     [MAX_CASES][5];
  int c_gamma    [MAX_CASES][5][17];
  int c_t        [MAX_CASES][5][32];
  bit c_ok       [MAX_CASES][5];
  int c_score    [MAX_CASES][5];
  int c_changes  [MAX_CASES][5];
  int c_roots    [MAX_CASES][5];
  int c_list_j   [MAX_CASES][5][LIST_LEN];
  int c_list_om  [MAX_CASES][5][LIST_LEN];
  int c_list_po  [MAX_CASES][5][LIST_LEN];
  int c_win      [MAX_CASES];
  int c_err      [MAX_CASES][256];
  int c_accept   [MAX_CASES];
  int c_start    [MAX_CASES];
  int c_arrive   [MAX_CASES];
  bit c_win_seen [MAX_CASES];
  bit c_released [MAX_CASES];
  bit c_decoded  [MAX_CASES];
  int case_count = 0;

  // Builder inputs for the next case
  int b_err_pos [64];
  int b_err_val [64];
  int b_err_count;
  int b_rel [256];

  int bm_disagree    = 0;
  int seen_trials    = 0;
  int seen_valid     = 0;
  int seen_wins      = 0;
  int seen_no_winner = 0;
  int seen_by_trial [5];
  int seen_streams   = 0;
  int seen_late      = 0;
  int seen_errors    = 0;
  int seen_cuts      = 0;
  int seen_races     = 0;
  int blocks         = 0;
  int fifo_full      = 0;
  int truth_hits  = 0;
  int truth_cases = 0;

  // ----------------------------------------------------------------------
  // Reference algorithms
  // ----------------------------------------------------------------------
  // Reformulated inversionless Berlekamp-Massey, as the lane runs it
  task automatic ribm(input int t [32], input int e, output int lambda [17], output int lreg);
    int delta [50];
    int theta [49];
    int next_delta [49];
    int gamma;
    int kreg;
    int d0;
    for (int p = 0; p < 50; p++) begin
      delta[p] = 0;
    end
    for (int p = 0; p <= 31 - e; p++) begin
      delta[p] = t[e+p];
    end
    delta[48] = 1;
    for (int p = 0; p < 49; p++) begin
      theta[p] = delta[p];
    end
    gamma = 1;
    kreg  = 0;
    for (int r = 0; r < 32 - e; r++) begin
      d0 = delta[0];
      for (int p = 0; p < 49; p++) begin
        next_delta[p] = gmul(gamma, delta[p+1]) ^ gmul(d0, theta[p]);
      end
      if (d0 != 0 && kreg >= 0) begin
        for (int p = 0; p < 49; p++) begin
          theta[p] = delta[p+1];
        end
        gamma = d0;
        kreg  = -kreg - 1;
      end else begin
        kreg = kreg + 1;
      end
      for (int p = 0; p < 49; p++) begin
        delta[p] = next_delta[p];
      end
    end
    for (int m = 0; m <= 16; m++) begin
      lambda[m] = delta[16+e+m];
    end
    lreg = (32 - e - kreg) / 2;
  endtask

  // Textbook Berlekamp-Massey on the sequence T_e .. T_31
  task automatic berlekamp_massey(input int t [32], input int e, output int lambda [17], output int length);
    int c [34];
    int b [34];
    int saved [34];
    int l;
    int m;
    int bb;
    int d;
    int factor;
    for (int i = 0; i < 34; i++) begin
      c[i] = 0;
      b[i] = 0;
    end
    c[0] = 1;
    b[0] = 1;
    l    = 0;
    m    = 1;
    bb   = 1;
    for (int r = 0; r < 32 - e; r++) begin
      d = t[e+r];
      for (int i = 1; i <= l; i++) begin
        d = d ^ gmul(c[i], t[e+r-i]);
      end
      if (d == 0) begin
        m = m + 1;
      end else begin
        factor = gmul(d, ginv(bb));
        saved  = c;
        for (int i = 0; i + m < 34; i++) begin
          c[i+m] = c[i+m] ^ gmul(factor, b[i]);
        end
        if (2 * l <= r) begin
          l  = r + 1 - l;
          b  = saved;
          bb = d;
          m  = 1;
        end else begin
          m = m + 1;
        end
      end
    end
    for (int i = 0; i <= 16; i++) begin
      lambda[i] = c[i];
    end
    length = l;
  endtask

  // Trial check exactly as the unit defines it
  task automatic reference_trial(input int id, input int k);
    int e;
    int mmax;
    int psi [50];
    int omega [32];
    int degree;
    int roots;
    int changes;
    int score;
    int beta;
    int power;
    int even_sum;
    int odd_sum;
    int omega_sum;
    e    = 4 * k;
    mmax = (32 - e) / 2;
    for (int m = 0; m < 50; m++) begin
      psi[m] = 0;
    end
    for (int m = 0; m < 32; m++) begin
      omega[m] = 0;
    end
    for (int m = 0; m <= mmax; m++) begin
      for (int q = 0; q <= 16; q++) begin
        psi[m+q] = psi[m+q] ^ gmul(c_lambda[id][k][m], c_gamma[id][k][q]);
      end
      for (int q = 0; q + m < 32; q++) begin
        omega[m+q] = omega[m+q] ^ gmul(c_lambda[id][k][m], c_t[id][k][q]);
      end
    end
    degree = 0;
    for (int m = 0; m <= 16; m++) begin
      if (c_lambda[id][k][m] != 0) begin
        degree = m;
      end
    end
    roots   = 0;
    changes = 0;
    score   = 0;
    for (int j = 0; j < c_n[id]; j++) begin
      beta      = apow(-j);
      power     = 1;
      even_sum  = 0;
      odd_sum   = 0;
      omega_sum = 0;
      for (int m = 0; m < 50; m++) begin
        if (m % 2 == 0) begin
          even_sum = even_sum ^ gmul(psi[m], power);
        end else begin
          odd_sum = odd_sum ^ gmul(psi[m], power);
        end
        if (m < 32) begin
          omega_sum = omega_sum ^ gmul(omega[m], power);
        end
        power = gmul(power, beta);
      end
      if (even_sum == odd_sum) begin
        roots++;
        if (omega_sum != 0) begin
          if (changes < LIST_LEN) begin
            c_list_j[id][k][changes]  = j;
            c_list_om[id][k][changes] = omega_sum;
            c_list_po[id][k][changes] = odd_sum;
          end
          changes++;
          score = score + c_rel[id][c_n[id]-1-j];
        end
      end
    end
    c_roots[id][k]   = roots;
    c_changes[id][k] = changes;
    c_score[id][k]   = score;
    c_ok[id][k]      = (c_lreg[id][k] <= mmax) && (degree == c_lreg[id][k]) && (roots == e + degree);

    // A valid trial has an evaluator of degree below e + Lreg <= 24
    if (c_ok[id][k]) begin
      for (int m = 24; m < 32; m++) begin
        check(omega[m] == 0, $sformatf("case %0d trial %0d Omega_%0d is zero", id, k, m));
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Case builder
  // ----------------------------------------------------------------------
  // Errors come from b_err_* (positions at or above n only enter the
  // syndromes) and reliabilities from b_rel.
  task automatic build_case(input int id, input int n, input int trials);
    int generator [33];
    int parity [32];
    int feedback;
    int syndrome [32];
    int rank_index [16];
    bit used [256];
    int best;
    int gamma [17];
    int t [32];
    int lambda [17];
    int lreg;
    int bm_lambda [17];
    int bm_length;
    int scale;
    bit agree;
    int locator;
    int best_score;

    c_n[id]      = n;
    c_trials[id] = trials;

    // Systematic encoding, parity in positions 0..31
    for (int m = 0; m < 33; m++) begin
      generator[m] = 0;
    end
    generator[0] = 1;
    for (int r = 0; r < 32; r++) begin
      for (int m = 32; m > 0; m--) begin
        generator[m] = generator[m-1] ^ gmul(generator[m], apow(r));
      end
      generator[0] = gmul(generator[0], apow(r));
    end
    for (int j = 0; j < 256; j++) begin
      c_orig[id][j] = 0;
    end
    for (int j = 32; j < n; j++) begin
      c_orig[id][j] = $urandom_range(255, 0);
    end
    for (int m = 0; m < 32; m++) begin
      parity[m] = 0;
    end
    for (int j = n - 1; j >= 32; j--) begin
      feedback = c_orig[id][j] ^ parity[31];
      for (int m = 31; m > 0; m--) begin
        parity[m] = parity[m-1] ^ gmul(feedback, generator[m]);
      end
      parity[0] = gmul(feedback, generator[0]);
    end
    for (int m = 0; m < 32; m++) begin
      c_orig[id][m] = parity[m];
    end

    // Received word and syndromes
    for (int j = 0; j < 256; j++) begin
      c_recv[id][j] = c_orig[id][j];
    end
    for (int q = 0; q < b_err_count; q++) begin
      if (b_err_pos[q] < n) begin
        c_recv[id][b_err_pos[q]] = c_recv[id][b_err_pos[q]] ^ b_err_val[q];
      end
    end
    for (int m = 0; m < 32; m++) begin
      syndrome[m] = 0;
      for (int j = 0; j < n; j++) begin
        syndrome[m] = syndrome[m] ^ gmul(c_recv[id][j], apow(m * j));
      end
      for (int q = 0; q < b_err_count; q++) begin
        if (b_err_pos[q] >= n) begin
          syndrome[m] = syndrome[m] ^ gmul(b_err_val[q], apow(m * b_err_pos[q]));
        end
      end
    end
    if (b_err_count == 0) begin
      for (int m = 0; m < 32; m++) begin
        check(syndrome[m] == 0, "encoder gives a zero syndrome");
      end
    end

    // Ranker, reliability ascending, then arrival index ascending
    for (int i = 0; i < 256; i++) begin
      c_rel[id][i] = b_rel[i];
      used[i]      = 0;
    end
    for (int r = 0; r < 16; r++) begin
      best = -1;
      for (int i = 0; i < n; i++) begin
        if (!used[i] && (best < 0 || b_rel[i] < b_rel[best])) begin
          best = i;
        end
      end
      used[best]    = 1;
      rank_index[r] = best;
    end

    // Erasure locator, modified syndromes, key equation
    for (int m = 0; m < 17; m++) begin
      gamma[m] = 0;
    end
    gamma[0] = 1;
    for (int k = 0; k < 5; k++) begin
      if (k > 0) begin
        for (int r = 4 * (k - 1); r < 4 * k; r++) begin
          locator = apow(n - 1 - rank_index[r]);
          for (int m = 16; m > 0; m--) begin
            gamma[m] = gamma[m] ^ gmul(locator, gamma[m-1]);
          end
        end
      end
      for (int m = 0; m < 32; m++) begin
        t[m] = 0;
        for (int q = 0; q <= m && q <= 16; q++) begin
          t[m] = t[m] ^ gmul(gamma[q], syndrome[m-q]);
        end
      end
      ribm(t, 4 * k, lambda, lreg);
      berlekamp_massey(t, 4 * k, bm_lambda, bm_length);

      // The two solvers must agree up to a scalar while L fits the trial
      scale = 0;
      agree = (lreg == bm_length);
      for (int m = 0; m <= 16; m++) begin
        if (bm_lambda[m] != 0 && scale == 0) begin
          scale = gmul(lambda[m], ginv(bm_lambda[m]));
        end
      end
      for (int m = 0; m <= 16; m++) begin
        if (lambda[m] != gmul(scale, bm_lambda[m])) begin
          agree = 0;
        end
      end
      if ((!agree || scale == 0) && bm_length <= (32 - 4 * k) / 2) begin
        bm_disagree++;
        if (bm_disagree <= 5) begin
          $display("solver disagreement: case %0d trial %0d, Lreg %0d against L %0d", id, k, lreg, bm_length);
          for (int m = 0; m <= 16; m++) begin
            $display("  Lambda_%0d  RiBM %02x  BM %02x", m, lambda[m], bm_lambda[m]);
          end
        end
      end

      for (int m = 0; m < 17; m++) begin
        c_lambda[id][k][m] = lambda[m];
        c_gamma[id][k][m]  = gamma[m];
      end
      for (int m = 0; m < 32; m++) begin
        c_t[id][k][m] = t[m];
      end
      c_lreg[id][k] = lreg;
      reference_trial(id, k);
    end

    // Selection and expected error values
    c_win[id]  = -1;
    best_score = 0;
    for (int k = 0; k < trials; k++) begin
      if (c_ok[id][k] && (c_win[id] < 0 || c_score[id][k] < best_score)) begin
        c_win[id]  = k;
        best_score = c_score[id][k];
      end
    end
    for (int j = 0; j < 256; j++) begin
      c_err[id][j] = 0;
    end
    if (c_win[id] >= 0) begin
      for (int q = 0; q < c_changes[id][c_win[id]]; q++) begin
        c_err[id][c_list_j[id][c_win[id]][q]] = gmul(c_list_om[id][c_win[id]][q], ginv(c_list_po[id][c_win[id]][q]));
      end
    end

    // Ground truth over the data positions
    agree = 1;
    for (int j = 32; j < n; j++) begin
      if ((c_recv[id][j] ^ c_err[id][j]) != c_orig[id][j]) begin
        agree = 0;
      end
    end
    truth_cases++;
    if (agree && c_win[id] >= 0) begin
      truth_hits++;
    end
    if (c_truth[id] == 1) begin
      check(agree && c_win[id] >= 0, $sformatf("case %0d decodes to the sent codeword", id));
    end
    if (c_truth[id] == 2) begin
      check(c_win[id] < 0, $sformatf("case %0d is uncorrectable", id));
    end
    if (c_truth[id] == 3) begin
      check(c_ok[id][0] && c_win[id] == 1 && c_score[id][1] < c_score[id][0], $sformatf("case %0d picks trial 1 over a valid trial 0", id));
    end
  endtask

  // ----------------------------------------------------------------------
  // Stimulus helpers
  // ----------------------------------------------------------------------
  function automatic void clear_builder();
    b_err_count = 0;
    for (int i = 0; i < 256; i++) begin
      b_rel[i] = $urandom_range(15, 4);
    end
  endfunction

  function automatic bit position_taken(input int position);
    for (int q = 0; q < b_err_count; q++) begin
      if (b_err_pos[q] == position) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void add_error(input int position, input int value);
    b_err_pos[b_err_count] = position;
    b_err_val[b_err_count] = value;
    b_err_count++;
  endfunction

  function automatic int random_free_position(input int n);
    int position;
    position = $urandom_range(n - 1, 0);
    while (position_taken(position)) begin
      position = $urandom_range(n - 1, 0);
    end
    return position;
  endfunction

  // Low reliability on one position
  function automatic void mark_unreliable(input int n, input int position);
    b_rel[n-1-position] = $urandom_range(2, 0);
  endfunction

  // ----------------------------------------------------------------------
  // Slot pool and queues
  // ----------------------------------------------------------------------
  bit slot_busy [4];
  int slot_gen  [4];
  int next_slot = 0;

  int expected_trials [$];
  int expected_wins   [$];
  int ready_cases     [$];
  int race_cases      [$];

  typedef struct {
    int due;
    int id;
    int position;
    bit first;
  } response_t;

  response_t responses [$];

  // ----------------------------------------------------------------------
  // Producer
  // ----------------------------------------------------------------------
  task automatic write_reliabilities(input int id);
    logic [63:0] word;
    for (int w = 0; w < 16; w++) begin
      for (int q = 0; q < 16; q++) begin
        word[4*q +: 4] = 4'(c_rel[id][16*w+q]);
      end
      @(negedge clk);
      rel_wen   = 1'b1;
      rel_waddr = 6'(16 * c_slot[id] + w);
      rel_wdata = word;
    end
    @(negedge clk);
    rel_wen = 1'b0;
  endtask

  task automatic present_record(input int id, input int k);
    tr_valid = 1'b1;
    tr_slot  = 2'(c_slot[id]);
    tr_gen   = c_badgen[id] ? ~c_gen[id][0] : c_gen[id][0];
    tr_n     = 8'(c_n[id]);
    tr_trial = 3'(k);
    tr_last  = (k == c_trials[id] - 1);
    tr_lreg  = 6'(c_lreg[id][k]);
    for (int m = 0; m < 17; m++) begin
      tr_lambda[8*m +: 8] = 8'(c_lambda[id][k][m]);
      tr_gamma[8*m +: 8]  = 8'(c_gamma[id][k][m]);
    end
    for (int m = 0; m < 32; m++) begin
      tr_t[8*m +: 8] = 8'(c_t[id][k][m]);
    end
    while (!tr_ready) begin
      @(negedge clk);
    end
    // Accepted at the coming edge
    if (k == 0) begin
      c_start[id] = cycle + 1;
    end
    if (k == c_trials[id] - 1) begin
      c_accept[id] = cycle + 1;
    end
    @(negedge clk);
    tr_valid = 1'b0;
    tr_lambda = {136{1'bx}};
    tr_gamma  = {136{1'bx}};
    tr_t      = {256{1'bx}};
  endtask

  // Lane timetable offsets of the five trial records
  int lane_offset [5] = '{33, 62, 87, 108, 125};

  task automatic run_case(input int id);
    int slot;
    int start;

    // Allocate a free slot
    slot = -1;
    while (slot < 0) begin
      for (int s = 0; s < 4; s++) begin
        if (slot < 0 && !slot_busy[(next_slot + s) % 4]) begin
          slot = (next_slot + s) % 4;
        end
      end
      if (slot < 0) begin
        @(negedge clk);
      end
    end
    next_slot       = (slot + 1) % 4;
    slot_busy[slot] = 1;
    slot_gen[slot]  = slot_gen[slot] ^ 1;
    c_slot[id]      = slot;
    c_gen[id]       = slot_gen[slot];
    c_win_seen[id]  = 0;
    c_released[id]  = 0;
    c_decoded[id]   = 0;

    write_reliabilities(id);

    @(negedge clk);
    fy_expect      = 1'b1;
    fy_expect_slot = 2'(slot);
    fy_expect_gen  = c_gen[id][0];
    @(negedge clk);
    fy_expect = 1'b0;

    for (int k = 0; k < c_trials[id]; k++) begin
      expected_trials.push_back(id * 8 + k);
    end
    expected_wins.push_back(id);
    if (c_late[id] || c_badgen[id]) begin
      ready_cases.push_back(id);
    end
    if (c_race[id]) begin
      race_cases.push_back(id);
    end

    start = cycle;
    for (int k = 0; k < c_trials[id]; k++) begin
      if (c_spacing[id] == 0) begin
        while (cycle < start + lane_offset[k]) begin
          @(negedge clk);
        end
      end else if (c_spacing[id] == 2) begin
        repeat ($urandom_range(20, 0)) @(negedge clk);
      end
      present_record(id, k);
    end
    if (c_spacing[id] == 0) begin
      while (cycle < start + 125) begin
        @(negedge clk);
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Trial result monitor
  // ----------------------------------------------------------------------
  always @(negedge clk) begin
    int code;
    int id;
    int k;
    if (!rst && u_chien.result_done) begin
      if (expected_trials.size() == 0) begin
        check(0, "unexpected trial result");
      end else begin
        code = expected_trials.pop_front();
        id   = code / 8;
        k    = code % 8;
        seen_trials++;
        seen_valid += c_ok[id][k];
        check(int'(u_chien.result_info.trial) == k, $sformatf("case %0d trial index %0d", id, k));
        check(int'(u_chien.result_info.slot) == c_slot[id], $sformatf("case %0d trial %0d slot", id, k));
        check(u_chien.result_ok == c_ok[id][k], $sformatf("case %0d trial %0d validity: rtl %0d model %0d", id, k, u_chien.result_ok, c_ok[id][k]));
        check(int'(u_chien.trial_roots) == c_roots[id][k], $sformatf("case %0d trial %0d roots: rtl %0d model %0d", id, k, u_chien.trial_roots, c_roots[id][k]));
        // The unit evaluates Omega to x^23 only, which leaves failing trials
        // with other change counts
        if (c_ok[id][k]) begin
          check(int'(u_chien.trial_changes) == c_changes[id][k], $sformatf("case %0d trial %0d changes: rtl %0d model %0d", id, k, u_chien.trial_changes, c_changes[id][k]));
          check(int'(u_chien.trial_score) == c_score[id][k], $sformatf("case %0d trial %0d score: rtl %0d model %0d", id, k, u_chien.trial_score, c_score[id][k]));
        end
      end
    end
  end

  always @(negedge clk) begin
    if (!rst && !tr_ready) begin
      fifo_full++;
    end
  end

  // ----------------------------------------------------------------------
  // Winner monitor
  // ----------------------------------------------------------------------
  always @(negedge clk) begin
    int id;
    int w;
    if (!rst && win_valid) begin
      if (expected_wins.size() == 0) begin
        check(0, "unexpected winner");
      end else begin
        id = expected_wins.pop_front();
        w  = c_win[id];
        c_arrive[id] = cycle + 1;
        seen_wins++;
        if (w < 0) begin
          seen_no_winner++;
        end else begin
          seen_by_trial[w]++;
        end
        check(int'(win_slot) == c_slot[id], $sformatf("case %0d winner slot", id));
        check(win_gen == (c_badgen[id] ? ~c_gen[id][0] : c_gen[id][0]), $sformatf("case %0d winner generation", id));
        check(win_uncorrectable == (w < 0), $sformatf("case %0d uncorrectable: rtl %0d model %0d", id, win_uncorrectable, w < 0));
        if (w >= 0) begin
          check(int'(win_trial) == w, $sformatf("case %0d winner trial: rtl %0d model %0d", id, win_trial, w));
          check(int'(win_count) == c_changes[id][w], $sformatf("case %0d winner count", id));
          for (int q = 0; q < c_changes[id][w] && q < LIST_LEN; q++) begin
            check(int'(win_j[8*q +: 8]) == c_list_j[id][w][q], $sformatf("case %0d entry %0d position", id, q));
            check(int'(win_omega[8*q +: 8]) == c_list_om[id][w][q], $sformatf("case %0d entry %0d omega", id, q));
            check(int'(win_psiodd[8*q +: 8]) == c_list_po[id][w][q], $sformatf("case %0d entry %0d psi_odd", id, q));
          end
        end else begin
          check(win_trial == 3'd0 && win_count == 5'd0, $sformatf("case %0d no-winner fields", id));
        end
        c_win_seen[id] = 1;
        free_slot(id);
        if (!c_late[id] && !c_badgen[id] && !c_race[id]) begin
          ready_cases.push_back(id);
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Output side
  // ----------------------------------------------------------------------
  // Beats descend from j = n-1, two positions each. A stream may be cut at
  // any beat by another one that then runs to its end.
  int beat_id  [$];
  int beat_pos [$];

  function automatic void queue_stream(input int id, input int from_beat, input int to_beat);
    int beats;
    beats = (c_n[id] - 32 + 1) / 2;
    for (int b = from_beat; b < to_beat && b < beats; b++) begin
      beat_id.push_back(id);
      beat_pos.push_back(c_n[id] - 1 - 2 * b);
    end
  endfunction

  // A slot is reused only after its release and its winner, so that a
  // dropped winner never meets a new codeword in the same slot.
  function automatic void free_slot(input int id);
    if (c_released[id] && c_win_seen[id]) begin
      slot_busy[c_slot[id]] = 0;
    end
  endfunction

  task automatic send_beats();
    int id;
    int position;
    bit first;
    int last_of [MAX_CASES];
    for (int b = 0; b < beat_id.size(); b++) begin
      last_of[beat_id[b]] = b;
    end
    for (int b = 0; b < beat_id.size(); b++) begin
      id       = beat_id[b];
      position = beat_pos[b];
      first    = (position == c_n[id] - 1);

      // A winner stored at this very edge is already too late
      if (first) begin
        c_decoded[id] = !c_badgen[id] && c_win_seen[id] && (c_arrive[id] <= cycle);
        if (c_race[id] && win_valid) begin
          seen_races++;
        end
      end
      fy_req_valid = 1'b1;
      fy_req_slot  = 2'(c_slot[id]);
      fy_req_pos   = 8'(position);
      fy_req_first = first;
      responses.push_back('{due: cycle + FY_LAT, id: id, position: position, first: first});
      @(negedge clk);
      fy_req_valid = 1'b0;

      if (last_of[id] == b) begin
        fy_release      = 1'b1;
        fy_release_slot = 2'(c_slot[id]);
        @(negedge clk);
        fy_release = 1'b0;

        // Sometimes a block without a winner follows in the released slot
        if ($urandom_range(3, 0) == 0) begin
          blocks++;
          for (int q = 0; q < $urandom_range(20, 1); q++) begin
            fy_req_valid = 1'b1;
            fy_req_pos   = 8'(247 - 2 * q);
            fy_req_first = (q == 0);
            responses.push_back('{due: cycle + FY_LAT, id: NO_WINNER, position: 247 - 2 * q, first: (q == 0)});
            @(negedge clk);
            fy_req_valid = 1'b0;
          end
          fy_release = 1'b1;
          @(negedge clk);
          fy_release = 1'b0;
        end
        c_released[id] = 1;
        free_slot(id);
      end

      if ($urandom_range(7, 0) == 0) begin
        @(negedge clk);
      end
    end
    beat_id.delete();
    beat_pos.delete();
  endtask

  initial begin
    int first;
    int second;
    int cut;
    forever begin
      @(negedge clk);

      // First beat sampled at the very edge that stores the winner
      if (race_cases.size() > 0 && win_valid && int'(win_slot) == c_slot[race_cases[0]]) begin
        first = race_cases.pop_front();
        queue_stream(first, 0, 200);
        send_beats();
      end else if (ready_cases.size() == 1 && $urandom_range(1, 0) == 1) begin
        repeat ($urandom_range(150, 0)) begin
          if (ready_cases.size() < 2) begin
            @(negedge clk);
          end
        end
      end

      if (ready_cases.size() >= 2 && $urandom_range(1, 0) == 1) begin
        first  = ready_cases.pop_front();
        second = ready_cases.pop_front();
        cut    = $urandom_range((c_n[first] - 31) / 2, 0);
        seen_cuts++;
        queue_stream(first, 0, cut);
        queue_stream(second, 0, 200);
        queue_stream(first, cut, 200);
        send_beats();
      end else if (ready_cases.size() >= 1) begin
        first = ready_cases.pop_front();
        queue_stream(first, 0, 200);
        send_beats();
      end
    end
  end

  // Response checker
  always @(negedge clk) begin
    response_t r;
    int expect_high;
    int expect_low;
    bit decoded;
    if (!rst) begin
      if (responses.size() > 0 && responses[0].due == cycle) begin
        r = responses.pop_front();
        decoded = c_decoded[r.id];
        expect_high = (decoded && r.position >= 32) ? c_err[r.id][r.position] : 0;
        expect_low  = (decoded && r.position - 1 >= 32) ? c_err[r.id][r.position-1] : 0;
        check(int'(fy_err[7:0]) == expect_high, $sformatf("case %0d position %0d error: rtl %02x model %02x", r.id, r.position, fy_err[7:0], expect_high));
        check(int'(fy_err[15:8]) == expect_low, $sformatf("case %0d position %0d error: rtl %02x model %02x", r.id, r.position - 1, fy_err[15:8], expect_low));
        if (expect_high != 0) begin
          seen_errors++;
        end
        if (expect_low != 0) begin
          seen_errors++;
        end
        if (r.first && r.id != NO_WINNER) begin
          seen_streams++;
          if (!decoded) begin
            seen_late++;
          end
        end
        if (r.first) begin
          check(fy_status_decoded == decoded, $sformatf("case %0d decoded status", r.id));
          if (!decoded) begin
            check(!fy_status_uncorrectable && fy_status_trial == 3'd0 && fy_status_corrected == 5'd0, $sformatf("case %0d status fields of an undecoded codeword", r.id));
          end
          if (decoded) begin
            check(fy_status_uncorrectable == (c_win[r.id] < 0), $sformatf("case %0d uncorrectable status", r.id));
            check(int'(fy_status_trial) == (c_win[r.id] < 0 ? 0 : c_win[r.id]), $sformatf("case %0d trial status", r.id));
            check(int'(fy_status_corrected) == (c_win[r.id] < 0 ? 0 : c_changes[r.id][c_win[r.id]]), $sformatf("case %0d corrected status", r.id));
          end
        end
      end else begin
        check(fy_err == 16'h0000 && !fy_status_decoded, "Forney outputs idle");
      end
    end
  end

  // ----------------------------------------------------------------------
  // Case generators
  // ----------------------------------------------------------------------
  // Each one fills the builder inputs and returns the ground-truth rule
  // (0 none, 1 decodes to the sent codeword, 2 uncorrectable, 3 trial 1
  // wins over a valid trial 0).
  localparam int KIND_RANDOM  = 0;
  localparam int KIND_ERASED  = 1;
  localparam int KIND_ZERO    = 2;
  localparam int KIND_OUTSIDE = 3;
  localparam int KIND_SYNDROME = 4;
  localparam int KIND_TWO      = 5;
  localparam int KIND_LOW      = 6;

  // Random errors, some on unreliable positions, some erasures without error
  function automatic int setup_random(input int n);
    int errors;
    int hinted;
    int spare;
    int position;
    clear_builder();
    errors = $urandom_range(22, 0);
    hinted = $urandom_range(errors, 0);
    for (int q = 0; q < errors; q++) begin
      position = random_free_position(n);
      add_error(position, $urandom_range(255, 1));
      if (q < hinted) begin
        mark_unreliable(n, position);
      end
    end
    spare = $urandom_range(6, 0);
    for (int q = 0; q < spare; q++) begin
      mark_unreliable(n, $urandom_range(n - 1, 0));
    end
    // No other codeword lies within reach of any trial
    return (errors <= 8) ? 1 : 0;
  endfunction

  // Errors exactly on the least reliable positions, plus free errors
  function automatic int setup_erased(input int n, input int on_erased, input int free_errors);
    int position;
    clear_builder();
    for (int q = 0; q < on_erased; q++) begin
      position = random_free_position(n);
      add_error(position, $urandom_range(255, 1));
      b_rel[n-1-position] = 0;
    end
    for (int q = 0; q < 16 - on_erased; q++) begin
      position = random_free_position(n);
      if (b_rel[n-1-position] != 0) begin
        b_rel[n-1-position] = 1;
      end
    end
    for (int q = 0; q < free_errors; q++) begin
      add_error(random_free_position(n), $urandom_range(255, 1));
    end
    return 1;
  endfunction

  // Unreliable positions that carry no error
  function automatic int setup_zero_erasures(input int n, input int errors);
    int position;
    clear_builder();
    for (int q = 0; q < 16; q++) begin
      position = $urandom_range(n - 1, 0);
      b_rel[n-1-position] = $urandom_range(1, 0);
    end
    for (int q = 0; q < errors; q++) begin
      position = random_free_position(n);
      add_error(position, $urandom_range(255, 1));
    end
    return (errors <= 8) ? 1 : 0;
  endfunction

  // Syndromes of errors beyond the shortened length
  function automatic int setup_outside_roots(input int n, input int inside_count, input int outside_count);
    int position;
    clear_builder();
    for (int q = 0; q < inside_count; q++) begin
      add_error(random_free_position(n), $urandom_range(255, 1));
    end
    // The first position past the end half of the time
    for (int q = 0; q < outside_count; q++) begin
      position = (q == 0 && $urandom_range(1, 0) == 1) ? n : $urandom_range(254, n);
      while (position_taken(position)) begin
        position = $urandom_range(254, n);
      end
      add_error(position, $urandom_range(255, 1));
    end
    return 2;
  endfunction

  // Error polynomial (x - alpha^1)...(x - alpha^31), so S0 != 0 and
  // S1..S31 = 0
  function automatic int setup_single_syndrome();
    int product [33];
    clear_builder();
    for (int m = 0; m < 33; m++) begin
      product[m] = 0;
    end
    product[0] = 1;
    for (int r = 1; r <= 31; r++) begin
      for (int m = 32; m > 0; m--) begin
        product[m] = product[m-1] ^ gmul(product[m], apow(r));
      end
      product[0] = gmul(product[0], apow(r));
    end
    for (int m = 0; m < 32; m++) begin
      if (product[m] != 0) begin
        add_error(m, product[m]);
      end
    end
    return 2;
  endfunction

  // Received word at distance 16 from the sent codeword and 17 from the
  // neighbour x^shift * g(x) away. Trial 0 finds the sent one at a high
  // score. Trials 1..4 find the neighbour through its 16 unreliable
  // positions at a lower, equal score, and trial 1 must win.
  function automatic int setup_two_codewords(input int n);
    int generator [33];
    int shift;
    int order [33];
    int swap;
    int pick;
    clear_builder();
    for (int m = 0; m < 33; m++) begin
      generator[m] = 0;
    end
    generator[0] = 1;
    for (int r = 0; r < 32; r++) begin
      for (int m = 32; m > 0; m--) begin
        generator[m] = generator[m-1] ^ gmul(generator[m], apow(r));
      end
      generator[0] = gmul(generator[0], apow(r));
    end
    shift = $urandom_range(n - 33, 0);
    for (int m = 0; m < 33; m++) begin
      order[m] = m;
    end
    for (int m = 32; m > 0; m--) begin
      pick        = $urandom_range(m, 0);
      swap        = order[m];
      order[m]    = order[pick];
      order[pick] = swap;
    end
    for (int q = 0; q < 33; q++) begin
      if (q < 16) begin
        add_error(shift + order[q], generator[order[q]]);
        b_rel[n-1-shift-order[q]] = 15;
      end else if (q < 32) begin
        b_rel[n-1-shift-order[q]] = 0;
      end else begin
        b_rel[n-1-shift-order[q]] = 3;
      end
    end
    return 3;
  endfunction

  // A few errors low in the data, below where a long stream has got to
  // when its winner comes
  function automatic int setup_low_errors(input int n);
    int errors;
    int position;
    clear_builder();
    errors = $urandom_range(6, 1);
    for (int q = 0; q < errors; q++) begin
      position = $urandom_range(n / 3, 32);
      while (position_taken(position)) begin
        position = $urandom_range(n / 3, 32);
      end
      add_error(position, $urandom_range(255, 1));
    end
    return 1;
  endfunction

  function automatic int random_length();
    case ($urandom_range(5, 0))
      0:       return 33;
      1:       return 248;
      2:       return $urandom_range(48, 33);
      default: return $urandom_range(248, 33);
    endcase
  endfunction

  // ----------------------------------------------------------------------
  // Test plan
  // ----------------------------------------------------------------------
  typedef struct {
    int kind;
    int n;
    int trials;
    int spacing;
    int late;
    int badgen;
    int first;
    int second;
    int isolated;
    int race;
  } plan_t;

  plan_t plan [$];

  function automatic void add_plan(input int kind, input int n, input int trials, input int spacing,
                                   input int first, input int second);
    plan.push_back('{kind: kind, n: n, trials: trials, spacing: spacing, late: 0, badgen: 0,
                     first: first, second: second, isolated: 0, race: 0});
  endfunction

  function automatic void build_plan(input int random_cases);
    // Latency on an idle unit
    plan.push_back('{kind: KIND_RANDOM, n: 33, trials: 5, spacing: 0, late: 0, badgen: 0, first: 0, second: 0, isolated: 1, race: 0});
    plan.push_back('{kind: KIND_RANDOM, n: 33, trials: 1, spacing: 0, late: 0, badgen: 0, first: 0, second: 0, isolated: 1, race: 0});
    plan.push_back('{kind: KIND_RANDOM, n: 248, trials: 5, spacing: 0, late: 0, badgen: 0, first: 0, second: 0, isolated: 1, race: 0});
    plan.push_back('{kind: KIND_RANDOM, n: 248, trials: 1, spacing: 0, late: 0, badgen: 0, first: 0, second: 0, isolated: 1, race: 0});

    // Scans back to back, records all waiting
    plan.push_back('{kind: KIND_RANDOM, n: 248, trials: 5, spacing: 1, late: 0, badgen: 0, first: 0, second: 0, isolated: 2, race: 0});
    plan.push_back('{kind: KIND_RANDOM, n: 200, trials: 5, spacing: 1, late: 0, badgen: 0, first: 0, second: 0, isolated: 2, race: 0});
    plan.push_back('{kind: KIND_RANDOM, n: 33, trials: 5, spacing: 1, late: 0, badgen: 0, first: 0, second: 0, isolated: 2, race: 0});
    plan.push_back('{kind: KIND_RANDOM, n: 70, trials: 5, spacing: 1, late: 0, badgen: 0, first: 0, second: 0, isolated: 2, race: 0});

    // Errors exactly on erased positions, 2*nu + e up to 32
    for (int q = 0; q < 4; q++) begin
      add_plan(KIND_ERASED, random_length(), 5, $urandom_range(2, 0), 4, 0);
      add_plan(KIND_ERASED, random_length(), 5, $urandom_range(2, 0), 16, 4);
      add_plan(KIND_ERASED, random_length(), 5, $urandom_range(2, 0), 8, 2);
      add_plan(KIND_ERASED, random_length(), 5, $urandom_range(2, 0), 12, 10);
    end

    // Erasures with zero error value
    for (int q = 0; q < 8; q++) begin
      add_plan(KIND_ZERO, random_length(), 5, $urandom_range(2, 0), $urandom_range(10, 0), 0);
    end

    // Roots outside the shortened codeword
    for (int q = 0; q < 8; q++) begin
      add_plan(KIND_OUTSIDE, $urandom_range(60, 33), 5, $urandom_range(2, 0), $urandom_range(4, 0), $urandom_range(3, 1));
    end

    // S0 only, which fails on degL != Lreg
    for (int q = 0; q < 4; q++) begin
      add_plan(KIND_SYNDROME, (q % 2 == 0) ? 33 : 248, (q < 2) ? 5 : 1, $urandom_range(2, 0), 0, 0);
    end

    // Late winners and generation mismatches are dropped
    for (int q = 0; q < 6; q++) begin
      add_plan(KIND_RANDOM, random_length(), 5, $urandom_range(2, 0), 0, 0);
      plan[plan.size()-1].late = 1;
      add_plan(KIND_RANDOM, random_length(), 1, $urandom_range(2, 0), 0, 0);
      plan[plan.size()-1].badgen = 1;
    end

    // Two valid trials on different codewords
    for (int q = 0; q < 4; q++) begin
      add_plan(KIND_TWO, (q < 2) ? 248 : $urandom_range(247, 34), 5, $urandom_range(2, 0), 0, 0);
    end

    // Winner in the middle of a stream that began without it
    for (int q = 0; q < 4; q++) begin
      add_plan(KIND_LOW, 248, 1, 1, 0, 0);
      plan[plan.size()-1].late = 1;
      plan[plan.size()-1].race = 2;
    end

    // Request and winner at the same edge
    for (int q = 0; q < 4; q++) begin
      add_plan(KIND_ERASED, $urandom_range(248, 120), (q < 2) ? 5 : 1, 0, 4, 6);
      plan[plan.size()-1].race = 1;
    end

    // Both length limits, records back to back
    for (int q = 0; q < 6; q++) begin
      add_plan(KIND_RANDOM, (q % 2 == 0) ? 33 : 248, (q < 4) ? 5 : 1, 1, 0, 0);
    end

    // Random mix
    for (int q = 0; q < random_cases; q++) begin
      add_plan(KIND_RANDOM, random_length(), ($urandom_range(3, 0) == 0) ? 1 : 5, $urandom_range(2, 0), 0, 0);
    end
  endfunction

  // ----------------------------------------------------------------------
  // Main sequence
  // ----------------------------------------------------------------------
  task automatic wait_idle();
    while (expected_wins.size() != 0 || ready_cases.size() != 0 || race_cases.size() != 0 || beat_id.size() != 0 || responses.size() != 0 || chien_busy) begin
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
  endtask

  initial begin
    int seed;
    int id;
    int random_cases;
    int groups;
    int expected;
    int load;
    plan_t item;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cases=%d", random_cases)) begin
      random_cases = 300;
    end
    void'($urandom(seed));
    gf_init();
    for (int s = 0; s < 4; s++) begin
      slot_busy[s] = 0;
      slot_gen[s]  = 0;
    end
    build_plan(random_cases);
    c_decoded[NO_WINNER] = 0;
    for (int j = 0; j < 256; j++) begin
      c_err[NO_WINNER][j] = 0;
    end
    if (plan.size() > MAX_CASES - 1) begin
      $fatal(1, "plan of %0d cases exceeds %0d", plan.size(), MAX_CASES);
    end

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    for (int q = 0; q < plan.size(); q++) begin
      item = plan[q];
      if (item.isolated != 0 || item.race != 0) begin
        wait_idle();
      end

      id = case_count;
      case_count++;
      c_late[id]    = (item.late != 0);
      c_badgen[id]  = (item.badgen != 0);
      c_race[id]    = (item.race == 1);
      c_spacing[id] = item.spacing;
      c_slot[id]    = -1;
      case (item.kind)
        KIND_ERASED:   c_truth[id] = setup_erased(item.n, item.first, item.second);
        KIND_ZERO:     c_truth[id] = setup_zero_erasures(item.n, item.first);
        KIND_OUTSIDE:  c_truth[id] = setup_outside_roots(item.n, item.first, item.second);
        KIND_SYNDROME: c_truth[id] = setup_single_syndrome();
        KIND_TWO:      c_truth[id] = setup_two_codewords(item.n);
        KIND_LOW:      c_truth[id] = setup_low_errors(item.n);
        default:       c_truth[id] = setup_random(item.n);
      endcase
      build_case(id, item.n, item.trials);
      run_case(id);

      // Last record accepted to winner stored in the Forney unit
      groups = (item.n + CHIEN_WIDTH - 1) / CHIEN_WIDTH;
      if (item.isolated == 1) begin
        wait_idle();
        expected = (32 - 4 * (item.trials - 1)) / 2 + groups + 5;
        $display("latency n=%0d trials=%0d: last record accepted at edge %0d, winner stored at edge %0d, %0d cycles (idle formula %0d)",
                 item.n, item.trials, c_accept[id], c_arrive[id], c_arrive[id] - c_accept[id], expected);
        if (item.trials == 1 || item.n <= 64) begin
          check(c_arrive[id] - c_accept[id] == expected, $sformatf("latency n=%0d trials=%0d", item.n, item.trials));
        end

      // Five scans without a gap after the first setup
      end else if (item.isolated == 2) begin
        wait_idle();
        load = 17;
        for (int k = 1; k < 5; k++) begin
          load = (load + 17 - 2 * k > load + groups) ? load + 17 - 2 * k : load + groups;
        end
        expected = load + groups + 4;
        $display("throughput n=%0d: first record accepted at edge %0d, winner stored at edge %0d, %0d cycles (formula %0d)",
                 item.n, c_start[id], c_arrive[id], c_arrive[id] - c_start[id], expected);
        check(c_arrive[id] - c_start[id] == expected, $sformatf("back-to-back scans n=%0d", item.n));
      end else if ($urandom_range(15, 0) == 0) begin
        repeat ($urandom_range(200, 0)) @(negedge clk);
      end
    end

    wait_idle();
    repeat (20) @(negedge clk);
    check(!chien_busy && !forney_busy, "units idle at the end");

    $display("cases %0d, width %0d, seed %0d", case_count, CHIEN_WIDTH, seed);
    $display("trial results %0d (%0d valid), winners %0d (none %0d, by trial %0d %0d %0d %0d %0d)",
             seen_trials, seen_valid, seen_wins, seen_no_winner,
             seen_by_trial[0], seen_by_trial[1], seen_by_trial[2], seen_by_trial[3], seen_by_trial[4]);
    $display("output streams %0d (%0d not decoded, %0d at the winner edge, %0d cut by another, %0d blocks in released slots), error values applied %0d, input FIFO full %0d cycles",
             seen_streams, seen_late, seen_races, seen_cuts, blocks, seen_errors, fifo_full);
    $display("solver disagreements (RiBM against textbook BM, L <= Mmax): %0d of %0d trials", bm_disagree, case_count * 5);
    check(bm_disagree == 0, "RiBM and textbook BM agree");
    $display("decoded to the sent codeword: %0d of %0d cases", truth_hits, truth_cases);
    $display("chien: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "fec_chien_tb failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #50000000;
    $fatal(1, "watchdog expired");
  end

endmodule

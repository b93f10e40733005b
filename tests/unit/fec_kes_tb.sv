// ----------------------------------------------------------------------
// fec_kes_tb.sv   Key-equation lane and erasure unit testbench
// ----------------------------------------------------------------------

module fec_kes_tb;

  // ----------------------------------------------------------------------
  // Clock, reset and clock gates
  // ----------------------------------------------------------------------
  logic clk;
  logic rst;
  int   cycle;

  initial begin
    clk   = 1'b0;
    cycle = 0;
    forever begin
      #0.5;
      clk = ~clk;
      if (clk) begin
        cycle++;
      end
    end
  end

  // Both units run on gated clocks as in the block, so a missing busy term
  // shows up as a lost event.
  logic lane_busy;
  logic erasure_busy;
  logic lane_enable;
  logic erasure_enable;
  logic lane_clk;
  logic erasure_clk;

  always_latch begin
    if (!clk) begin
      lane_enable    = lane_busy | rst;
      erasure_enable = erasure_busy | rst;
    end
  end

  assign lane_clk    = clk & lane_enable;
  assign erasure_clk = clk & erasure_enable;

  // ----------------------------------------------------------------------
  // Units under test
  // ----------------------------------------------------------------------
  logic         eng_start;
  logic         eng_ready;
  logic [1:0]   eng_slot;
  logic         eng_gen;
  logic [7:0]   eng_n;
  logic         eng_soft;
  logic [255:0] eng_syn;
  logic [127:0] eng_rank_index;

  logic         era_ready;
  logic [255:0] era_load_t;
  logic [135:0] era_gamma;
  logic [255:0] era_t;
  logic         kes_next;
  logic         kes_taken;

  logic         tr_valid;
  logic         tr_ready;
  logic [1:0]   tr_slot;
  logic         tr_gen;
  logic [7:0]   tr_n;
  logic [2:0]   tr_trial;
  logic         tr_last;
  logic [135:0] tr_lambda;
  logic [5:0]   tr_lreg;
  logic [135:0] tr_gamma;
  logic [255:0] tr_t;

  fec_erasure u_erasure (
    .clk            (erasure_clk),
    .rst            (rst),
    .eng_start      (eng_start),
    .eng_n          (eng_n),
    .eng_soft       (eng_soft),
    .eng_syn        (eng_syn),
    .eng_rank_index (eng_rank_index),
    .kes_next       (kes_next),
    .kes_taken      (kes_taken),
    .era_ready      (era_ready),
    .era_load_t     (era_load_t),
    .era_gamma      (era_gamma),
    .era_t          (era_t),
    .busy           (erasure_busy)
  );

  fec_kes u_kes (
    .clk        (lane_clk),
    .rst        (rst),
    .eng_start  (eng_start),
    .eng_ready  (eng_ready),
    .eng_slot   (eng_slot),
    .eng_gen    (eng_gen),
    .eng_n      (eng_n),
    .eng_soft   (eng_soft),
    .eng_syn    (eng_syn),
    .era_ready  (era_ready),
    .era_load_t (era_load_t),
    .era_gamma  (era_gamma),
    .era_t      (era_t),
    .kes_next   (kes_next),
    .kes_taken  (kes_taken),
    .tr_valid   (tr_valid),
    .tr_ready   (tr_ready),
    .tr_slot    (tr_slot),
    .tr_gen     (tr_gen),
    .tr_n       (tr_n),
    .tr_trial   (tr_trial),
    .tr_last    (tr_last),
    .tr_lambda  (tr_lambda),
    .tr_lreg    (tr_lreg),
    .tr_gamma   (tr_gamma),
    .tr_t       (tr_t),
    .busy       (lane_busy)
  );

  // ----------------------------------------------------------------------
  // Field arithmetic, log and antilog tables
  // ----------------------------------------------------------------------
  typedef logic [7:0] symbol_t;
  typedef symbol_t    word_t [248];
  typedef symbol_t    syndrome_t [32];
  typedef symbol_t    locator_t [17];
  typedef symbol_t    connection_t [64];
  typedef int         reliability_t [248];
  typedef int         rank_t [16];

  symbol_t antilog_table [510];
  int      log_table [256];

  function automatic void build_tables();
    int value;
    value = 1;
    for (int k = 0; k < 255; k++) begin
      antilog_table[k]       = symbol_t'(value);
      antilog_table[k + 255] = symbol_t'(value);
      log_table[value]       = k;
      value = value << 1;
      if ((value & 'h100) != 0) begin
        value = value ^ 'h11D;
      end
    end
    log_table[0] = -1;
  endfunction

  function automatic symbol_t gf_mul(symbol_t a, symbol_t b);
    if (a == 0 || b == 0) begin
      return 8'h00;
    end
    return antilog_table[log_table[a] + log_table[b]];
  endfunction

  function automatic symbol_t gf_inv(symbol_t a);
    return antilog_table[(255 - log_table[a]) % 255];
  endfunction

  function automatic symbol_t gf_alpha(int k);
    int exponent;
    exponent = k % 255;
    if (exponent < 0) begin
      exponent += 255;
    end
    return antilog_table[exponent];
  endfunction

  // ----------------------------------------------------------------------
  // Reference decoder pieces
  // ----------------------------------------------------------------------
  symbol_t generator [33];

  function automatic void build_generator();
    symbol_t next [33];
    for (int i = 0; i < 33; i++) begin
      generator[i] = 8'h00;
    end
    generator[0] = 8'h01;
    for (int root = 0; root < 32; root++) begin
      for (int i = 0; i < 33; i++) begin
        next[i] = gf_mul(generator[i], gf_alpha(root));
        if (i > 0) begin
          next[i] ^= generator[i - 1];
        end
      end
      generator = next;
    end
  endfunction

  // Systematic encoding, word[j] is the coefficient of x^j
  function automatic void encode(int n, output word_t word);
    symbol_t remainder [32];
    symbol_t feedback;
    for (int j = 0; j < 248; j++) begin
      word[j] = 8'h00;
    end
    for (int j = 0; j < 32; j++) begin
      remainder[j] = 8'h00;
    end
    for (int j = n - 1; j >= 32; j--) begin
      word[j]  = symbol_t'($urandom_range(255, 0));
      feedback = word[j] ^ remainder[31];
      for (int i = 31; i > 0; i--) begin
        remainder[i] = remainder[i - 1] ^ gf_mul(feedback, generator[i]);
      end
      remainder[0] = gf_mul(feedback, generator[0]);
    end
    for (int j = 0; j < 32; j++) begin
      word[j] = remainder[j];
    end
  endfunction

  // Horner in arrival order, as the syndrome unit does it
  function automatic void syndromes(int n, input word_t word, output syndrome_t syn);
    for (int m = 0; m < 32; m++) begin
      syn[m] = 8'h00;
      for (int i = 0; i < n; i++) begin
        syn[m] = gf_mul(syn[m], gf_alpha(m)) ^ word[n - 1 - i];
      end
    end
  endfunction

  // Rank 0 is the least reliable, ties to the earlier arrival
  function automatic void rank_positions(int n, input reliability_t reliability, output rank_t ranked);
    bit taken [248];
    for (int i = 0; i < 248; i++) begin
      taken[i] = 1'b0;
    end
    for (int r = 0; r < 16; r++) begin
      int best;
      best = -1;
      for (int i = 0; i < n; i++) begin
        if (!taken[i] && (best < 0 || reliability[i] < reliability[best])) begin
          best = i;
        end
      end
      taken[best] = 1'b1;
      ranked[r]   = best;
    end
  endfunction

  function automatic void erasure_polynomials(int n, int e, input rank_t ranked, input syndrome_t syn,
                                              output locator_t gamma, output syndrome_t modified);
    symbol_t locator;
    for (int m = 0; m < 17; m++) begin
      gamma[m] = 8'h00;
    end
    gamma[0] = 8'h01;
    for (int c = 0; c < e; c++) begin
      locator = gf_alpha(n - 1 - ranked[c]);
      for (int m = 16; m > 0; m--) begin
        gamma[m] ^= gf_mul(locator, gamma[m - 1]);
      end
    end
    for (int m = 0; m < 32; m++) begin
      modified[m] = 8'h00;
      for (int i = 0; i <= m && i <= 16; i++) begin
        modified[m] ^= gf_mul(gamma[i], syn[m - i]);
      end
    end
  endfunction

  // Textbook Berlekamp-Massey (Massey's LFSR synthesis) on T_e .. T_31
  function automatic void berlekamp_massey(int e, input syndrome_t modified,
                                           output connection_t connection, output int length);
    connection_t previous;
    connection_t saved;
    symbol_t discrepancy;
    symbol_t last_discrepancy;
    symbol_t scale;
    int      shift;
    int      count;
    count = 32 - e;
    for (int i = 0; i < 64; i++) begin
      connection[i] = 8'h00;
      previous[i]   = 8'h00;
    end
    connection[0]    = 8'h01;
    previous[0]      = 8'h01;
    length           = 0;
    shift            = 1;
    last_discrepancy = 8'h01;
    for (int r = 0; r < count; r++) begin
      discrepancy = 8'h00;
      for (int i = 0; i <= r; i++) begin
        discrepancy ^= gf_mul(connection[i], modified[e + r - i]);
      end
      if (discrepancy == 0) begin
        shift++;
      end else begin
        scale = gf_mul(discrepancy, gf_inv(last_discrepancy));
        saved = connection;
        for (int i = 0; i + shift < 64; i++) begin
          connection[i + shift] ^= gf_mul(scale, previous[i]);
        end
        if (2 * length <= r) begin
          length           = r + 1 - length;
          previous         = saved;
          last_discrepancy = discrepancy;
          shift            = 1;
        end else begin
          shift++;
        end
      end
    end
  endfunction

  // ----------------------------------------------------------------------
  // Test case under construction
  // ----------------------------------------------------------------------
  typedef struct {
    int          slot;
    int          generation;
    int          n;
    int          trial;
    bit          last;
    locator_t    gamma;
    syndrome_t   modified;
    connection_t connection;
    int          length;
    bit          truth_known;
    locator_t    truth;
    int          truth_length;
    int          start_cycle;
    string       kind;
  } record_t;

  record_t expected [$];

  int           case_n;
  bit           case_soft;
  word_t        case_word;
  reliability_t case_reliability;
  rank_t        case_ranked;
  bit           case_error [248];
  string        case_kind;

  function automatic void new_case(string kind, int n, bit soft_decision);
    case_kind = kind;
    case_n    = n;
    case_soft = soft_decision;
    encode(n, case_word);
    for (int i = 0; i < 248; i++) begin
      case_reliability[i] = (i < n) ? $urandom_range(15, 0) : 15;
      case_error[i]       = 1'b0;
    end
  endfunction

  // Position j takes an error; value 0 leaves it as a zero-valued erasure
  function automatic void add_error(int position, symbol_t value);
    if (position < 0 || position >= case_n) begin
      $fatal(1, "error position %0d outside the codeword", position);
    end
    case_word[position] ^= value;
    if (value != 0) begin
      case_error[position] = 1'b1;
    end
  endfunction

  function automatic symbol_t nonzero_symbol();
    return symbol_t'($urandom_range(255, 1));
  endfunction

  function automatic int random_position_outside(int e);
    int position;
    bit clash;
    do begin
      position = $urandom_range(case_n - 1, 0);
      clash    = case_error[position];
      for (int c = 0; c < e; c++) begin
        if (case_n - 1 - case_ranked[c] == position) begin
          clash = 1'b1;
        end
      end
    end while (clash);
    return position;
  endfunction

  syndrome_t case_syn;

  // Expected records of every trial of the current case
  function automatic void expect_case(int slot, int generation, int start);
    int trials;
    syndromes(case_n, case_word, case_syn);
    trials = case_soft ? 5 : 1;
    for (int k = 0; k < trials; k++) begin
      record_t     record;
      locator_t    gamma;
      syndrome_t   modified;
      connection_t connection;
      int          length;
      int          e;
      int          outside;
      bit          erased [248];
      e                   = 4 * k;
      record.slot         = slot;
      record.generation   = generation;
      record.n            = case_n;
      record.trial        = k;
      record.last         = (k == trials - 1);
      record.start_cycle  = start;
      record.kind         = case_kind;
      erasure_polynomials(case_n, e, case_ranked, case_syn, gamma, modified);
      berlekamp_massey(e, modified, connection, length);
      record.gamma      = gamma;
      record.modified   = modified;
      record.connection = connection;
      record.length     = length;

      // True locator of the errors left outside the erasures
      for (int j = 0; j < 248; j++) begin
        erased[j] = 1'b0;
      end
      for (int c = 0; c < e; c++) begin
        erased[case_n - 1 - case_ranked[c]] = 1'b1;
      end
      for (int m = 0; m < 17; m++) begin
        record.truth[m] = 8'h00;
      end
      record.truth[0] = 8'h01;
      outside = 0;
      for (int j = 0; j < case_n; j++) begin
        if (case_error[j] && !erased[j]) begin
          outside++;
          if (outside <= 16) begin
            for (int m = 16; m > 0; m--) begin
              record.truth[m] ^= gf_mul(gf_alpha(j), record.truth[m - 1]);
            end
          end
        end
      end
      record.truth_known  = (2 * outside + e <= 32);
      record.truth_length = outside;
      expected.push_back(record);
    end
  endfunction

  // ----------------------------------------------------------------------
  // Case generators
  // ----------------------------------------------------------------------
  function automatic void make_random();
    int errors;
    new_case("random", $urandom_range(248, 33), ($urandom_range(9, 0) != 0));
    rank_positions(case_n, case_reliability, case_ranked);
    errors = $urandom_range(24, 0);
    for (int c = 0; c < errors; c++) begin
      add_error(random_position_outside(0), nonzero_symbol());
    end
  endfunction

  // Errors placed exactly on the least reliable positions, some extra ones
  function automatic void make_on_erased();
    int on_erased;
    int extra;
    new_case("on_erased", $urandom_range(248, 33), 1'b1);
    rank_positions(case_n, case_reliability, case_ranked);
    on_erased = 4 * $urandom_range(4, 1);
    for (int c = 0; c < on_erased; c++) begin
      add_error(case_n - 1 - case_ranked[c], nonzero_symbol());
    end
    extra = $urandom_range((32 - on_erased) / 2, 0);
    for (int c = 0; c < extra; c++) begin
      add_error(random_position_outside(on_erased), nonzero_symbol());
    end
  endfunction

  // 2*nu + e = 32 at trial k, erased symbols wrong or zero-valued at random
  function automatic void make_boundary(int k);
    int e;
    e = 4 * k;
    new_case($sformatf("boundary_k%0d", k), $urandom_range(248, 33), 1'b1);
    rank_positions(case_n, case_reliability, case_ranked);
    for (int c = 0; c < e; c++) begin
      add_error(case_n - 1 - case_ranked[c], ($urandom_range(2, 0) == 0) ? 8'h00 : nonzero_symbol());
    end
    for (int c = 0; c < (32 - e) / 2; c++) begin
      add_error(random_position_outside(e), nonzero_symbol());
    end
  endfunction

  // (x - alpha^1)...(x - alpha^31) on positions 0..31: S_0 only
  function automatic void make_s0_only();
    symbol_t pattern [32];
    new_case("s0_only", $urandom_range(248, 33), 1'b1);
    rank_positions(case_n, case_reliability, case_ranked);
    for (int m = 0; m < 32; m++) begin
      pattern[m] = 8'h00;
    end
    pattern[0] = 8'h01;
    for (int root = 1; root < 32; root++) begin
      for (int m = 31; m >= 0; m--) begin
        pattern[m] = gf_mul(pattern[m], gf_alpha(root)) ^ ((m > 0) ? pattern[m - 1] : 8'h00);
      end
    end
    for (int j = 0; j < 32; j++) begin
      add_error(j, pattern[j]);
    end
  endfunction

  // (x - alpha^0)...(x - alpha^30) on positions 0..31: S_31 only, so the
  // textbook locator of trial 0 has degree 32
  function automatic void make_s31_only();
    symbol_t pattern [32];
    new_case("s31_only", $urandom_range(248, 33), 1'b1);
    rank_positions(case_n, case_reliability, case_ranked);
    for (int m = 0; m < 32; m++) begin
      pattern[m] = 8'h00;
    end
    pattern[0] = 8'h01;
    for (int root = 0; root < 31; root++) begin
      for (int m = 31; m >= 0; m--) begin
        pattern[m] = gf_mul(pattern[m], gf_alpha(root)) ^ ((m > 0) ? pattern[m - 1] : 8'h00);
      end
    end
    for (int j = 0; j < 32; j++) begin
      add_error(j, pattern[j]);
    end
  endfunction

  function automatic void make_heavy();
    int errors;
    new_case("heavy", $urandom_range(248, 60), 1'b1);
    rank_positions(case_n, case_reliability, case_ranked);
    errors = $urandom_range(50, 20);
    for (int c = 0; c < errors; c++) begin
      add_error(random_position_outside(0), nonzero_symbol());
    end
  endfunction

  function automatic void make_clean(bit soft_decision);
    new_case("clean", $urandom_range(248, 33), soft_decision);
    rank_positions(case_n, case_reliability, case_ranked);
  endfunction

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------
  int passed = 0;
  int failed = 0;
  int truth_checked = 0;
  int degree_overflow = 0;
  bit check_timing = 1'b1;
  int record_offset [5] = '{33, 62, 87, 108, 125};

  function automatic void fail(string what);
    failed++;
    if (failed <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endfunction

  function automatic void check_record(int capture_cycle);
    record_t record;
    symbol_t scale;
    int      degree;
    bit      ok;
    if (expected.size() == 0) begin
      fail("record without a codeword");
      return;
    end
    record = expected.pop_front();
    ok     = 1'b1;

    if (tr_slot != record.slot[1:0] || tr_gen != record.generation[0] || tr_n != record.n[7:0]
        || tr_trial != record.trial[2:0] || tr_last != record.last) begin
      fail($sformatf("%s trial %0d: header slot %0d gen %0d n %0d trial %0d last %0d", record.kind,
                     record.trial, tr_slot, tr_gen, tr_n, tr_trial, tr_last));
      ok = 1'b0;
    end

    for (int m = 0; m < 17; m++) begin
      if (tr_gamma[8*m +: 8] != record.gamma[m]) begin
        fail($sformatf("%s trial %0d: Gamma_%0d %02x, expected %02x", record.kind, record.trial, m,
                       tr_gamma[8*m +: 8], record.gamma[m]));
        ok = 1'b0;
      end
    end
    for (int m = 0; m < 32; m++) begin
      if (tr_t[8*m +: 8] != record.modified[m]) begin
        fail($sformatf("%s trial %0d: T_%0d %02x, expected %02x", record.kind, record.trial, m,
                       tr_t[8*m +: 8], record.modified[m]));
        ok = 1'b0;
      end
    end

    // Lambda proportional to the connection polynomial, Lambda_0 nonzero.
    // A textbook locator above degree 16 overlaps the partial products in
    // the upper processing elements, so only Lreg is compared there. Such a
    // trial has Lreg > (32-e)/2 and can never be valid.
    degree = 0;
    for (int m = 0; m < 64; m++) begin
      if (record.connection[m] != 0) begin
        degree = m;
      end
    end
    scale = tr_lambda[7:0];
    if (degree > 16) begin
      degree_overflow++;
    end else begin
      if (scale == 0) begin
        fail($sformatf("%s trial %0d: Lambda_0 is zero", record.kind, record.trial));
        ok = 1'b0;
      end
      for (int m = 0; m < 17; m++) begin
        if (tr_lambda[8*m +: 8] != gf_mul(scale, record.connection[m])) begin
          fail($sformatf("%s trial %0d: Lambda_%0d %02x, textbook %02x (scale %02x)", record.kind,
                         record.trial, m, tr_lambda[8*m +: 8], record.connection[m], scale));
          ok = 1'b0;
        end
      end
    end
    if (int'(tr_lreg) != record.length) begin
      fail($sformatf("%s trial %0d: Lreg %0d, textbook %0d", record.kind, record.trial, tr_lreg,
                     record.length));
      ok = 1'b0;
    end

    // Correctable trials must return the true locator
    if (record.truth_known) begin
      truth_checked++;
      if (record.length != record.truth_length) begin
        fail($sformatf("%s trial %0d: length %0d, %0d errors outside the erasures", record.kind,
                       record.trial, record.length, record.truth_length));
        ok = 1'b0;
      end
      for (int m = 0; m < 17; m++) begin
        if (tr_lambda[8*m +: 8] != gf_mul(scale, record.truth[m])) begin
          fail($sformatf("%s trial %0d: Lambda_%0d differs from the true locator", record.kind,
                         record.trial, m));
          ok = 1'b0;
          break;
        end
      end
    end

    if (check_timing && capture_cycle - record.start_cycle != record_offset[record.trial]) begin
      fail($sformatf("%s trial %0d: record valid at start + %0d, expected + %0d", record.kind,
                     record.trial, capture_cycle - record.start_cycle, record_offset[record.trial]));
      ok = 1'b0;
    end

    if (ok) begin
      passed++;
    end
  endfunction

  // ----------------------------------------------------------------------
  // Record monitor
  // ----------------------------------------------------------------------
  // Inputs change and outputs are sampled at the falling edge. The record
  // is checked when the handshake will complete at the next rising edge.
  int  valid_since;
  bit  valid_seen;
  int  stall_mode;
  int  stall_left;

  initial begin
    valid_since = 0;
    valid_seen  = 1'b0;
    stall_mode  = 0;
    stall_left  = 0;
    tr_ready    = 1'b1;
    forever begin
      @(negedge clk);
      if (rst) begin
        continue;
      end
      if (tr_valid && !valid_seen) begin
        valid_since = cycle;
      end
      valid_seen = tr_valid;

      case (stall_mode)
        1: tr_ready = ($urandom_range(3, 0) != 0);
        2: begin
          if (stall_left > 0) begin
            stall_left--;
            tr_ready = 1'b0;
          end else if ($urandom_range(40, 0) == 0) begin
            stall_left = $urandom_range(60, 10);
            tr_ready   = 1'b0;
          end else begin
            tr_ready = 1'b1;
          end
        end
        default: tr_ready = 1'b1;
      endcase

      if (tr_valid && tr_ready) begin
        check_record(valid_since);
        valid_seen = 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Codeword issue
  // ----------------------------------------------------------------------
  int last_start = -1000;

  task automatic issue_case();
    int slot;
    int generation;
    bit waited;
    slot       = $urandom_range(3, 0);
    generation = $urandom_range(1, 0);
    waited     = 1'b0;
    @(negedge clk);
    while (!eng_ready) begin
      waited = 1'b1;
      @(negedge clk);
      if (cycle - last_start > 5000) begin
        $display("fec_kes_tb: %0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "lane never ready for the next codeword");
      end
    end

    // With no backpressure the lane takes a waiting codeword exactly 125
    // cycles after the previous start, whatever the trial count
    if (check_timing && last_start >= 0 && cycle + 1 - last_start < 125) begin
      fail($sformatf("lane ready %0d cycles after the previous start", cycle + 1 - last_start));
    end
    if (check_timing && waited && cycle + 1 - last_start != 125) begin
      fail($sformatf("waiting codeword started %0d cycles after the previous one", cycle + 1 - last_start));
    end
    eng_start = 1'b1;
    eng_slot  = slot[1:0];
    eng_gen   = generation[0];
    eng_n     = case_n[7:0];
    eng_soft  = case_soft;
    for (int m = 0; m < 32; m++) begin
      eng_syn[8*m +: 8] = 8'h00;
    end
    expect_case(slot, generation, cycle + 1);
    for (int m = 0; m < 32; m++) begin
      eng_syn[8*m +: 8] = case_syn[m];
    end
    for (int c = 0; c < 16; c++) begin
      eng_rank_index[8*c +: 8] = case_ranked[c][7:0];
    end
    last_start = cycle + 1;
    @(negedge clk);
    eng_start      = 1'b0;
    eng_syn        = {32{8'hA5}};
    eng_rank_index = {16{8'h5A}};
    eng_n          = 8'hFF;
  endtask

  task automatic drain();
    int guard;
    guard = 0;
    while ((expected.size() != 0 || lane_busy || erasure_busy) && guard < 20000) begin
      @(negedge clk);
      guard++;
    end
    if (expected.size() != 0) begin
      fail($sformatf("%0d records never arrived", expected.size()));
      expected.delete();
    end
    if (lane_busy || erasure_busy) begin
      fail("busy stays asserted after the last record");
    end
  endtask

  task automatic idle_gap(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------
  int count = 400;
  int seed;

  initial begin
    rst            = 1'b1;
    eng_start      = 1'b0;
    eng_slot       = 2'd0;
    eng_gen        = 1'b0;
    eng_n          = 8'd0;
    eng_soft       = 1'b0;
    eng_syn        = '0;
    eng_rank_index = '0;
    void'($value$plusargs("count=%d", count));
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    build_tables();
    build_generator();

    // Encoder self-check
    new_case("clean", 248, 1'b1);
    syndromes(case_n, case_word, case_syn);
    for (int m = 0; m < 32; m++) begin
      if (case_syn[m] != 0) begin
        fail("encoder gives a nonzero syndrome");
      end
    end

    repeat (40) @(negedge clk);
    rst = 1'b0;
    if (lane_busy || erasure_busy || tr_valid || !eng_ready) begin
      fail("control state after reset");
    end

    // Lone codewords, exact timetable
    check_timing = 1'b1;
    stall_mode   = 0;
    make_clean(1'b1);
    issue_case();
    drain();
    make_clean(1'b0);
    issue_case();
    drain();
    for (int k = 0; k < 5; k++) begin
      make_boundary(k);
      issue_case();
      drain();
      idle_gap($urandom_range(5, 0));
    end

    // Back to back, no backpressure: still the exact timetable
    make_clean(1'b0);
    issue_case();
    make_clean(1'b0);
    issue_case();
    make_random();
    issue_case();
    for (int c = 0; c < count / 4; c++) begin
      case ($urandom_range(6, 0))
        0: make_on_erased();
        1: make_boundary($urandom_range(4, 0));
        2: make_s0_only();
        3: make_heavy();
        4: make_s31_only();
        default: make_random();
      endcase
      issue_case();
    end
    drain();

    // Backpressure from the record consumer
    check_timing = 1'b0;
    for (int mode = 1; mode <= 2; mode++) begin
      stall_mode = mode;
      for (int c = 0; c < count / 2; c++) begin
        case ($urandom_range(8, 0))
          0: make_on_erased();
          1: make_boundary($urandom_range(4, 0));
          2: make_s0_only();
          3: make_heavy();
          4: make_clean($urandom_range(1, 0) == 1);
          5: make_s31_only();
          default: make_random();
        endcase
        issue_case();
        if ($urandom_range(9, 0) == 0) begin
          idle_gap($urandom_range(200, 0));
        end
      end
      drain();
    end

    // Reset in the middle of a codeword, then a clean restart
    stall_mode = 0;
    make_random();
    issue_case();
    idle_gap(50);
    @(negedge clk);
    rst = 1'b1;
    expected.delete();
    repeat (40) @(negedge clk);
    rst        = 1'b0;
    valid_seen = 1'b0;
    last_start = -1000;
    if (lane_busy || erasure_busy || tr_valid || !eng_ready) begin
      fail("control state after a reset during decoding");
    end
    check_timing = 1'b1;
    make_boundary(2);
    issue_case();
    drain();

    if (passed + failed < count) begin
      fail($sformatf("only %0d records checked", passed + failed));
    end
    $display("cases %0d, seed %0d", count, seed);
    $display("Lambda against the true locator: %0d trials, Lreg only (textbook degree above 16): %0d trials",
             truth_checked, degree_overflow);
    $display("fec_kes_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "fec_kes_tb failed");
    end
    $finish;
  end

endmodule

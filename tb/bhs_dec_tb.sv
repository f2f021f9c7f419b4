// Testbench of the decoder partition bhs_dec against the reference model's vectors
module bhs_dec_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int BEATS = 232;
  localparam int MAX_CODEWORDS = 16;
  localparam int MAX_WORDS = 1024;
  localparam string CASES = "tests/cases";

  localparam logic [1:0] REGION_EDGE = 2'd0;
  localparam logic [1:0] REGION_SPARE = 2'd1;
  localparam logic [1:0] REGION_PARAM = 2'd2;

  // Throughput: 590 cycles an iteration, and a codeword every 630 cycles from four decoders
  localparam int ITERATION_LIMIT = 590;
  localparam int CODEWORD_LIMIT = 4 * 630;
  localparam int SLOW_MARGIN = 8;

  localparam logic [1:0] KIND_PASS = 2'b01;
  localparam logic [1:0] KIND_FINAL = 2'b10;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real period_ns = 1.111;
  int high_ps;
  int low_ps;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = int'(period_ns * 1000.0) / 2;
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(real'(low_ps) / 1000.0) clk = 1'b1;
      #(real'(high_ps) / 1000.0) clk = 1'b0;
    end
  end

  longint cycle = 0;
  logic rst_d1 = 1'b1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_d1 <= rst_n;
  end

  // Device under test
  logic llr_valid = 1'b0;
  logic [239:0] llr_data = '0;
  logic llr_last = 1'b0;
  logic [15:0] llr_tag = '0;
  wire llr_credit;
  logic cfg_valid = 1'b0;
  logic [12:0] cfg_addr = '0;
  logic [31:0] cfg_data = '0;
  wire cfg_ready;
  wire rpt_valid;
  wire [15:0] rpt_data;
  wire rpt_last;
  logic rpt_credit = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [41:0] scan_in = '0;
  wire [41:0] scan_out;

  bhs_dec dut (
    .clk(clk),
    .rst_n(rst_n),
    .llr_valid(llr_valid),
    .llr_data(llr_data),
    .llr_last(llr_last),
    .llr_tag(llr_tag),
    .llr_credit(llr_credit),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .cfg_ready(cfg_ready),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_last(rpt_last),
    .rpt_credit(rpt_credit),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  bhs_dec_port_check ports (
    .clk(clk),
    .rst_n(rst_n),
    .llr_valid(llr_valid),
    .llr_last(llr_last),
    .llr_credit(llr_credit),
    .cfg_ready(cfg_ready),
    .rpt_valid(rpt_valid),
    .rpt_last(rpt_last),
    .rpt_credit(rpt_credit)
  );

  // Failures
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL: %s (cycle %0d)", message, cycle);
    if (errors == 40) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $fatal(1, "too many errors");
    end
  endtask

  // Report word fields
  function automatic string describe(input logic [63:0] word);
    if (word[63:62] == KIND_PASS)
      return $sformatf("pass tag=%04h iter=%0d layer=%0d corrected=%0d unsat=%0d%s",
                       word[61:46], word[45:43], word[42:39], word[38:25], word[24:15],
                       (word[14:0] != 0) ? string'(" (low bits set)") : string'(""));
    if (word[63:62] == KIND_FINAL)
      return $sformatf("final tag=%04h status=%0d iter=%0d corrected=%0d unsat=%0d%s",
                       word[61:46], word[45:44], word[43:41], word[40:27], word[26:17],
                       (word[16:0] != 0) ? string'(" (low bits set)") : string'(""));
    return $sformatf("word %016h of unknown kind", word);
  endfunction

  // Case vectors
  logic [239:0] llr_image [BEATS * MAX_CODEWORDS];
  logic [15:0] tag_image [MAX_CODEWORDS];
  logic [63:0] expect_image [MAX_WORDS];
  int case_codewords = 0;
  int expect_first [MAX_CODEWORDS];
  int expect_count [MAX_CODEWORDS];
  string case_name = "";

  // count.hex: codewords, iteration limit, report words, then first word and
  // word count of each codeword
  logic [31:0] count_image [3 + 2 * MAX_CODEWORDS];
  int case_limit = 4;

  task automatic load_case(input string name);
    for (int i = 0; i < 3 + 2 * MAX_CODEWORDS; i++)
      count_image[i] = '0;
    $readmemh({CASES, "/", name, "/count.hex"}, count_image);
    $readmemh({CASES, "/", name, "/llr.hex"}, llr_image);
    $readmemh({CASES, "/", name, "/tags.hex"}, tag_image);
    $readmemh({CASES, "/", name, "/expect.hex"}, expect_image);
    case_name = name;
    case_codewords = int'(count_image[0]);
    case_limit = int'(count_image[1]);
    if (case_codewords == 0 || case_codewords > MAX_CODEWORDS || count_image[2] > MAX_WORDS)
      fail($sformatf("case %s does not fit the testbench", name));
    for (int k = 0; k < case_codewords; k++) begin
      expect_first[k] = int'(count_image[3 + 2 * k]);
      expect_count[k] = int'(count_image[4 + 2 * k]);
      if (case_final(k)[63:62] != KIND_FINAL)
        fail($sformatf("case %s codeword %0d does not end in a final report", name, k));
    end
    $display("CASE %s: %0d codewords, limit %0d", name, case_codewords, case_limit);
  endtask

  function automatic logic [63:0] case_final(input int codeword);
    return expect_image[expect_first[codeword] + expect_count[codeword] - 1];
  endfunction

  // Expected report words
  typedef struct packed {
    logic [63:0] word;
    logic [63:0] mask;
    logic [15:0] codeword;
  } expected_t;

  expected_t expected [$];
  int words_matched = 0;
  int codewords_matched = 0;
  int codeword_serial = 0;

  // Full expectation of one codeword of the loaded case
  task automatic expect_codeword(input int codeword);
    expected_t entry;
    for (int i = 0; i < expect_count[codeword]; i++) begin
      entry.word = expect_image[expect_first[codeword] + i];
      entry.mask = '1;
      entry.codeword = 16'(codeword_serial);
      expected.push_back(entry);
    end
  endtask

  // Expectation under a lower iteration limit
  // Up to the limit the decoder does exactly what it did under the case's
  // limit. A codeword still failing then ends with status 1 and the unsat count
  // of its last pass report, which is exact at an iteration end. The final
  // sweep's corrected count is not in the vectors, so it is masked.
  task automatic expect_codeword_limited(input int codeword, input int limit);
    expected_t entry;
    logic [63:0] word;
    logic [63:0] last_pass;
    logic [63:0] final_word;
    final_word = case_final(codeword);
    if (int'(final_word[43:41]) <= limit) begin
      expect_codeword(codeword);
      return;
    end
    last_pass = '0;
    for (int i = 0; i < expect_count[codeword] - 1; i++) begin
      word = expect_image[expect_first[codeword] + i];
      if (int'(word[45:43]) <= limit) begin
        entry.word = word;
        entry.mask = '1;
        entry.codeword = 16'(codeword_serial);
        expected.push_back(entry);
        last_pass = word;
      end
    end
    entry.word = {KIND_FINAL, final_word[61:46], 2'd1, 3'(limit), 14'd0, last_pass[24:15], 17'd0};
    entry.mask = {2'b11, 16'hffff, 2'b11, 3'b111, 14'd0, 10'h3ff, 17'h1ffff};
    entry.codeword = 16'(codeword_serial);
    expected.push_back(entry);
  endtask

  // Expectation of a single word, compared under a mask
  task automatic expect_word(input logic [63:0] word, input logic [63:0] mask);
    expected_t entry;
    entry.word = word;
    entry.mask = mask;
    entry.codeword = 16'(codeword_serial);
    expected.push_back(entry);
  endtask

  function automatic logic [63:0] table_error_word(input logic [15:0] tag);
    return {KIND_FINAL, tag, 2'd2, 3'd1, 14'd0, 10'd0, 17'd0};
  endfunction

  // Report credits
  typedef enum int {
    CREDIT_FULL,
    CREDIT_RANDOM,
    CREDIT_STRETCH,
    CREDIT_HOLD
  } credit_mode_t;

  credit_mode_t credit_mode = CREDIT_FULL;
  int credit_limit = 8;
  int credit_percent = 50;
  int stretch_left = 0;
  logic stretch_open = 1'b0;
  logic credit_junk = 1'b0;
  int unsigned credits_given = 0;
  int unsigned beats_taken = 0;

  // Decided just after the falling edge, so that the test thread's changes of
  // that edge are seen
  int credits_pending = 0;

  always begin
    @(negedge clk);
    #0.010;
    if (credit_junk) begin
      rpt_credit = rst_n ? 1'b1 : 1'($urandom);
    end else if (!rst_n || !rst_d1) begin
      // The edge where rst_n is first seen high still finds the logic in reset
      rpt_credit = 1'b0;
    end else if (credits_pending > 0) begin
      rpt_credit = 1'b1;
      credits_pending--;
    end else begin
      logic room;
      room = int'(credits_given - beats_taken) < credit_limit;
      case (credit_mode)
        CREDIT_FULL:
          rpt_credit = room;
        CREDIT_RANDOM:
          rpt_credit = room && ($urandom % 100) < credit_percent;
        CREDIT_STRETCH: begin
          if (stretch_left == 0) begin
            stretch_open = !stretch_open;
            stretch_left = stretch_open ? 20 + $urandom % 150 : 300 + $urandom % 1200;
          end else begin
            stretch_left--;
          end
          rpt_credit = room && stretch_open;
        end
        default:
          rpt_credit = 1'b0;
      endcase
    end
  end

  // Report words and checks
  logic [63:0] assembling = '0;
  int beat_index = 0;
  longint word_start = 0;
  logic [63:0] last_word = '0;
  longint last_word_cycle = 0;

  // Spacing of layer-11 pass reports of one codeword, and of final reports
  logic lap_valid = 1'b0;
  logic [15:0] lap_tag = '0;
  int lap_iteration = 0;
  longint lap_cycle = 0;
  int longest_iteration = 0;
  int iterations_measured = 0;
  longint final_cycle [$];
  int finals_seen = 0;
  int table_errors_seen = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      credits_given <= 0;
      beats_taken <= 0;
      beat_index <= 0;
      assembling <= '0;
    end else begin
      if (rst_d1 && rpt_credit)
        credits_given <= credits_given + 1;
      if (rpt_valid) begin
        logic [63:0] word;
        word = assembling;
        word[16 * beat_index +: 16] = rpt_data;
        beats_taken <= beats_taken + 1;
        if (beat_index == 0)
          word_start <= cycle;
        if (beat_index == 3) begin
          beat_index <= 0;
          assembling <= '0;
          take_word(word, word_start);
        end else begin
          beat_index <= beat_index + 1;
          assembling <= word;
        end
      end
    end
  end

  logic skipping = 1'b0;
  logic [15:0] skip_tag = '0;

  task automatic take_word(input logic [63:0] word, input longint start);
    expected_t entry;
    last_word = word;
    last_word_cycle = start;
    if (word[63:62] == KIND_PASS && word[42:39] == 4'd11) begin
      if (lap_valid && lap_tag == word[61:46] && lap_iteration + 1 == int'(word[45:43])) begin
        int spacing;
        spacing = int'(start - lap_cycle);
        iterations_measured++;
        if (spacing > longest_iteration)
          longest_iteration = spacing;
      end
      lap_valid = 1'b1;
      lap_tag = word[61:46];
      lap_iteration = int'(word[45:43]);
      lap_cycle = start;
    end
    if (word[63:62] == KIND_FINAL) begin
      lap_valid = 1'b0;
      finals_seen++;
      final_cycle.push_back(start);
      if (word[45:44] == 2'd2)
        table_errors_seen++;
    end
    // After a mismatch the rest of that codeword's words are passed over
    if (skipping && word[61:46] == skip_tag) begin
      if (word[63:62] == KIND_FINAL)
        skipping = 1'b0;
      return;
    end
    skipping = 1'b0;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected report word %016h: %s", word, describe(word)));
      return;
    end
    entry = expected.pop_front();
    if ((word & entry.mask) != (entry.word & entry.mask)) begin
      fail($sformatf("report word of codeword %0d differs", entry.codeword));
      $display("  expected %016h %s", entry.word, describe(entry.word));
      $display("  received %016h %s", word, describe(word));
      if (entry.mask != '1)
        $display("  compared bits %016h", entry.mask);
      while (entry.word[63:62] != KIND_FINAL && expected.size() != 0
             && expected[0].codeword == entry.codeword)
        entry = expected.pop_front();
      skipping = word[63:62] != KIND_FINAL;
      skip_tag = word[61:46];
    end else begin
      words_matched++;
      if (entry.word[63:62] == KIND_FINAL)
        codewords_matched++;
    end
  endtask

  // Codeword credits held by the testbench
  int unsigned llr_credits = 0;
  int unsigned llr_used = 0;

  always @(posedge clk) begin
    if (!rst_n)
      llr_credits <= 0;
    else if (rst_d1 && llr_credit)
      llr_credits <= llr_credits + 1;
  end

  // Test thread helpers, each entered and left just after a falling edge
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ready(input int limit);
    int waited;
    waited = 0;
    while (!cfg_ready) begin
      cfg_valid = 1'b0;
      @(negedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("cfg_ready stayed low for %0d cycles", limit));
        return;
      end
    end
  endtask

  // One write per cycle while cfg_ready is high; the caller ends a burst with cfg_end
  task automatic cfg_put(input logic [1:0] region, input int word, input int lane, input logic [31:0] data);
    wait_ready(4000);
    cfg_valid = 1'b1;
    cfg_addr = {region, 8'(word), 3'(lane)};
    cfg_data = data;
    @(negedge clk);
  endtask

  // A write regardless of cfg_ready, which the partition must ignore when low
  task automatic cfg_force(input logic [1:0] region, input int word, input int lane, input logic [31:0] data);
    cfg_valid = 1'b1;
    cfg_addr = {region, 8'(word), 3'(lane)};
    cfg_data = data;
    @(negedge clk);
  endtask

  task automatic cfg_end();
    cfg_valid = 1'b0;
    cfg_addr = 13'($urandom);
    cfg_data = $urandom;
  endtask

  // Code tables
  logic [191:0] edge_image [256];
  logic [127:0] spare_image [256];

  task automatic write_edge_word(input int word);
    for (int lane = 0; lane < 6; lane++)
      cfg_put(REGION_EDGE, word, lane, edge_image[word][32 * lane +: 32]);
  endtask

  task automatic load_table(input string name);
    longint start;
    start = cycle;
    $readmemh({CASES, "/", name, "/edge.hex"}, edge_image);
    $readmemh({CASES, "/", name, "/spare.hex"}, spare_image);
    for (int word = 0; word < 256; word++)
      write_edge_word(word);
    // Minima words 0..131 belong to the hardware
    for (int word = 132; word < 256; word++)
      for (int lane = 0; lane < 4; lane++)
        cfg_put(REGION_SPARE, word, lane, spare_image[word][32 * lane +: 32]);
    cfg_end();
    $display("TABLE %s written in %0d cycles", name, cycle - start);
  endtask

  task automatic set_limit(input int limit);
    cfg_put(REGION_PARAM, 0, 0, 32'(limit));
    cfg_end();
  endtask

  // Codeword loads
  int gap_percent = 0;
  logic abort_load = 1'b0;
  logic loading = 1'b0;

  task automatic wait_credit(input int limit);
    int waited;
    waited = 0;
    while (llr_credits <= llr_used && !abort_load) begin
      @(negedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("no llr_credit within %0d cycles", limit));
        return;
      end
    end
  endtask

  logic hook_valid = 1'b0;
  logic hook_ready = 1'b0;
  logic [12:0] hook_addr = '0;
  logic [31:0] hook_data = '0;

  // Sends codeword `codeword` of the loaded case. A `limit` below the case's
  // narrows the expectation to that iteration limit. With a negative one the
  // caller queues the expectation, after codeword_serial has been advanced.
  task automatic send_codeword(input int codeword, input int limit);
    wait_credit(20000);
    if (abort_load || llr_credits <= llr_used)
      return;
    llr_used++;
    if (limit >= 0) begin
      codeword_serial++;
      if (limit < case_limit)
        expect_codeword_limited(codeword, limit);
      else
        expect_codeword(codeword);
    end
    loading = 1'b1;
    for (int beat = 0; beat < BEATS; beat++) begin
      while (beat > 0 && ($urandom % 100) < gap_percent) begin
        llr_valid = 1'b0;
        llr_data = {8{30'($urandom)}};
        llr_last = 1'($urandom);
        @(negedge clk);
      end
      if (abort_load) begin
        llr_valid = 1'b0;
        loading = 1'b0;
        return;
      end
      // Optional write in the cycle after the first beat
      if (beat == 1 && hook_valid) begin
        hook_ready = cfg_ready;
        cfg_valid = 1'b1;
        cfg_addr = hook_addr;
        cfg_data = hook_data;
      end
      if (beat == 2 && hook_valid) begin
        hook_valid = 1'b0;
        cfg_end();
      end
      llr_valid = 1'b1;
      llr_data = llr_image[BEATS * codeword + beat];
      llr_last = (beat == BEATS - 1);
      // The tag counts on the first beat only
      llr_tag = (beat == 0) ? tag_image[codeword] : 16'($urandom);
      @(negedge clk);
    end
    llr_valid = 1'b0;
    llr_last = 1'b0;
    llr_data = '0;
    loading = 1'b0;
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while (expected.size() != 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (expected.size() != 0) begin
      fail($sformatf("%0d report words still missing after %0d cycles, next: %s",
                     expected.size(), limit, describe(expected[0].word)));
      expected.delete();
    end
    // Nothing more may follow
    cycles(64);
  endtask

  task automatic check_final(input string what, input int status, input int iterations);
    if (last_word[63:62] != KIND_FINAL || last_word[45:44] != 2'(status) || last_word[43:41] != 3'(iterations))
      fail($sformatf("%s: expected final status %0d after %0d iterations, last word %s",
                     what, status, iterations, describe(last_word)));
    else
      $display("CHECK %s: status %0d after %0d iterations", what, status, iterations);
  endtask

  // Reset
  // With junk set, llr_, cfg_ and rpt_credit carry traffic all through the
  // reset and at the first edge that sees rst_n high, where the partition's
  // own registered reset still holds its logic. None of it may be taken. The
  // writes set the iteration limit to 1 and scramble edge word 0.
  int refused_writes = 0;
  longint release_cycle = 0;

  task automatic apply_reset(input int length, input logic junk);
    abort_load = 1'b1;
    rst_n = 1'b0;
    credit_junk = junk;
    for (int i = 0; i <= length; i++) begin
      if (i == length) begin
        rst_n = 1'b1;
        release_cycle = cycle + 1;
      end
      llr_valid = junk;
      llr_data = {8{30'($urandom)}};
      llr_last = 1'($urandom);
      llr_tag = 16'($urandom);
      cfg_valid = junk;
      cfg_addr = (i % 2) ? {REGION_PARAM, 8'd0, 3'd0} : {REGION_EDGE, 8'd0, 3'((i / 2) % 6)};
      cfg_data = (i % 2) ? 32'd1 : $urandom;
      @(negedge clk);
    end
    llr_valid = 1'b0;
    llr_last = 1'b0;
    credit_junk = 1'b0;

    // The partition's logic leaves reset one cycle after the pin, with
    // cfg_ready still low, so these writes must be turned away as well
    while (junk && !cfg_ready) begin
      cfg_force(REGION_PARAM, 0, 0, 32'd1);
      refused_writes++;
    end
    cfg_end();
    expected.delete();
    skipping = 1'b0;
    llr_used = 0;
    abort_load = 1'b0;
    lap_valid = 1'b0;
  endtask

  // Cycles counted from the first edge that sees rst_n high
  task automatic watch_power_up(output int credit_at, output int ready_at, output int credits);
    credit_at = -1;
    ready_at = -1;
    while (cycle < release_cycle + 300) begin
      if (credit_at < 0 && llr_credits > 0)
        credit_at = int'(cycle - release_cycle);
      if (ready_at < 0 && cfg_ready)
        ready_at = int'(cycle - release_cycle);
      @(negedge clk);
    end
    credits = llr_credits;
  endtask

  // After reset the partition gives one credit and raises cfg_ready, as at power-up
  task automatic check_power_up();
    int credit_at;
    int ready_at;
    int credits;
    watch_power_up(credit_at, ready_at, credits);
    if (credit_at < 0 || credits != 1)
      fail($sformatf("%0d llr credits within 300 cycles of reset instead of 1", credits));
    if (ready_at < 0 || !cfg_ready)
      fail("cfg_ready not high and steady after reset");
    $display("CHECK power-up: credit %0d cycles and cfg_ready %0d cycles after rst_n rose", credit_at, ready_at);
  endtask

  // Watchdog, well above the longest run
  longint watchdog_cycles = 100000;

  always @(posedge clk) begin
    if (cycle == watchdog_cycles) begin
      $display("BENCH FAIL: watchdog at cycle %0d, %0d report words outstanding", cycle, expected.size());
      $fatal(1, "watchdog");
    end
  end

  // Tests
  string test = "random";
  int seed = 1;

  // The model's random codewords, then codewords drawn from every case of the
  // default table, each with its own beat gaps and credit pattern
  localparam int POOL = 8;
  localparam string POOL_CASES [POOL] = '{"dec_iter1", "dec_iter2", "dec_iter3", "dec_iter4",
                                         "dec_fail", "dec_zero", "dec_extreme", "dec_backtoback"};

  task automatic vary_traffic();
    gap_percent = $urandom % 30;
    credit_percent = 20 + $urandom % 80;
    credit_limit = 1 + $urandom % 8;
    credit_mode = ($urandom % 4 == 0) ? CREDIT_FULL : CREDIT_RANDOM;
  endtask

  task automatic test_random();
    load_case("dec_random");
    for (int k = 0; k < case_codewords; k++) begin
      vary_traffic();
      cycles($urandom % 40);
      send_codeword(k, 4);
    end
    for (int k = 0; k < 4; k++) begin
      load_case(POOL_CASES[$urandom % POOL]);
      vary_traffic();
      cycles($urandom % 40);
      send_codeword($urandom % case_codewords, 4);
    end
    drain(20000);
  endtask

  task automatic run_case(input string name, input int status, input int iterations);
    load_case(name);
    for (int k = 0; k < case_codewords; k++) begin
      send_codeword(k, 4);
      drain(20000);
      check_final($sformatf("%s codeword %0d", name, k), status, iterations);
    end
  endtask

  task automatic test_iterations();
    run_case("dec_zero", 0, 0);
    run_case("dec_iter1", 0, 1);
    run_case("dec_iter2", 0, 2);
    run_case("dec_iter3", 0, 3);
    run_case("dec_iter4", 0, 4);
    run_case("dec_fail", 1, 4);

    // Iteration-end counts where a plain sum of per-layer counts would be wrong
    load_case("dec_unsat");
    send_all(4);
    drain(20000);

    // Lower limits cut the same decodes short
    set_limit(2);
    load_case("dec_fail");
    send_codeword(0, 2);
    drain(20000);
    check_final("dec_fail under limit 2", 1, 2);
    load_case("dec_iter2");
    send_codeword(0, 2);
    drain(20000);
    check_final("dec_iter2 under limit 2", 0, 2);

    set_limit(1);
    load_case("dec_iter3");
    send_codeword(0, 1);
    drain(20000);
    check_final("dec_iter3 under limit 1", 1, 1);

    set_limit(3);
    load_case("dec_iter4");
    send_codeword(0, 3);
    drain(20000);
    check_final("dec_iter4 under limit 3", 1, 3);

    // Parameter words other than 0, and region 3, are ignored
    cfg_put(REGION_PARAM, 1, 0, 32'd1);
    cfg_put(2'd3, 0, 0, 32'd1);
    cfg_end();
    load_case("dec_iter3");
    send_codeword(0, 4);
    drain(20000);
    check_final("dec_iter3 under limit 3 after writes to parameter word 1 and region 3", 0, 3);
  endtask

  // Table errors
  // The image is walked as the decoder walks it, by the last-in-layer flags.
  function automatic logic [95:0] slot_field(input int slot);
    return edge_image[slot / 2][96 * (slot % 2) +: 96];
  endfunction

  function automatic int layer_end(input int layer);
    int found;
    found = 0;
    for (int slot = 0; slot < 512; slot++)
      if (slot_field(slot)[14]) begin
        if (found == layer)
          return slot;
        found++;
      end
    return -1;
  endfunction

  task automatic place_circulant(input int slot, input int column, input logic last_in_layer);
    edge_image[slot / 2][96 * (slot % 2) +: 96] = {80'd0, 1'b0, last_in_layer, 7'd0, 7'(column)};
  endtask

  task automatic set_last_in_layer(input int slot, input logic value);
    edge_image[slot / 2][96 * (slot % 2) + 14] = value;
    write_edge_word(slot / 2);
    cfg_end();
  endtask

  task automatic send_table_error(input string what);
    codeword_serial++;
    expect_word(table_error_word(tag_image[0]), '1);
    send_codeword(0, -1);
    drain(20000);
    check_final(what, 2, 1);
  endtask

  // The layers before the bad one decode as on the default table, so their
  // pass reports are the loaded case's
  task automatic send_duplicate(input int layer, input int first, input int second);
    int start;
    logic [95:0] saved;
    start = (layer == 0) ? 0 : layer_end(layer - 1) + 1;
    saved = slot_field(start + second);
    edge_image[(start + second) / 2][96 * ((start + second) % 2) +: 7] = slot_field(start + first)[6:0];
    write_edge_word((start + second) / 2);
    cfg_end();
    codeword_serial++;
    for (int i = 0; i < layer; i++)
      expect_word(expect_image[expect_first[0] + i], '1);
    expect_word(table_error_word(tag_image[0]), '1);
    send_codeword(0, -1);
    drain(20000);
    check_final($sformatf("column of position %0d again at position %0d of layer %0d", first, second, layer), 2, 1);
    edge_image[(start + second) / 2][96 * ((start + second) % 2) +: 96] = saved;
    write_edge_word((start + second) / 2);
    cfg_end();
  endtask

  // Layer 11 run on to `length` circulants through the unused words after the
  // table, with columns that it does not hold, so that layers 0 to 10 decode as
  // on the default table. Over 56 the codeword must end at position 55. The
  // added columns then sit in five layers, which has no defined result, but
  // layer 11 never closes, so none of them is written back.
  task automatic send_long_layer(input int length);
    logic [191:0] saved [256];
    bit held [128];
    int start;
    int last;
    int column;

    saved = edge_image;
    start = layer_end(10) + 1;
    last = layer_end(11);
    for (int c = 0; c < 128; c++)
      held[c] = 1'b0;
    for (int s = start; s <= last; s++)
      held[slot_field(s)[6:0]] = 1'b1;
    edge_image[last / 2][96 * (last % 2) + 14] = 1'b0;
    column = 0;
    for (int s = last + 1; s < start + length; s++) begin
      while (held[column])
        column++;
      place_circulant(s, column, s == start + length - 1);
      column++;
    end
    for (int word = last / 2; word <= (start + length - 1) / 2; word++)
      write_edge_word(word);
    cfg_end();

    codeword_serial++;
    for (int i = 0; i < 11; i++)
      expect_word(expect_image[expect_first[0] + i], '1);
    expect_word(table_error_word(tag_image[0]), '1);
    send_codeword(0, -1);
    drain(20000);
    check_final($sformatf("layer 11 of %0d circulants", length), 2, 1);

    edge_image = saved;
    for (int word = last / 2; word <= (start + length - 1) / 2; word++)
      write_edge_word(word);
    cfg_end();
  endtask

  task automatic test_illegal();
    int slot;

    // A column twice in layer 0, from the model; its codeword 1 has a clean
    // load-time syndrome and never reads the table
    load_table("code_illegal");
    load_case("code_illegal");
    for (int k = 0; k < case_codewords; k++) begin
      send_codeword(k, 4);
      drain(20000);
      if (k == 1)
        check_final("code_illegal codeword 1", 0, 0);
      else
        check_final($sformatf("code_illegal codeword %0d", k), 2, 1);
    end

    // The default table decodes again
    load_table("code_default");
    load_case("dec_iter2");
    send_codeword(0, 4);
    drain(20000);
    check_final("dec_iter2 after the illegal table", 0, 2);

    // Layer 0 cut to 10 circulants
    load_case("dec_fail");
    set_last_in_layer(9, 1'b1);
    send_table_error("layer 0 of 10 circulants");
    set_last_in_layer(9, 1'b0);

    // Layer 0 running into layer 1, past 56 circulants
    slot = layer_end(0);
    set_last_in_layer(slot, 1'b0);
    send_table_error("layer 0 without its last-in-layer flag");
    set_last_in_layer(slot, 1'b1);

    // A column twice early in layer 5 and at the end of layer 11
    send_duplicate(5, 0, 2);
    send_duplicate(11, 0, layer_end(11) - layer_end(10) - 1);

    // One circulant over the longest legal layer
    send_long_layer(57);

    // Eleven layers of 42, then a twelfth that runs past word 255 without its
    // last-in-layer flag. Only the table error itself is predicted exactly.
    for (int layer = 0; layer < 11; layer++)
      for (int position = 0; position < 42; position++)
        place_circulant(42 * layer + position, (42 * layer + position) % 116, position == 41);
    for (int position = 0; position < 50; position++)
      place_circulant(462 + position, position, 1'b0);
    for (int word = 0; word < 256; word++)
      write_edge_word(word);
    cfg_end();
    codeword_serial++;
    for (int layer = 0; layer < 11; layer++)
      expect_word({KIND_PASS, tag_image[0], 3'd1, 4'(layer), 39'd0}, {2'b11, 16'hffff, 3'b111, 4'hf, 39'd0});
    expect_word(table_error_word(tag_image[0]), '1);
    send_codeword(0, -1);
    drain(20000);
    check_final("twelfth layer running past word 255", 2, 1);

    load_table("code_default");
    load_case("dec_iter3");
    send_codeword(0, 4);
    drain(20000);
    check_final("dec_iter3 after the edited tables", 0, 3);
  endtask

  // Legal table breaking the ordering rule
  // cycles.hex: steady-state iteration cycles, iteration 1, stall cycles
  function automatic int model_iteration_cycles(input string name);
    logic [31:0] figure [3];
    figure[0] = '0;
    $readmemh({CASES, "/", name, "/cycles.hex"}, figure);
    return int'(figure[0]);
  endfunction

  task automatic test_slowtable();
    int model_cycles;
    load_table("code_slow");
    load_case("code_slow");
    longest_iteration = 0;
    iterations_measured = 0;
    for (int k = 0; k < case_codewords; k++) begin
      send_codeword(k, 4);
      drain(40000);
    end
    model_cycles = model_iteration_cycles("code_slow");
    $display("CHECK slow table: longest iteration %0d cycles over %0d measured, model schedule %0d cycles",
             longest_iteration, iterations_measured, model_cycles);
    if (iterations_measured == 0)
      fail("no iteration of the slow table was measured");
    else if (longest_iteration < model_cycles || longest_iteration > model_cycles + SLOW_MARGIN)
      fail($sformatf("slow table iteration takes %0d cycles, the model's schedule gives %0d",
                     longest_iteration, model_cycles));
  endtask

  // Layers of 50 and 36 circulants in a row, and layer 11 longer than layer 0.
  // The table never stalls, so the iteration takes exactly the model's cycles.
  task automatic test_bubble();
    int model_cycles;
    load_table("code_bubble");
    load_case("code_bubble");
    credit_mode = CREDIT_FULL;
    longest_iteration = 0;
    iterations_measured = 0;
    for (int k = 0; k < case_codewords; k++) begin
      send_codeword(k, 4);
      drain(20000);
    end
    send_all(4);
    drain(40000);
    model_cycles = model_iteration_cycles("code_bubble");
    $display("CHECK bubble table: longest iteration %0d cycles over %0d measured, model schedule %0d cycles",
             longest_iteration, iterations_measured, model_cycles);
    if (iterations_measured == 0)
      fail("no iteration of the bubble table was measured");
    else if (longest_iteration != model_cycles)
      fail($sformatf("bubble table iteration takes %0d cycles, the model's schedule gives %0d",
                     longest_iteration, model_cycles));
  endtask

  // Resets in mid-load and in mid-decode

  task automatic test_reset();
    int credit_at;
    int ready_at;
    int credits;

    load_table("code_default");

    // Reset while a codeword loads
    load_case("dec_iter3");
    credit_mode = CREDIT_FULL;
    fork
      send_codeword(0, 4);
    join_none
    while (!loading)
      @(negedge clk);
    cycles(120);
    apply_reset(20, 1'b1);

    // The table survives, nothing written in reset took effect, and the next
    // codeword starts in the first cycle after the credit
    fork
      watch_power_up(credit_at, ready_at, credits);
      send_codeword(0, 4);
    join
    if (credit_at < 0 || credits != 1)
      fail($sformatf("%0d llr credits within 300 cycles of reset instead of 1", credits));
    if (ready_at < 0)
      fail("cfg_ready not high within 300 cycles of reset");
    $display("CHECK after the reset in mid-load: credit %0d cycles and cfg_ready %0d cycles after rst_n rose",
             credit_at, ready_at);
    drain(20000);
    check_final($sformatf("dec_iter3 after a reset in mid-load and %0d refused writes after it", refused_writes), 0, 3);

    // Reset in mid-decode, with report beats in flight
    load_case("dec_iter4");
    credit_mode = CREDIT_RANDOM;
    credit_percent = 30;
    send_codeword(0, 4);
    cycles(900);
    credit_mode = CREDIT_HOLD;
    credits_pending = 1;
    $display("CHECK reset in mid-decode, after %s", describe(last_word));
    apply_reset(20, 1'b1);

    // One credit given in the first cycle the partition is out of reset, the
    // table rewritten from the first cycle cfg_ready allows
    fork
      watch_power_up(credit_at, ready_at, credits);
      load_table("code_default");
    join
    if (credit_at < 0 || credits != 1)
      fail($sformatf("%0d llr credits within 300 cycles of reset instead of 1", credits));
    if (ready_at < 0)
      fail("cfg_ready not high within 300 cycles of reset");
    $display("CHECK after the reset in mid-decode: credit %0d cycles and cfg_ready %0d cycles after rst_n rose",
             credit_at, ready_at);

    // The single credit lets exactly one beat out
    set_limit(2);
    load_case("dec_fail");
    send_codeword(0, 2);
    while (beats_taken == 0)
      @(negedge clk);
    cycles(200);
    if (beats_taken != 1)
      fail($sformatf("%0d report beats on one credit", beats_taken));
    credit_mode = CREDIT_FULL;
    drain(20000);
    check_final("dec_fail under limit 2 after a reset in mid-decode", 1, 2);

    set_limit(4);
    load_case("dec_iter4");
    send_codeword(1, 4);
    drain(20000);
    check_final("dec_iter4 after both resets", 0, 4);
  endtask

  // Writes while the decoder is busy are ignored
  task automatic busy_write(input logic [1:0] region, input int word, input int lane, input logic [31:0] data);
    if (cfg_ready)
      fail("cfg_ready high while a codeword is loaded or decoded");
    cfg_force(region, word, lane, data);
  endtask

  task automatic busy_writes();
    for (int lane = 0; lane < 6; lane++)
      busy_write(REGION_EDGE, 3, lane, $urandom);
    busy_write(REGION_PARAM, 0, 0, 32'd1);
    for (int lane = 0; lane < 4; lane++)
      busy_write(REGION_SPARE, 140, lane, $urandom);
    for (int lane = 0; lane < 6; lane++)
      busy_write(REGION_EDGE, 200 % 232, lane, $urandom);
    cfg_end();
  endtask

  task automatic test_cfgbusy();
    load_case("dec_iter3");
    fork
      send_codeword(0, 4);
    join_none
    while (!loading)
      @(negedge clk);

    // During the load, then in iteration 2
    cycles(40);
    busy_writes();
    while (loading)
      @(negedge clk);
    cycles(700);
    busy_writes();
    for (int word = 0; word < 232; word += 23)
      for (int lane = 0; lane < 6; lane++)
        busy_write(REGION_EDGE, word, lane, $urandom);
    cfg_end();
    drain(20000);
    check_final("dec_iter3 with writes while busy", 0, 3);

    // The table and the limit are unchanged
    load_case("dec_iter4");
    send_codeword(0, 4);
    drain(20000);
    check_final("dec_iter4 after the ignored writes", 0, 4);

    // cfg_ready falls only two cycles after a first beat. A write in the cycle
    // after that beat still sees it high, so it takes effect, from the next codeword.
    load_case("dec_iter3");
    gap_percent = 0;
    hook_valid = 1'b1;
    hook_addr = {REGION_PARAM, 8'd0, 3'd0};
    hook_data = 32'd2;
    send_codeword(0, 4);
    drain(20000);
    check_final("dec_iter3 with a limit write after its first beat", 0, 3);
    if (hook_ready) begin
      send_codeword(1, 2);
      drain(20000);
      check_final("dec_iter3 under the limit written after the previous first beat", 1, 2);
    end else begin
      $display("CHECK cfg_ready already low in the cycle after a first beat");
      send_codeword(1, 4);
      drain(20000);
      check_final("dec_iter3 after a refused limit write", 0, 3);
    end

    test_staging();
  endtask

  // Slices staged across a decode
  // Lanes 0 to 4 of an edge word and 0 to 2 of a spare row are written, a
  // codeword is decoded, and only then do lanes 5 and 3 commit both words. The
  // decode rewrites edge-table and minima words in between, and must not touch
  // what was staged.
  logic [191:0] default_edge [256];
  logic [127:0] default_spare [256];
  logic [191:0] staged_edge [256];
  logic [127:0] staged_spare [256];

  task automatic stage_words(input int edge_word, input logic [191:0] edge_value,
                             input int spare_word, input logic [127:0] spare_value);
    for (int lane = 0; lane < 5; lane++)
      cfg_put(REGION_EDGE, edge_word, lane, edge_value[32 * lane +: 32]);
    for (int lane = 0; lane < 3; lane++)
      cfg_put(REGION_SPARE, spare_word, lane, spare_value[32 * lane +: 32]);
    cfg_end();
  endtask

  task automatic commit_words(input int edge_word, input logic [191:0] edge_value,
                              input int spare_word, input logic [127:0] spare_value);
    cfg_put(REGION_EDGE, edge_word, 5, edge_value[191:160]);
    cfg_put(REGION_SPARE, spare_word, 3, spare_value[127:96]);
    cfg_end();
  endtask

  task automatic send_checked(input string name, input int codeword, input string what);
    logic [63:0] final_word;
    load_case(name);
    send_codeword(codeword, 4);
    drain(20000);
    final_word = case_final(codeword);
    check_final($sformatf("%s codeword %0d %s", name, codeword, what),
                int'(final_word[45:44]), int'(final_word[43:41]));
  endtask

  task automatic test_staging();
    int edge_word;
    int spare_word;
    int edge_changes;
    int spare_changes;

    // The staged table moves one shift, so it differs in one word of each
    $readmemh({CASES, "/code_default/edge.hex"}, default_edge);
    $readmemh({CASES, "/code_default/spare.hex"}, default_spare);
    $readmemh({CASES, "/code_staged/edge.hex"}, staged_edge);
    $readmemh({CASES, "/code_staged/spare.hex"}, staged_spare);
    edge_changes = 0;
    spare_changes = 0;
    for (int word = 0; word < 256; word++) begin
      if (staged_edge[word] !== default_edge[word]) begin
        edge_word = word;
        edge_changes++;
      end
      if (staged_spare[word] !== default_spare[word]) begin
        spare_word = word;
        spare_changes++;
      end
    end
    if (edge_changes != 1 || spare_changes != 1) begin
      fail($sformatf("code_staged differs from code_default in %0d edge and %0d spare words, not 1 and 1",
                     edge_changes, spare_changes));
      return;
    end
    $display("CHECK staging edge word %0d and spare word %0d across a decode", edge_word, spare_word);
    set_limit(4);

    // Toward the staged table, decoding on the default one in between
    stage_words(edge_word, staged_edge[edge_word], spare_word, staged_spare[spare_word]);
    send_checked("dec_iter2", 0, "with the staged table's slices written");
    commit_words(edge_word, staged_edge[edge_word], spare_word, staged_spare[spare_word]);
    send_checked("dec_staged", 0, "after the last slices");
    send_checked("dec_staged", 1, "on the staged table");

    // And back again
    stage_words(edge_word, default_edge[edge_word], spare_word, default_spare[spare_word]);
    send_checked("dec_staged", 0, "with the default table's slices written");
    commit_words(edge_word, default_edge[edge_word], spare_word, default_spare[spare_word]);
    send_checked("dec_iter2", 0, "after the last slices");
  endtask

  task automatic send_all(input int limit);
    for (int k = 0; k < case_codewords; k++)
      send_codeword(k, limit);
  endtask

  task automatic test_backpressure();
    watchdog_cycles = 200000;
    load_case("dec_random");
    credit_mode = CREDIT_STRETCH;
    send_all(4);
    drain(40000);
    load_case("dec_backtoback");
    credit_mode = CREDIT_STRETCH;
    credit_limit = 4;
    send_all(4);
    drain(40000);
  endtask

  task automatic test_backtoback();
    load_case("dec_backtoback");
    credit_mode = CREDIT_FULL;
    send_all(4);
    drain(20000);
  endtask

  task automatic test_extreme();
    load_case("dec_extreme");
    credit_mode = CREDIT_RANDOM;
    credit_percent = 60;
    gap_percent = 5;
    send_all(4);
    drain(20000);
  endtask

  task automatic test_workload();
    int spacing;
    int count;
    longint total;
    load_case("dec_workload");
    credit_mode = CREDIT_FULL;
    longest_iteration = 0;
    iterations_measured = 0;
    final_cycle.delete();
    send_all(4);
    drain(20000);
    total = 0;
    count = 0;
    for (int k = 1; k < final_cycle.size(); k++) begin
      total += final_cycle[k] - final_cycle[k - 1];
      count++;
    end
    spacing = count > 0 ? int'(total / count) : 0;
    $display("CHECK workload: %0d iterations measured, %0d codeword spacings", iterations_measured, count);
    $display("FIGURE iteration_cycles %0d", longest_iteration);
    $display("FIGURE codeword_cycles %0d", spacing);
    if (iterations_measured == 0 || count == 0)
      fail("workload gave no figures");
    if (longest_iteration > ITERATION_LIMIT)
      fail($sformatf("longest iteration %0d cycles, over %0d", longest_iteration, ITERATION_LIMIT));
    if (spacing > CODEWORD_LIMIT)
      fail($sformatf("%0d cycles a codeword, over %0d for four decoders to meet 630", spacing, CODEWORD_LIMIT));
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("TEST %s seed %0d period %0.3f ns", test, seed, period_ns);

    cycles(2);
    apply_reset(20, 1'b0);
    check_power_up();
    if (test != "reset")
      load_table("code_default");

    case (test)
      "random": test_random();
      "iterations": test_iterations();
      "illegal": test_illegal();
      "slowtable": test_slowtable();
      "bubble": test_bubble();
      "reset": test_reset();
      "cfgbusy": test_cfgbusy();
      "backpressure": test_backpressure();
      "backtoback": test_backtoback();
      "extreme": test_extreme();
      "workload": test_workload();
      default: fail($sformatf("unknown test %s", test));
    endcase

    $display("CHECK reports: %0d words and %0d codewords matched", words_matched, codewords_matched);
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test);
      $fatal(1, "test failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule

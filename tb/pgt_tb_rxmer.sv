// ERROR SUMMARY: MODEL AND READS
localparam int MER_ORDERS = 12;
localparam int MER_COPY_CYCLES = 8;    // reads of a result start this many clk cycles after its last beat

logic [47:0] mer_words [0:MAX_SYMBOLS*MER_ORDERS-1];
int mer_pairs = 0;
int mer_tag_retries = 0;
int mer_select_rejects = 0;

task automatic mer_load();
  string path;
  path = {`PGT_CASE_DIR, case_name, "/mer.hex"};
  expect_lines(path, case_symbols * MER_ORDERS);
  $readmemh(path, mer_words);
endtask

// expected MER_SUM and MER_BINS after `copies` results since rst_n, the last of symbol s with select
function automatic logic [63:0] mer_expected(input int symbol, input int select, input int copies);
  logic [27:0] sum;
  logic [12:0] count;
  logic [3:0] tag;
  sum = 28'd0;
  count = 13'd0;
  tag = 4'(copies);
  if (copies == 0)
    return 64'd0;
  if (select != 0) begin
    sum = 28'(mer_words[symbol * MER_ORDERS + select - 1][31:0]);
    count = 13'(mer_words[symbol * MER_ORDERS + select - 1][47:32]);
  end
  return {tag, sum, tag, 4'd0, 4'(select), 3'd0, 1'b1, 3'd0, count};
endfunction

function automatic string mer_fields(input logic [31:0] sum_word, input logic [31:0] bins_word);
  return $sformatf("sum %0d count %0d valid %0b select %0d tags %0d/%0d (0x%08h 0x%08h)", sum_word[27:0],
                   bins_word[12:0], bins_word[16], bins_word[23:20], sum_word[31:28], bins_word[31:28], sum_word,
                   bins_word);
endfunction

// MER_SUM, then MER_BINS; read both again once when the tags differ
task automatic mer_read_pair(input string what, output logic [31:0] sum_word, output logic [31:0] bins_word);
  for (int attempt = 0; attempt < 2; attempt++) begin
    apb_read(MER_SUM_ADDR, sum_word);
    apb_read(MER_BINS_ADDR, bins_word);
    mer_pairs++;
    if (sum_word[31:28] === bins_word[31:28])
      return;
    mer_tag_retries++;
  end
  fail($sformatf("%s: tags still differ on the second attempt: %s", what, mer_fields(sum_word, bins_word)));
endtask

task automatic mer_check(input string what, input logic [31:0] sum_word, input logic [31:0] bins_word,
                         input int symbol, input int select, input int copies);
  logic [63:0] expected;
  expected = mer_expected(symbol, select, copies);
  if ({sum_word, bins_word} !== expected)
    fail($sformatf("%s: read %s, expected %s (symbol %0d, select %0d, %0d results since rst_n)", what,
                   mer_fields(sum_word, bins_word), mer_fields(expected[63:32], expected[31:0]), symbol, select,
                   copies));
endtask

task automatic mer_expect(input string what, input int symbol, input int select, input int copies);
  logic [31:0] sum_word;
  logic [31:0] bins_word;
  mer_read_pair(what, sum_word, bins_word);
  mer_check(what, sum_word, bins_word, symbol, select, copies);
endtask

// The host's rule: a pair counts when its tags match and MER_BINS holds the selection written.
// Pairs of another selection are read again, at most once a symbol.
task automatic mer_host_read(input string what, input int select, input int symbol, input int copies);
  logic [31:0] sum_word;
  logic [31:0] bins_word;
  int rejected;
  rejected = 0;
  forever begin
    mer_read_pair(what, sum_word, bins_word);
    if (bins_word[23:20] == 4'(select))
      break;
    rejected++;
    mer_select_rejects++;
    if (rejected > 3) begin
      fail($sformatf("%s: no pair with select %0d after %0d symbols: %s", what, select, rejected,
                     mer_fields(sum_word, bins_word)));
      return;
    end
    while (monitor_next < (symbol + 1) * BEATS_PER_SYMBOL || cycle < dm_last_cycle[symbol] + MER_COPY_CYCLES)
      @(negedge clk);
  end
  mer_check(what, sum_word, bins_word, symbol, select, copies);
  if (rejected == 0)
    fail($sformatf("%s: the first pair already held select %0d, so the host's rule was not exercised", what,
                   select));
endtask

task automatic mer_expect_ctrl(input int select, input string what);
  apb_expect(MER_CTRL_ADDR, 32'(select), 32'hFFFF_FFFF, what);
endtask

task automatic wait_beats(input int beat);
  while (monitor_next < beat)
    @(negedge clk);
endtask

// after the last beat of symbol s and the copy time
task automatic wait_result(input int symbol);
  wait_beats((symbol + 1) * BEATS_PER_SYMBOL);
  while (cycle < dm_last_cycle[symbol] + MER_COPY_CYCLES)
    @(negedge clk);
endtask

function automatic string mer_summary_line();
  return $sformatf("MER pairs read: %0d, read again for tags: %0d, read again for the selection: %0d",
                   mer_pairs, mer_tag_retries, mer_select_rejects);
endfunction

// DM_READY UNDER THE RUN
// Beat mer_hold_beat waits until the edge stamped mer_release; mer_stall holds every beat.
int          mer_hold_beat = -1;
int unsigned mer_release = 0;
bit          mer_stall = 1'b0;

function automatic bit mer_ready();
  if (mer_stall)
    return 1'b0;
  return !(monitor_next == mer_hold_beat && cycle + 1 < mer_release);
endfunction

task automatic hold_beat(input int beat);
  mer_release = 32'hFFFF_FFFF;
  mer_hold_beat = beat;
endtask

// the held beat is presented and waits
task automatic wait_held(input int beat);
  while (!(monitor_next == beat && dm_valid === 1'b1))
    @(negedge clk);
  repeat (2)
    @(negedge clk);
  if (monitor_next != beat)
    fail($sformatf("beat %0d was taken while held", beat));
endtask

// WORKLOAD: ONE ORDER A SYMBOL
// The selection of symbol s + 1 is written in the middle of symbol s. The result of symbol s - 1 must
// hold while s streams, and the result of s must be there MER_COPY_CYCLES after its last beat.
// The follower starts after arming, ahead of the first dm_ beat, so that the traffic and the power
// window keep their timing.
bit mer_following = 1'b0;
int mer_follow_select [0:MAX_SYMBOLS];

task automatic mer_follow(input int symbols);
  mer_expect("before the first symbol", 0, 0, 0);
  apb_write(MER_CTRL_ADDR, 32'(mer_follow_select[0]));
  mer_expect_ctrl(mer_follow_select[0], "MER_CTRL written before the first symbol");
  if (monitor_next > 0)
    fail("the first dm_ beat came before the first MER_CTRL write ended");
  for (int s = 0; s < symbols; s++) begin
    wait_beats(s * BEATS_PER_SYMBOL + 1);
    mer_expect($sformatf("workload symbol %0d streaming", s), s - 1, mer_follow_select[s > 0 ? s - 1 : 0], s);
    wait_beats(s * BEATS_PER_SYMBOL + 1000);
    apb_write(MER_CTRL_ADDR, 32'(mer_follow_select[s + 1]));
    mer_expect_ctrl(mer_follow_select[s + 1], "MER_CTRL written in a symbol");
    wait_result(s);
    mer_expect($sformatf("workload symbol %0d, %0d clk cycles after its last beat", s, MER_COPY_CYCLES), s,
               mer_follow_select[s], s + 1);
  end
  mer_following = 1'b0;
endtask

task automatic mer_follow_start();
  mer_load();
  for (int s = 0; s <= MAX_SYMBOLS; s++)
    mer_follow_select[s] = (s + MER_ORDERS - 1) % MER_ORDERS + 1;
  mer_following = 1'b1;
  fork
    mer_follow(case_symbols);
  join_none
endtask

task automatic mer_follow_end();
  int unsigned limit;
  limit = cycle + 20000;
  while (mer_following && cycle < limit)
    @(negedge clk);
  if (mer_following)
    fail("the error summary checks of the workload did not finish");
  $display("%s", mer_summary_line());
endtask

// RXMER RUN
// The case runs with a constant step, so disarming and re-arming between its symbols leaves the
// model's output unchanged. The selections of the sweep alternate, so each step has an old and a new one.
localparam int MER_SWEEP = 20;
int mer_sweep_orders [0:11] = '{3, 7, 1, 11, 5, 9, 4, 8, 2, 10, 6, 12};

task automatic run_rxmer();
  logic [31:0] data;
  logic [31:0] sum_word;
  logic [31:0] bins_word;
  logic [63:0] expected;
  logic [63:0] later;
  int waits;
  bit error;
  bit aborted;
  bit drained;
  int pattern;
  int select;
  int old_select;
  int seen_select;
  int unsigned setup_cycle;
  int unsigned answer_cycle;
  int step_edges [1:MER_SWEEP];
  bit step_new [1:MER_SWEEP];
  int first_new;
  int last_old;
  int sop_gap;
  logic [35:0] mbist;

  load_case("rxmer");
  mer_load();

  // reset values; MER_CTRL while disarmed
  mer_expect_ctrl(0, "MER_CTRL reset value");
  mer_expect("reset value", 0, 0, 0);
  apb_write(MER_CTRL_ADDR, 32'd5);
  mer_expect_ctrl(5, "MER_CTRL written while disarmed");
  for (int value = 13; value <= 15; value++) begin
    apb_expect_error(1'b1, MER_CTRL_ADDR, 32'(value), 4'hF, $sformatf("MER_CTRL write of %0d", value), data, waits);
    mer_expect_ctrl(5, $sformatf("MER_CTRL after a write of %0d", value));
  end
  apb_expect_error(1'b1, MER_CTRL_ADDR, 32'd3, 4'b0111, "MER_CTRL write with three strobes", data, waits);
  mer_expect_ctrl(5, "MER_CTRL after a partial write");
  apb_transfer(1'b1, MER_SUM_ADDR, 32'hFFFF_FFFF, 4'hF, data, error, waits, aborted);
  apb_transfer(1'b1, MER_BINS_ADDR, 32'hFFFF_FFFF, 4'hF, data, error, waits, aborted);
  mer_expect("after writes to MER_SUM and MER_BINS", 0, 0, 0);

  // one symbol, then disarmed: its result is copied
  setup({16'hFFFF, case_config[15:0]}, 1'b0);
  set_period(case_period);
  ready_mode = READY_BY_RUN;
  expect_output(0, 1);
  start_driver(0, 1);
  wait_beats(1000);
  mer_expect("during the first symbol", 0, 0, 0);
  wait_driver(20000);
  apb_write(CTRL_ADDR, 32'd0);
  wait_output(20000);
  disarm_and_drain(40.0, drained);
  mer_expect("one symbol, then disarmed", 0, 5, 1);
  apb_write(MER_CTRL_ADDR, 32'd9);
  mer_expect_ctrl(9, "MER_CTRL written again while disarmed");
  mer_expect("results held while disarmed", 0, 5, 1);

  // MER_CTRL written across a held dm_sop, taken 1 to MER_SWEEP clk edges after the setup edge
  clear_status();
  arm((case_pattern + 1) % 128);
  clear_status();
  old_select = 9;
  hold_beat(BEATS_PER_SYMBOL);
  expect_output(1, case_symbols - 1);
  start_driver(1, case_symbols - 1);
  for (int s = 1; s <= MER_SWEEP; s++) begin
    select = mer_sweep_orders[s % 12];
    wait_held(s * BEATS_PER_SYMBOL);
    fork
      begin
        apb_write(MER_CTRL_ADDR, 32'(select));
        answer_cycle = cycle;
      end
      begin
        @(posedge pclk iff (apb_psel && !apb_penable));
        setup_cycle = cycle;
        mer_release = cycle + s;
      end
    join
    wait_beats(s * BEATS_PER_SYMBOL + 1);
    hold_beat((s + 1) * BEATS_PER_SYMBOL);
    step_edges[s] = dm_first_cycle[s] - setup_cycle;
    wait_result(s);
    mer_read_pair($sformatf("sweep step %0d", s), sum_word, bins_word);
    seen_select = bins_word[23:20];
    if (seen_select != select && seen_select != old_select) begin
      fail($sformatf("sweep step %0d: select %0d, neither the old %0d nor the new %0d", s, seen_select, old_select,
                     select));
      seen_select = select;
    end
    step_new[s] = seen_select == select;
    mer_check($sformatf("sweep step %0d (sop %0d edges after the setup edge)", s, step_edges[s]), sum_word,
              bins_word, s, seen_select, s + 1);
    if (!step_new[s] && dm_first_cycle[s] > answer_cycle)
      fail($sformatf("sweep step %0d: sop taken after the MER_CTRL write ended, and the old select was used", s));
    old_select = select;
  end
  hold_beat(-1);

  // one switch point from the old select to the new one
  first_new = 0;
  last_old = 0;
  for (int s = 1; s <= MER_SWEEP; s++) begin
    if (step_new[s] && (first_new == 0 || step_edges[s] < step_edges[first_new]))
      first_new = s;
    if (!step_new[s] && (last_old == 0 || step_edges[s] > step_edges[last_old]))
      last_old = s;
  end
  if (first_new == 0 || last_old == 0)
    fail($sformatf("the MER_CTRL sweep saw only the %s select", first_new == 0 ? "old" : "new"));
  else if (step_edges[last_old] >= step_edges[first_new])
    fail($sformatf("the MER_CTRL sweep has no single switch point: new at %0d edges, old at %0d", step_edges[first_new],
                   step_edges[last_old]));
  else
    $display("MER_CTRL sweep: sop taken %0d to %0d clk edges after the setup edge used the old select, %0d to %0d the new one",
             step_edges[1], step_edges[last_old], step_edges[first_new], step_edges[MER_SWEEP]);
  begin
    string steps;
    steps = "";
    for (int s = 1; s <= MER_SWEEP; s++)
      steps = {steps, $sformatf(" %0d%s", step_edges[s], step_new[s] ? "n" : "o")};
    $display("MER_CTRL sweep, edges from the setup edge to the sop and the select used (o old, n new):%s", steps);
  end

  // The host switches from QPSK to 12 in symbol 21, so the result of 21 is refused for its select.
  wait_beats(21 * BEATS_PER_SYMBOL + 1000);
  apb_write(MER_CTRL_ADDR, 32'd12);
  mer_expect_ctrl(12, "MER_CTRL written while armed");
  wait_result(21);
  mer_expect("symbol 21", 21, old_select, 22);
  mer_host_read("host switching to 4096-QAM", 12, 22, 23);

  // select 0 from symbol 24; 13 to 15 are refused while armed
  wait_beats(23 * BEATS_PER_SYMBOL + 1000);
  apb_write(MER_CTRL_ADDR, 32'd0);
  for (int value = 13; value <= 15; value++) begin
    apb_expect_error(1'b1, MER_CTRL_ADDR, 32'(value), 4'hF, $sformatf("MER_CTRL write of %0d while armed", value),
                     data, waits);
    mer_expect_ctrl(0, $sformatf("MER_CTRL after a write of %0d while armed", value));
  end
  wait_result(23);
  mer_expect("symbol 23", 23, 12, 24);

  // A long stall in symbol 24 backs symbols up. The last beat of 26 is then held while MER_SUM is
  // read, so the pair straddles the copy, and symbol 27 follows 26 with no gap.
  wait_beats(24 * BEATS_PER_SYMBOL + 1000);
  apb_write(MER_CTRL_ADDR, 32'd10);
  wait_beats(24 * BEATS_PER_SYMBOL + 1200);
  mer_stall = 1'b1;
  repeat (3000)
    @(negedge clk);
  mer_stall = 1'b0;
  hold_beat(27 * BEATS_PER_SYMBOL - 1);
  wait_result(24);
  mer_expect("select 0", 24, 0, 25);
  wait_result(25);
  mer_expect("symbol after a stall", 25, 10, 26);
  wait_held(27 * BEATS_PER_SYMBOL - 1);
  repeat (300)
    @(negedge clk);
  apb_read(MER_SUM_ADDR, sum_word);
  hold_beat(-1);
  wait_result(26);
  apb_read(MER_BINS_ADDR, bins_word);
  mer_pairs++;
  expected = mer_expected(25, 10, 26);
  later = mer_expected(26, 10, 27);
  expected[31:0] = later[31:0];
  if ({sum_word, bins_word} !== expected)
    fail($sformatf("pair across a copy: read %s, expected %s", mer_fields(sum_word, bins_word),
                   mer_fields(expected[63:32], expected[31:0])));
  else
    mer_tag_retries++;
  mer_expect("after a pair across a copy", 26, 10, 27);
  wait_beats(27 * BEATS_PER_SYMBOL + 1);
  sop_gap = dm_first_cycle[27] - dm_last_cycle[26];
  if (sop_gap != 1)
    fail($sformatf("symbol 27 started %0d clk cycles after the last beat of 26, so its sop did not meet the copy",
                   sop_gap));

  // presetn alone in symbol 27, then a read in the first pclk cycle after it
  wait_beats(27 * BEATS_PER_SYMBOL + 800);
  apb_write(MER_CTRL_ADDR, 32'd12);
  while (apb_busy)
    @(negedge pclk);
  @(posedge pclk);
  #4.1;
  presetn = 1'b0;
  #63.3;
  presetn = 1'b1;
  apb_check_latency = 1'b0;
  apb_transfer(1'b0, MER_BINS_ADDR, 32'd0, 4'h0, data, error, waits, aborted);
  apb_check_latency = 1'b1;
  expected = mer_expected(26, 10, 27);
  if (aborted || error || data !== expected[31:0])
    fail($sformatf("MER_BINS read in the first pclk cycle after presetn: 0x%08h pslverr %0b aborted %0b, expected 0x%08h",
                   data, error, aborted, expected[31:0]));
  mer_expect("after presetn", 26, 10, 27);
  mer_expect_ctrl(12, "MER_CTRL after presetn");
  apb_expect(CONFIG_ADDR, CONFIG_RESET, 32'hFFFF_FFFF, "CONFIG after presetn");
  wait_result(27);
  mer_expect("symbol with presetn in it", 27, 10, 28);

  // trst_n alone in the clipped symbol 28, then a read in the first pclk cycle after it
  wait_beats(28 * BEATS_PER_SYMBOL + 800);
  while (apb_busy)
    @(negedge pclk);
  #9.7;
  trst_n = 1'b0;
  #71.9;
  trst_n = 1'b1;
  apb_transfer(1'b0, MER_SUM_ADDR, 32'd0, 4'h0, data, error, waits, aborted);
  expected = mer_expected(27, 10, 28);
  if (aborted || error || data !== expected[63:32])
    fail($sformatf("MER_SUM read in the first pclk cycle after trst_n: 0x%08h pslverr %0b aborted %0b, expected 0x%08h",
                   data, error, aborted, expected[63:32]));
  mer_expect_ctrl(12, "MER_CTRL after trst_n");
  wait_result(28);
  mer_expect("clipped symbol with trst_n in it", 28, 12, 29);

  // rst_n alone in symbol 29, then a MER_CTRL write in the first pclk cycle after it
  wait_beats(29 * BEATS_PER_SYMBOL + 700);
  apb_write(MER_CTRL_ADDR, 32'd4);
  while (apb_busy)
    @(negedge pclk);
  @(posedge clk);
  #1.9;
  rst_n = 1'b0;
  stop_driver();
  monitor_end = monitor_next;
  $display("rst_n asserted after %0d beats of symbol 29", monitor_next - 29 * BEATS_PER_SYMBOL);
  #101.3;
  @(posedge clk);
  #2.3;
  rst_n = 1'b1;
  apb_check_latency = 1'b0;
  fork
    apb_expect_error(1'b1, MER_CTRL_ADDR, 32'd6, 4'hF, "MER_CTRL write in the first pclk cycle after rst_n", data,
                     waits);
    check_release("rst_n in the rxmer run");
    begin
      repeat (9)
        @(posedge pclk);
      @(negedge pclk);
    end
  join
  apb_check_latency = 1'b1;
  mer_expect_ctrl(0, "MER_CTRL after rst_n");
  mer_expect("after rst_n", 0, 0, 0);

  // A symbol of zero input after the reset: its output needs no gains, only the map and the offset.
  apb_write(MER_CTRL_ADDR, 32'd6);
  clear_status();
  pattern = (case_pattern + case_symbols - 1) % 128;
  arm(pattern);
  expect_output(case_symbols - 1, case_symbols);
  start_driver(case_symbols - 1, case_symbols);
  wait_beats((case_symbols - 1) * BEATS_PER_SYMBOL + 1000);
  mer_expect("during the first symbol after rst_n", 0, 0, 0);
  wait_driver(20000);
  apb_write(CTRL_ADDR, 32'd0);
  wait_output(20000);
  disarm_and_drain(40.0, drained);
  mer_expect("zero input after rst_n", case_symbols - 1, 6, 1);

  // MBIST leaves MER_CTRL and the results alone
  mbist_start();
  mbist_status(mbist);
  if (!mbist[34])
    fail($sformatf("MBIST_STATUS 0x%09h: busy not set during the run", mbist));
  mer_expect("during MBIST", case_symbols - 1, 6, 1);
  mbist_wait(2000.0, mbist);
  if (mbist[34:0] !== {1'b0, 17'd0, ALL_SRAMS})
    fail($sformatf("MBIST_STATUS 0x%09h after the run, expected all done and none failed", mbist));
  mer_expect_ctrl(6, "MER_CTRL after MBIST");
  mer_expect("after MBIST", case_symbols - 1, 6, 1);
  ready_mode = READY_ALWAYS;
  $display("%s", mer_summary_line());
endtask

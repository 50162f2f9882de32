// STATUS.MER_READY: STEPS OF THE MODEL
localparam int MER_READY = 9;
localparam int READY_STEPS = 18;
localparam int MER_COPY_EDGES = 2;      // the copy follows the edge that takes the last beat by two edges

localparam logic [15:0] READY_NONE = 16'h0000;
localparam logic [15:0] READY_COPY = 16'h0001;
localparam logic [15:0] READY_CLEAR = 16'h0002;
localparam logic [15:0] READY_WRITES = 16'h0033;
localparam logic [15:0] READY_COPY_THEN_CLEAR = 16'h0021;
localparam logic [15:0] READY_COPY_CLEAR = 16'h0004;
localparam logic [15:0] READY_CLEAR_THEN_COPY = 16'h0012;
localparam logic [15:0] READY_COPY_RST_N = 16'h0051;
localparam logic [15:0] READY_PRESETN = 16'h0006;
localparam logic [15:0] READY_COPY_TRST_N = 16'h0071;
localparam logic [15:0] READY_MBIST = 16'h0008;

logic [19:0] ready_words [0:READY_STEPS-1];
int ready_step = 0;

// Misses end the simulator with an error too, at once for the run's own checks and at the end for
// those of the shared checks.
function automatic void ready_fail(input string message);
  fail(message);
  $error("%s", message);
endfunction

bit ready_running = 1'b0;

final
  if (ready_running && errors > 0)
    $error("mer_ready run: %0d errors", errors);

task automatic ready_load();
  string path;
  path = {`PGT_CASE_DIR, "mer_ready/steps.hex"};
  expect_lines(path, READY_STEPS);
  $readmemh(path, ready_words);
endtask

// flag after the last step taken
function automatic bit ready_flag();
  return ready_step == 0 ? 1'b0 : ready_words[ready_step - 1][16];
endfunction

// The run names the events it made, and they must be the step's events in steps.hex.
task automatic ready_done(input logic [15:0] events, input logic [31:0] status, input string what);
  logic [19:0] word;
  if (ready_step >= READY_STEPS) begin
    ready_fail($sformatf("%s: more steps than steps.hex holds", what));
    return;
  end
  word = ready_words[ready_step];
  if (word[15:0] !== events)
    ready_fail($sformatf("step %0d (%s): the run made events 0x%04h, steps.hex has 0x%04h", ready_step, what, events,
                         word[15:0]));
  if (status[MER_READY] !== word[16])
    ready_fail($sformatf("step %0d (%s): STATUS 0x%03h, mer_ready %b, the model gives %b", ready_step, what, status,
                         status[MER_READY], word[16]));
  ready_step++;
endtask

task automatic ready_expect(input logic [15:0] events, input string what);
  logic [31:0] status;
  read_status(status);
  ready_done(events, status, what);
endtask

// a read inside a step, which must still give the flag of the step before
task automatic ready_hold_check(input string what);
  logic [31:0] status;
  read_status(status);
  if (status[MER_READY] !== ready_flag())
    ready_fail($sformatf("%s: STATUS 0x%03h, mer_ready %b, expected %b", what, status, status[MER_READY],
                         ready_flag()));
endtask

task automatic wait_copy(input int symbol);
  wait_beats((symbol + 1) * BEATS_PER_SYMBOL);
  while (cycle < dm_last_cycle[symbol] + MER_COPY_EDGES)
    @(negedge clk);
endtask

// PCLK PHASE
// A pclk edge at the time of a clk edge would leave it to the order of events which clk edge takes
// the request. Timed writes therefore start only when the pclk edges lie at least
// READY_PHASE_NS from every clk edge; the two clocks drift a few ps a pclk cycle.
localparam real READY_PHASE_NS = 0.1;

realtime clk_rise_ns = 0.0;
realtime clk_rise_before_ns = 0.0;

always @(posedge clk) begin
  clk_rise_before_ns = clk_rise_ns;
  clk_rise_ns = $realtime;
end

task automatic clear_of_clk_edges();
  realtime pclk_rise_ns;
  real period;
  real phase;
  for (int n = 0; n < 4000; n++) begin
    @(posedge pclk);
    pclk_rise_ns = $realtime;
    #(clk_period);
    period = clk_rise_ns - clk_rise_before_ns;
    phase = pclk_rise_ns - clk_rise_ns;
    while (phase < 0.0)
      phase += period;
    while (phase >= period)
      phase -= period;
    if (phase >= READY_PHASE_NS && phase <= period - READY_PHASE_NS)
      return;
  end
  ready_fail("pclk edges stayed near the clk edges for 4000 pclk cycles");
endtask

// TIMED STEPS
// MER_CTRL is written while the sop of the symbol is held, and the sop is let go `offset` clk edges
// after the write's setup edge. Returns the edges seen and whether the symbol used the new selection.
// The sop of the next symbol is held on return.
task automatic ready_sop_trial(input int symbol, input int offset, input int old_select, input int new_select,
                               output int edges, output bit new_used);
  int unsigned setup_cycle;
  logic [31:0] sum_word;
  logic [31:0] bins_word;
  int seen_select;
  wait_held(symbol * BEATS_PER_SYMBOL);
  clear_of_clk_edges();
  fork
    apb_write(MER_CTRL_ADDR, 32'(new_select));
    begin
      @(posedge pclk iff (apb_psel && !apb_penable));
      setup_cycle = cycle;
      mer_release = cycle + offset;
    end
  join
  wait_beats(symbol * BEATS_PER_SYMBOL + 1);
  hold_beat((symbol + 1) * BEATS_PER_SYMBOL);
  edges = dm_first_cycle[symbol] - setup_cycle;
  wait_result(symbol);
  mer_read_pair($sformatf("MER_CTRL calibration, symbol %0d", symbol), sum_word, bins_word);
  seen_select = bins_word[23:20];
  if (seen_select != old_select && seen_select != new_select) begin
    ready_fail($sformatf("MER_CTRL calibration, symbol %0d: select %0d, neither the old %0d nor the new %0d", symbol,
                         seen_select, old_select, new_select));
    seen_select = new_select;
  end
  new_used = seen_select == new_select;
  mer_check($sformatf("MER_CTRL calibration, symbol %0d (sop %0d edges after the setup edge)", symbol, edges),
            sum_word, bins_word, symbol, seen_select, symbol + 1);
endtask

// The clk cycle in which a register write is performed, as edges after its setup edge: the last sop
// edge that still leaves the new MER_CTRL value to the next symbol. Starts at the sop of `symbol`
// and returns the first symbol that it did not use, whose sop is held.
localparam int READY_FIRST_OFFSET = 6;
int ready_selects [0:5] = '{9, 3, 11, 7, 2, 12};

task automatic ready_calibrate(input int first_symbol, input int first_select, output int next_symbol,
                               output int perform_edges, output int select);
  int offset;
  int edges;
  bit new_used;
  int last_old;
  int first_new;
  last_old = -1;
  first_new = -1;
  offset = READY_FIRST_OFFSET;
  select = first_select;
  next_symbol = first_symbol;
  perform_edges = -1;
  for (int trial = 0; trial < 6; trial++) begin
    ready_sop_trial(next_symbol, offset, select, ready_selects[trial], edges, new_used);
    select = ready_selects[trial];
    next_symbol++;
    if (new_used && (first_new < 0 || edges < first_new))
      first_new = edges;
    if (!new_used && edges > last_old)
      last_old = edges;
    if (first_new >= 0 && first_new <= last_old) begin
      ready_fail($sformatf("MER_CTRL calibration: sop %0d edges after the setup edge used the new select, %0d the old",
                           first_new, last_old));
      return;
    end
    if (last_old >= 0 && first_new == last_old + 1) begin
      perform_edges = last_old;
      $display("MER_CTRL calibration: sop %0d edges after the setup edge used the old select, %0d the new (%0d trials)",
               last_old, first_new, trial + 1);
      return;
    end
    offset = last_old < 0 ? edges - 1 : last_old + 1;
    if (offset < 3) begin
      ready_fail($sformatf("MER_CTRL calibration: the sop %0d edges after the setup edge already used the new select",
                           edges));
      return;
    end
  end
  ready_fail("MER_CTRL calibration found no switch point in 6 trials");
endtask

// STATUS write of bit 9 while the last beat of the symbol is held; the beat is let go so that the
// copy lands `offset` clk edges after the write's setup edge. The clear is taken to be performed as
// many edges after its setup edge as a MER_CTRL write, since both are clk-domain registers behind
// the same handshake. The next symbol's last beat is held on return.
task automatic ready_copy_trial(input int symbol, input int offset, input string what);
  int unsigned setup_cycle;
  int edges;
  wait_held((symbol + 1) * BEATS_PER_SYMBOL - 1);
  clear_of_clk_edges();
  fork
    apb_write(STATUS_ADDR, 1 << MER_READY);
    begin
      @(posedge pclk iff (apb_psel && !apb_penable));
      setup_cycle = cycle;
      mer_release = cycle + offset - MER_COPY_EDGES;
    end
  join
  wait_copy(symbol);
  hold_beat((symbol + 2) * BEATS_PER_SYMBOL - 1);
  edges = dm_last_cycle[symbol] + MER_COPY_EDGES - setup_cycle;
  if (edges != offset)
    ready_fail($sformatf("%s: the copy landed %0d edges after the setup edge, planned %0d", what, edges, offset));
endtask

// MER_READY RUN
// The rxmer case at its own step, every dm_ beat checked. Up to the rst_n step one beat is always
// held back, the last of a symbol or the sop of the next, so every copy falls in a planned step.
task automatic run_mer_ready();
  logic [31:0] data;
  logic [31:0] status;
  logic [35:0] mbist;
  int waits;
  bit error;
  bit aborted;
  bit drained;
  int symbol;
  int select;
  int perform_edges;
  int pattern;

  ready_running = 1'b1;
  load_case("rxmer");
  mer_load();
  ready_load();

  // reset value, and a clear with nothing to clear
  ready_expect(READY_NONE, "reset value");
  apb_write(STATUS_ADDR, 1 << MER_READY);
  ready_expect(READY_CLEAR, "clear while clear");

  // the first copy
  apb_write(MER_CTRL_ADDR, 32'd5);
  setup({16'hFFFF, case_config[15:0]}, 1'b0);
  set_period(case_period);
  ready_mode = READY_BY_RUN;
  hold_beat(BEATS_PER_SYMBOL - 1);
  expect_output(0, case_symbols - 1);
  start_driver(0, case_symbols - 1);
  wait_held(BEATS_PER_SYMBOL - 1);
  ready_hold_check("last beat of symbol 0 held");
  hold_beat(2 * BEATS_PER_SYMBOL - 1);
  wait_copy(0);
  ready_expect(READY_COPY, "first copy");
  mer_expect("first copy", 0, 5, 1);

  // writes with bit 9 at 0, a clear, and the copy of symbol 1
  apb_write(STATUS_ADDR, 32'h0000_0000);
  apb_write(STATUS_ADDR, 32'hFFFF_FDFF);
  ready_expect(READY_WRITES, "writes with bit 9 at 0");
  apb_write(STATUS_ADDR, 1 << MER_READY);
  ready_expect(READY_CLEAR, "clear");
  hold_beat(2 * BEATS_PER_SYMBOL);
  wait_copy(1);
  ready_expect(READY_COPY, "copy of symbol 1");
  mer_expect("copy of symbol 1", 1, 5, 2);

  // clk cycle of a register write, from MER_CTRL against held sops
  ready_calibrate(2, 5, symbol, perform_edges, select);
  if (perform_edges < 0)
    finish_run();
  ready_expect(READY_COPY, "copies of the calibration");

  // copy one edge before, in, and one edge after the edge that performs the clear
  hold_beat((symbol + 1) * BEATS_PER_SYMBOL - 1);
  ready_copy_trial(symbol, perform_edges - 1, "copy one cycle before the clear");
  ready_expect(READY_COPY_THEN_CLEAR, "copy one cycle before the clear");
  mer_expect("copy one cycle before the clear", symbol, select, symbol + 1);
  symbol++;
  ready_copy_trial(symbol, perform_edges, "copy in the cycle of the clear");
  ready_expect(READY_COPY_CLEAR, "copy in the cycle of the clear");
  mer_expect("copy in the cycle of the clear", symbol, select, symbol + 1);
  symbol++;
  ready_copy_trial(symbol, perform_edges + 1, "copy one cycle after the clear");
  ready_expect(READY_CLEAR_THEN_COPY, "copy one cycle after the clear");
  mer_expect("copy one cycle after the clear", symbol, select, symbol + 1);
  symbol++;
  $display("mer_ready: copies %0d, %0d and %0d edges after the setup edge of a clear performed at edge %0d",
           perform_edges - 1, perform_edges, perform_edges + 1, perform_edges);

  // The host polls, clears, then reads the pair, and the copy lands between the poll and the clear.
  // The next symbol has select 0, whose copy must set the flag all the same.
  wait_held((symbol + 1) * BEATS_PER_SYMBOL - 1);
  apb_write(MER_CTRL_ADDR, 32'd0);
  read_status(status);
  if (status[MER_READY] !== 1'b1)
    ready_fail($sformatf("host poll: STATUS 0x%03h without mer_ready", status));
  hold_beat((symbol + 2) * BEATS_PER_SYMBOL - 1);
  wait_copy(symbol);
  apb_write(STATUS_ADDR, 1 << MER_READY);
  mer_expect("host order, pair after the clear", symbol, select, symbol + 1);
  ready_expect(READY_COPY_THEN_CLEAR, "host order");
  symbol++;
  hold_beat((symbol + 2) * BEATS_PER_SYMBOL - 1);
  wait_copy(symbol);
  ready_expect(READY_COPY, "copy after the host's clear");
  mer_expect("copy after the host's clear, select 0", symbol, 0, symbol + 1);
  symbol++;

  // presetn alone in the symbol, then a read in the first pclk cycle after it
  wait_beats(symbol * BEATS_PER_SYMBOL + 800);
  while (apb_busy)
    @(negedge pclk);
  @(posedge pclk);
  #4.1;
  presetn = 1'b0;
  #63.3;
  presetn = 1'b1;
  apb_check_latency = 1'b0;
  apb_transfer(1'b0, STATUS_ADDR, 32'd0, 4'h0, data, error, waits, aborted);
  apb_check_latency = 1'b1;
  if (aborted || error)
    ready_fail($sformatf("STATUS read in the first pclk cycle after presetn: pslverr %0b aborted %0b", error, aborted));
  ready_done(READY_PRESETN, data, "presetn alone, read in the first pclk cycle after it");
  hold_beat((symbol + 2) * BEATS_PER_SYMBOL - 1);
  wait_copy(symbol);
  symbol++;

  // trst_n alone in the symbol, then a read in the first pclk cycle after it
  wait_beats(symbol * BEATS_PER_SYMBOL + 800);
  while (apb_busy)
    @(negedge pclk);
  #9.7;
  trst_n = 1'b0;
  #71.9;
  trst_n = 1'b1;
  apb_transfer(1'b0, STATUS_ADDR, 32'd0, 4'h0, data, error, waits, aborted);
  if (aborted || error)
    ready_fail($sformatf("STATUS read in the first pclk cycle after trst_n: pslverr %0b aborted %0b", error, aborted));
  ready_done(READY_COPY_TRST_N, data, "trst_n alone, read in the first pclk cycle after it");
  hold_beat((symbol + 2) * BEATS_PER_SYMBOL - 1);
  wait_copy(symbol);
  symbol++;

  // rst_n alone in the symbol; an access in the first pclk cycle after it ends with pslverr
  wait_beats(symbol * BEATS_PER_SYMBOL + 700);
  ready_hold_check("before rst_n");
  while (apb_busy)
    @(negedge pclk);
  @(posedge clk);
  #1.9;
  rst_n = 1'b0;
  stop_driver();
  monitor_end = monitor_next;
  #101.3;
  @(posedge clk);
  #2.3;
  rst_n = 1'b1;
  apb_check_latency = 1'b0;
  fork
    begin
      apb_expect_error(1'b0, STATUS_ADDR, 32'd0, 4'h0, "STATUS read in the first pclk cycle after rst_n", data,
                       waits);
      if (data !== 32'd0)
        ready_fail($sformatf("STATUS read in the first pclk cycle after rst_n returned 0x%08h", data));
    end
    check_release("rst_n in the mer_ready run");
    begin
      repeat (9)
        @(posedge pclk);
      @(negedge pclk);
    end
  join
  apb_check_latency = 1'b1;
  read_status(status);
  if (!status[CORE_RESET])
    ready_fail($sformatf("STATUS 0x%03h after rst_n without core_reset", status));
  ready_done(READY_COPY_RST_N, status, "rst_n alone");
  mer_expect("after rst_n", 0, 0, 0);

  // the zero-input symbol after the reset; its last beat is held while STATUS is read
  apb_write(MER_CTRL_ADDR, 32'd6);
  clear_status();
  pattern = (case_pattern + case_symbols - 1) % 128;
  arm(pattern);
  hold_beat(case_symbols * BEATS_PER_SYMBOL - 1);
  expect_output(case_symbols - 1, case_symbols);
  start_driver(case_symbols - 1, case_symbols);
  wait_driver(20000);
  apb_write(CTRL_ADDR, 32'd0);
  wait_held(case_symbols * BEATS_PER_SYMBOL - 1);
  ready_hold_check("last beat of the first symbol after rst_n held");
  hold_beat(-1);
  wait_copy(case_symbols - 1);
  ready_expect(READY_COPY, "copy after rst_n");
  mer_expect("copy after rst_n", case_symbols - 1, 6, 1);
  wait_output(20000);
  disarm_and_drain(40.0, drained);

  // MBIST leaves the flag, which still clears afterward
  mbist_start();
  mbist_status(mbist);
  if (!mbist[34])
    ready_fail($sformatf("MBIST_STATUS 0x%09h: busy not set during the run", mbist));
  read_status(status);
  if (!status[MBIST_BUSY])
    ready_fail($sformatf("STATUS 0x%03h without mbist_busy during MBIST", status));
  if (status[MER_READY] !== ready_flag())
    ready_fail($sformatf("during MBIST: STATUS 0x%03h, mer_ready %b, expected %b", status, status[MER_READY],
                         ready_flag()));
  mbist_wait(2000.0, mbist);
  if (mbist[34:0] !== {1'b0, 17'd0, ALL_SRAMS})
    ready_fail($sformatf("MBIST_STATUS 0x%09h after the run, expected all done and none failed", mbist));
  ready_expect(READY_MBIST, "after MBIST");
  apb_write(STATUS_ADDR, 1 << MER_READY);
  ready_expect(READY_CLEAR, "clear after MBIST");

  if (ready_step != READY_STEPS)
    ready_fail($sformatf("the run took %0d of the %0d steps in steps.hex", ready_step, READY_STEPS));
  ready_mode = READY_ALWAYS;
  $display("mer_ready: %0d steps checked against the model", ready_step);
  $display("%s", mer_summary_line());
endtask

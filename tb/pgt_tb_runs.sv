// COMMON STEPS
// The resets fall after time 0 and are pulsed twice. A two-state simulator starts every
// reset synchronizer at 0, so only the second fall reaches the flops behind closed clock gates.
task automatic release_resets();
  #0.7;
  rst_n = 1'b0;
  presetn = 1'b0;
  trst_n = 1'b0;
  #61.3;
  rst_n = 1'b1;
  presetn = 1'b1;
  #150.9;
  rst_n = 1'b0;
  presetn = 1'b0;
  #1.0;
  judging = 1'b1;
  #52.0;
  trst_n = 1'b1;
  #41.3;
  presetn = 1'b1;
  #37.9;
  rst_n = 1'b1;
  check_release("power-on reset");
  repeat (8)
    @(negedge pclk);
endtask

// Called at the release of rst_n, between clk edges: fft_ready rises with the third rising
// edge after it, as the core reset passes its two synchronizer stages and the input register.
task automatic check_release(input string what);
  for (int edge_count = 1; edge_count <= 3; edge_count++) begin
    @(posedge clk);
    @(negedge clk);
    if (fft_ready !== (edge_count == 3))
      fail($sformatf("%s: fft_ready is %b after clk edge %0d from the release of rst_n, expected 1 from edge 3 on",
                     what, fft_ready, edge_count));
  end
endtask

task automatic setup(input logic [31:0] config_value, input bit every_gain);
  apb_write(CONFIG_ADDR, config_value);
  apb_expect(CONFIG_ADDR, config_value, 32'hFFFF_FFFF, "CONFIG");
  load_map();
  load_gains(every_gain);
  clear_status();
  arm(case_pattern);
  clear_status();
endtask

// the first plan is ready at most 2,200 cycles after arming
task automatic check_first_plan(input int first_symbol);
  int wait_cycles;
  wait_cycles = sop_cycle[first_symbol] - arm_cycle;
  $display("first sop taken %0d cycles after the arming write started", wait_cycles);
  if (wait_cycles > 2200)
    fail($sformatf("first sop taken %0d cycles after arming, limit 2200", wait_cycles));
endtask

// Disarming right after the last beat keeps the lost-symbol limit from running out while
// the output drains.
task automatic traffic(input int first_symbol, input int end_symbol, input int timeout_cycles,
                       input bit disarm_at_end);
  expect_output(first_symbol, end_symbol);
  start_driver(first_symbol, end_symbol);
  wait_driver(timeout_cycles);
  if (disarm_at_end)
    apb_write(CTRL_ADDR, 32'd0);
  wait_output(20000);
endtask

task automatic expect_clean_status(input string what);
  logic [31:0] status;
  read_status(status);
  if (status[GAP_LOST] || status[ARM_REFUSED] || status[ACCESS_REFUSED] || status[CORE_RESET])
    fail($sformatf("%s: STATUS 0x%03h has an event bit set", what, status));
endtask

// all bins excluded: every beat comes back as zeros with code 0
task automatic make_excluded_case(input int symbols);
  case_name = "excluded";
  case_symbols = symbols;
  case_period = 2508;
  case_config = CONFIG_RESET;
  case_pattern = 3;
  case_beats = symbols * BEATS_PER_SYMBOL;
  for (int w = 0; w < 512; w++)
    map_words[w] = 32'd0;
  for (int i = 0; i < case_beats; i++) begin
    int n;
    n = i % BEATS_PER_SYMBOL;
    beat_words[i] = {3'd0, n == 0, 12'(2 * n), $urandom(), $urandom()};
    expect_words[i] = {11'd0, n == 0, 12'(2 * n), 104'd0};
  end
  for (int s = 0; s <= symbols; s++)
    symbol_first_beat[s] = s * BEATS_PER_SYMBOL;
  for (int s = 0; s < symbols; s++) begin
    symbol_beat_count[s] = BEATS_PER_SYMBOL;
    symbol_words[s] = {1'b1, 4'd0, 11'h7FF, 48'd0};
  end
  case_index_errors = 0;
  case_fit_zero = symbols;
endtask

// a gain word of each lane and bank that the case uses
task automatic pick_gain_words(output int words [0:7]);
  for (int lane = 0; lane < 4; lane++)
    for (int bank = 0; bank < 2; bank++) begin
      words[2 * lane + bank] = -1;
      for (int j = 500 + bank; j < 1024; j += 2)
        if (words[2 * lane + bank] < 0 && gain_used(1024 * lane + j))
          words[2 * lane + bank] = 1024 * lane + j;
      if (words[2 * lane + bank] < 0)
        fail($sformatf("no used gain in lane %0d bank %0d", lane, bank));
    end
endtask

// WORKLOAD
task automatic run_workload();
  bit drained;
  int settled;
  load_case("workload");
  setup(case_config, 1'b1);
  mer_follow_start();
  set_period(case_period);
  ramp_watch = 1'b1;
  traffic(0, case_symbols, case_symbols * case_period + 20000, 1'b1);
  ramp_watch = 1'b0;
  mer_follow_end();
  check_first_plan(0);
  check_symbol_timing(0, case_symbols, 1'b1);

  // power window: first symbol on the tracking step to the end of the output
  settled = case_config[15:8];
  if (settled >= case_symbols || monitor_next < case_symbols * BEATS_PER_SYMBOL)
    fail($sformatf("no sustained window: symbol %0d of %0d, %0d beats out", settled, case_symbols, monitor_next));
  else begin
    $display("FIGURE sustained_from_ns %0d", $rtoi($floor(dm_first_ns[settled])));
    $display("FIGURE sustained_to_ns %0d", $rtoi($ceil(dm_last_ns[case_symbols - 1])));
  end
  expect_clean_status("after the workload");
  check_counters(case_symbols, case_fit_zero, case_index_errors);
  disarm_and_drain(40.0, drained);
  if (drained)
    check_gains(1, 1'b1, "gains after the workload");
endtask

// DRIFT
task automatic run_drift();
  bit drained;
  load_case("drift");
  setup(case_config, 1'b0);
  set_period(case_period);
  ramp_watch = 1'b1;
  traffic(0, case_symbols, case_symbols * case_period + 20000, 1'b1);
  ramp_watch = 1'b0;
  check_symbol_timing(0, case_symbols, 1'b0);
  expect_clean_status("after the drift case");
  check_counters(case_symbols, case_fit_zero, case_index_errors);
  disarm_and_drain(40.0, drained);
  if (drained)
    check_gains(61, 1'b0, "gains after the drift case");
endtask

// STALL
// A long low stretch of dm_ready holds the input back, so the lost-symbol limit is raised
// to its maximum; it does not enter the arithmetic.
int fft_stall_cycles = 0;
int dm_stall_cycles = 0;
bit count_stalls = 1'b0;

always @(negedge clk)
  if (count_stalls) begin
    if (fft_valid && !fft_ready)
      fft_stall_cycles++;
    if (dm_valid && !dm_ready)
      dm_stall_cycles++;
  end

task automatic run_stall();
  bit drained;
  load_case("stall");
  setup({16'hFFFF, case_config[15:0]}, 1'b0);
  set_period(case_period);
  ready_mode = READY_STALLS;
  drive_bubbles = 1'b1;
  count_stalls = 1'b1;
  traffic(0, case_symbols, case_symbols * 8000 + 20000, 1'b1);
  count_stalls = 1'b0;
  ready_mode = READY_ALWAYS;
  $display("cycles with fft_ready low under a valid beat: %0d, with dm_ready low under a valid beat: %0d",
           fft_stall_cycles, dm_stall_cycles);
  if (fft_stall_cycles < 1000 || dm_stall_cycles < 1000)
    fail("the stall run did not hold the link back");
  expect_clean_status("after the stall case");
  check_counters(case_symbols, case_fit_zero, case_index_errors);
  disarm_and_drain(40.0, drained);
  if (drained)
    check_gains(37, 1'b0, "gains after the stall case");
  held_output();
endtask

// OUTPUT HELD FROM THE FIRST SYMBOL
// Six back-to-back symbols of the excluded case with dm_ready low from the start. The lanes stop
// in symbol 0, and since no bin is kept, symbols 1 to 3 are still taken whole. The plan of
// symbol 4 is then ready while the fit of symbol 2 waits for the lanes, so the plan must wait for
// its slot. Input must stop after symbol 4's sop beat and the beat after it, and every symbol
// must leave in full once dm_ready rises.
task automatic held_output();
  int unsigned limit;
  int low_run;
  bit drained;
  logic [31:0] symbols_before;
  logic [31:0] fit_zero_before;
  make_excluded_case(6);
  load_map();
  apb_read(SYMBOLS_ADDR, symbols_before);
  apb_read(FIT_ZERO_ADDR, fit_zero_before);
  clear_status();
  arm(case_pattern);
  clear_status();
  set_period(0);
  dm_held = 1'b1;
  ready_mode = READY_HELD;
  expect_output(0, case_symbols);
  start_driver(0, case_symbols);
  low_run = 0;
  limit = cycle + case_symbols * BEATS_PER_SYMBOL + 5000;
  while (low_run < 1000 && cycle < limit) begin
    @(negedge clk);
    low_run = (fft_valid && fft_ready === 1'b0) ? low_run + 1 : 0;
  end
  $display("dm_ready held low: input stopped %0d cycles after arming, at symbol %0d beat %0d", cycle - arm_cycle,
           drive_symbol, drive_beat - symbol_first_beat[drive_symbol]);
  if (low_run < 1000)
    fail("the input did not stop while dm_ready was held low");
  if (drive_symbol != 4 || drive_beat - symbol_first_beat[4] != 2)
    fail($sformatf("input stopped at symbol %0d beat %0d, expected symbol 4 beat 2", drive_symbol,
                   drive_beat - symbol_first_beat[drive_symbol]));
  dm_held = 1'b0;
  wait_driver(case_symbols * BEATS_PER_SYMBOL + 5000);
  apb_write(CTRL_ADDR, 32'd0);
  wait_output(20000);
  ready_mode = READY_ALWAYS;
  expect_clean_status("after the held output");
  apb_expect(SYMBOLS_ADDR, symbols_before + case_symbols, 32'hFFFF_FFFF, "SYMBOLS after the held output");
  apb_expect(FIT_ZERO_ADDR, fit_zero_before + case_fit_zero, 32'hFFFF_FFFF, "FIT_ZERO after the held output");
  disarm_and_drain(40.0, drained);
endtask

// EDGE
task automatic run_edge();
  bit drained;
  load_case("edge");
  setup(case_config, 1'b0);
  set_period(case_period);
  drive_bad_index_beat = symbol_first_beat[1] + 300;
  traffic(0, case_symbols, case_symbols * 4000 + 20000, 1'b1);
  expect_clean_status("after the edge case");
  check_counters(case_symbols, case_fit_zero, case_index_errors + 1);
  disarm_and_drain(40.0, drained);
  if (drained)
    check_gains(7, 1'b0, "gains after the edge case");
endtask

// IDLE
// The gap limit is raised to 400 x 16 cycles so that the lanes drain and gate off
// within a gap that stays below it.
task automatic run_idle();
  int limit;
  int unsigned idle_start;
  int words [0:7];
  logic [31:0] data;
  logic [35:0] mbist;
  logic [31:0] status;
  int waits;
  bit drained;
  int map_checked;

  load_case("small");
  limit = 400 * 16;
  setup({16'd400, case_config[15:0]}, 1'b0);
  set_period(case_period);
  drive_gap[0] = limit - 128;
  expect_output(0, case_symbols);
  start_driver(0, case_symbols);

  // a single symbol followed by silence completes
  while (monitor_next < BEATS_PER_SYMBOL && !(drive_symbol > 1 || (drive_symbol == 1 && drive_in_symbol)))
    @(negedge clk);
  if (monitor_next < BEATS_PER_SYMBOL)
    fail($sformatf("symbol 0 output stopped at beat %0d in the idle gap", monitor_next));
  idle_start = cycle;
  do begin
    repeat (100)
      @(negedge clk);
    read_status(status);
  end while (!status[DRAINED] && cycle < sop_cycle[0] + limit - 400);
  if (drive_symbol > 1 || (drive_symbol == 1 && drive_in_symbol))
    fail("the idle gap ended before its checks");
  if (!status[ARMED] || !status[DRAINED])
    fail($sformatf("in the idle gap STATUS is 0x%03h %0d cycles after the output, expected armed and drained",
                   status, cycle - idle_start));
  else
    $display("drained %0d cycles after the last dm_ beat of symbol 0", cycle - idle_start);
  wait_driver(4 * limit);
  apb_write(CTRL_ADDR, 32'd0);
  wait_output(20000);
  if (monitor_next >= BEATS_PER_SYMBOL) begin
    $display("idle gap: symbol 0 output ended %0d cycles after its sop, symbol 1 taken %0d cycles after it",
             dm_last_cycle[0] - sop_cycle[0], sop_cycle[1] - sop_cycle[0]);
    if (dm_last_cycle[0] >= sop_cycle[1])
      fail("symbol 0 output did not complete before the next symbol");
  end
  expect_clean_status("after the idle case");
  check_counters(case_symbols, case_fit_zero, case_index_errors);

  // gains through APB with the lanes gated off
  disarm_and_drain(40.0, drained);
  repeat (400)
    @(negedge clk);
  pick_gain_words(words);
  for (int i = 0; i < 8; i++) begin
    apb_read(GAIN_ADDR + 16'(4 * words[i]), data);
    if (data !== final_gain_words[words[i]])
      fail($sformatf("idle gain read lane %0d bin %0d: 0x%08h, expected 0x%08h", words[i] / 1024,
                     words[i] % 1024, data, final_gain_words[words[i]]));
    repeat (200)
      @(negedge clk);
  end
  for (int i = 0; i < 8; i++) begin
    apb_write(GAIN_ADDR + 16'(4 * words[i]), 32'h5A00_0000 ^ 32'(words[i] * 32'h9E37));
    repeat (150)
      @(negedge clk);
  end
  for (int i = 0; i < 8; i++)
    apb_expect(GAIN_ADDR + 16'(4 * words[i]), 32'h5A00_0000 ^ 32'(words[i] * 32'h9E37), 32'hFFFF_FFFF,
               "idle gain write and read back");

  // MBIST from idle
  repeat (400)
    @(negedge clk);
  mbist_start();
  expect_status_bit(MBIST_BUSY, 1'b1, "STATUS during MBIST");
  expect_arm_refused("arming during MBIST");
  apb_expect_error(1'b0, MAP_ADDR, 32'd0, 4'h0, "map read during MBIST", data, waits);
  expect_status_bit(ACCESS_REFUSED, 1'b1, "access_refused after a map read during MBIST");
  apb_write(STATUS_ADDR, 32'h0000_0080);
  mbist_status(mbist);
  if (!mbist[34])
    fail($sformatf("MBIST_STATUS 0x%09h: busy not set during the run", mbist));

  // trst_n stops nothing outside the TAP
  #13.3;
  trst_n = 1'b0;
  #77.1;
  trst_n = 1'b1;
  tap_idle(1);
  mbist_wait(2000.0, mbist);
  if (mbist !== {2'b00, 17'd0, ALL_SRAMS})
    fail($sformatf("MBIST_STATUS 0x%09h after the run, expected 0x%09h (all done, none failed)", mbist,
                   {2'b00, 17'd0, ALL_SRAMS}));
  read_status(status);
  if (status[MBIST_BUSY] || status[MAP_LOADED] || status[GAINS_LOADED])
    fail($sformatf("STATUS 0x%03h after MBIST: busy or loaded bits still set", status));

  // March C- ends on w0, so every word reads zero
  for (int i = 0; i < 8; i++)
    apb_expect(GAIN_ADDR + 16'(4 * words[i]), 32'd0, 32'hFFFF_FFFF, "gain word after MBIST");
  map_checked = 0;
  for (int w = 0; w < 512; w++)
    if (map_words[w] != 32'd0 && map_checked < 4) begin
      apb_expect(MAP_ADDR + 16'(4 * w), 32'd0, 32'hFFFF_FFFF, "map word after MBIST");
      map_checked++;
    end

  // arming needs both declarations again
  expect_arm_refused("after MBIST, nothing declared");
  apb_write(CTRL_ADDR, 32'h0001_0000);
  expect_status_bit(MAP_LOADED, 1'b1, "map_loaded declared");
  expect_arm_refused("after MBIST, map declared only");
  apb_write(CTRL_ADDR, 32'h0002_0000);
  expect_status_bit(GAINS_LOADED, 1'b1, "gains_loaded declared");
  apb_write(CTRL_ADDR, 32'(case_pattern << 8) | CTRL_ENABLE);
  expect_status_bit(ARM_REFUSED, 1'b0, "arming after both declarations");
  apb_expect(CTRL_ADDR, 32'd1, 32'd1, "CTRL.enable after arming");
  apb_write(CTRL_ADDR, 32'd0);
endtask

// APB
// The clk side takes a request no earlier than the third rising clk edge after the first rising pclk
// edge with apb_penable high (the take edge). rst_n falling before it must leave the word unchanged,
// while a later fall may let the write through, answered with OKAY or with pslverr.
localparam int CUT_BEFORE_TAKE = 0;
localparam int CUT_WRITTEN_OKAY = 1;
localparam int CUT_WRITTEN_ERROR = 2;
localparam int CUT_DROPPED = 3;

// map word of a reset sweep step
function automatic logic [15:0] reset_step_address(input int step);
  return MAP_ADDR + 16'h200 + 16'(4 * (step % 256));
endfunction

// rst_n pulse offset_ns after the setup edge of a map write
task automatic reset_cut_write(input int step, input real offset_ns, input real width_ns, output int outcome,
                               output bit passed, output logic [31:0] word);
  logic [15:0] address;
  logic [31:0] old_value;
  logic [31:0] new_value;
  logic [31:0] data;
  bit error;
  bit aborted;
  int waits;
  int edges;
  realtime enable_edge;
  realtime take_edge;
  realtime fall_time;
  int errors_before;
  string what;

  errors_before = errors;
  address = reset_step_address(step);
  old_value = 32'hA5A5_0000 | 32'(step);
  new_value = 32'h5A5A_0000 | 32'(step);
  apb_write(address, old_value);

  apb_check_latency = 1'b0;
  fork
    apb_transfer(1'b1, address, new_value, 4'hF, data, error, waits, aborted);
    begin
      @(posedge pclk iff (apb_psel && !apb_penable));
      fork
        begin
          @(posedge pclk iff (apb_psel && apb_penable));
          enable_edge = $realtime;
          edges = 0;
          while (edges < 3) begin
            @(posedge clk);
            if ($realtime > enable_edge)
              edges++;
          end
          take_edge = $realtime;
        end
        begin
          #(offset_ns);
          rst_n = 1'b0;
          fall_time = $realtime;
          #(width_ns);
          rst_n = 1'b1;

          // read back from the tenth pclk cycle after the release
          repeat (9)
            @(posedge pclk);
          @(negedge pclk);
        end
      join
    end
  join
  apb_check_latency = 1'b1;
  apb_read(address, word);

  if (fall_time < take_edge)
    what = $sformatf("%0.3f ns before", take_edge - fall_time);
  else
    what = $sformatf("%0.3f ns after", fall_time - take_edge);
  what = $sformatf("map write cut by a %0.1f ns rst_n pulse %0.2f ns after its setup edge, %s the take edge",
                   width_ns, offset_ns, what);
  outcome = CUT_DROPPED;
  if (aborted) begin
    fail($sformatf("%s: aborted", what));
  end else if (fall_time < take_edge) begin
    outcome = CUT_BEFORE_TAKE;
    if (!error || word !== old_value)
      fail($sformatf("%s: pslverr %0b, word 0x%08h, expected pslverr and the old 0x%08h", what, error, word,
                     old_value));
  end else if (!error) begin
    outcome = CUT_WRITTEN_OKAY;
    if (word !== new_value)
      fail($sformatf("%s: ended with OKAY, word 0x%08h, expected 0x%08h", what, word, new_value));
  end else if (word === new_value) begin
    outcome = CUT_WRITTEN_ERROR;
  end else if (word !== old_value) begin
    fail($sformatf("%s: word 0x%08h, neither the old 0x%08h nor the new 0x%08h", what, word, old_value,
                   new_value));
  end
  passed = errors == errors_before;
endtask

// rst_n pulse with the bus idle, then an access in the first pclk cycle after the release (pslverr,
// not made) and accesses from the tenth cycle on (served). Even steps read STATUS, odd ones write the map.
task automatic reset_then_access(input int step, input real offset_ns, input real width_ns,
                                 input logic [31:0] word, output bit passed);
  logic [15:0] address;
  logic [31:0] data;
  int waits;
  int errors_before;
  string what;

  errors_before = errors;
  address = reset_step_address(step);
  what = $sformatf("%0.1f ns rst_n pulse %0.2f ns after a pclk edge", width_ns, offset_ns);
  @(posedge pclk);
  #(offset_ns);
  rst_n = 1'b0;
  #(width_ns);
  rst_n = 1'b1;

  fork
    begin
      if (step % 2 == 0) begin
        apb_expect_error(1'b0, STATUS_ADDR, 32'd0, 4'h0, {"STATUS read in the first pclk cycle after a ", what},
                         data, waits);
        if (data !== 32'd0)
          fail($sformatf("STATUS read in the first pclk cycle after a %s: prdata 0x%08h, expected 0", what,
                         data));
      end else begin
        apb_expect_error(1'b1, address, 32'h0BAD_0000 | 32'(step), 4'hF,
                         {"map write in the first pclk cycle after a ", what}, data, waits);
      end
    end
    begin
      repeat (9)
        @(posedge pclk);
      @(negedge pclk);
    end
  join
  apb_expect(STATUS_ADDR, (1 << CORE_RESET) | (1 << DRAINED), 32'h0000_01FF,
             {"STATUS in the tenth pclk cycle after a ", what});
  apb_expect(address, word, 32'hFFFF_FFFF, {"map word after a ", what});
  passed = errors == errors_before;
endtask

// DISARMING WITH A TAKEN SOP WAITING
// symbols of the excluded case with the given beat counts, back to back in beats.hex
task automatic cut_excluded_case(input int counts [0:3]);
  int beat;
  make_excluded_case(4);
  beat = 0;
  for (int s = 0; s < 4; s++) begin
    symbol_first_beat[s] = beat;
    symbol_beat_count[s] = counts[s];
    for (int n = 0; n < counts[s]; n++)
      beat_words[beat++] = {3'd0, n == 0, 12'(2 * n), $urandom(), $urandom()};
  end
  symbol_first_beat[4] = beat;
  case_beats = beat;
endtask

// beats of a symbol taken so far
function automatic int beats_taken(input int symbol);
  if (drive_symbol > symbol)
    return symbol_beat_count[symbol];
  if (drive_symbol < symbol || !drive_in_symbol)
    return 0;
  return drive_beat - symbol_first_beat[symbol];
endfunction

// CTRL = 0 while the sop of symbol held_symbol has been taken and fft_ready is low for its plan.
// That symbol must still leave in full and be counted, and the block disarms after it, so the
// next symbol is taken at once and dropped.
task automatic disarm_at_held_sop(input int held_symbol, input int wait_cycles, input logic [31:0] symbols_after,
                                  input string what);
  int taken;

  while (beats_taken(held_symbol) == 0)
    @(negedge clk);
  repeat (wait_cycles)
    @(negedge clk);
  taken = beats_taken(held_symbol);
  if (fft_ready !== 1'b0)
    fail($sformatf("%s: fft_ready is not low %0d cycles after the sop was taken (%0d beats taken)", what,
                   wait_cycles, taken));
  apb_write(CTRL_ADDR, 32'd0);
  $display("%s: CTRL = 0 written with %0d beats of the symbol taken %0d cycles after its sop, %0d when the write ended",
           what, taken, wait_cycles, beats_taken(held_symbol));
  expect_status_bit(ARMED, 1'b1, {"STATUS.armed after ", what});
  wait_driver(3 * 2508 + 20000);
  wait_output(20000);
  expect_status_bit(ARMED, 1'b0, {"STATUS.armed after the symbol left, ", what});
  apb_expect(SYMBOLS_ADDR, symbols_after, 32'hFFFF_FFFF, {"SYMBOLS after ", what});

  // the next symbol is dropped with fft_ready high
  start_driver(held_symbol + 1, held_symbol + 2);
  wait_driver(3000);
  if (take_cycle[symbol_first_beat[held_symbol + 2] - 1] - take_cycle[symbol_first_beat[held_symbol + 1]]
      != symbol_beat_count[held_symbol + 1] - 1)
    fail($sformatf("%s: fft_ready fell in the symbol after disarming", what));
  repeat (3000)
    @(negedge clk);
  apb_expect(SYMBOLS_ADDR, symbols_after, 32'hFFFF_FFFF, {"SYMBOLS after the symbol that followed ", what});
endtask

task automatic disarm_races();
  bit drained;
  logic [31:0] symbols;

  // the first symbol after arming waits for its plan with its sop and beat 1 taken
  cut_excluded_case('{2048, 2048, 2048, 2048});
  clear_status();
  arm(case_pattern);
  set_period(2508);
  expect_output(0, 1);
  apb_read(SYMBOLS_ADDR, symbols);
  start_driver(0, 1);
  disarm_at_held_sop(0, 100, symbols + 1, "disarming while the first plan holds a taken sop");
  disarm_and_drain(40.0, drained);

  // a one-beat symbol cut by the sop of a full symbol, whose plan then holds it
  apb_write(CONFIG_ADDR, 32'h07D0_2034);
  cut_excluded_case('{2048, 1, 2048, 2048});
  clear_status();
  arm(case_pattern);
  expect_output(0, 3);
  apb_read(SYMBOLS_ADDR, symbols);
  start_driver(0, 1);
  wait_driver(2 * 2508 + 20000);
  repeat (200)
    @(negedge clk);
  drive_gap[1] = 1;
  start_driver(1, 3);
  disarm_at_held_sop(2, 20, symbols + 3, "disarming while the plan after a one-beat symbol holds a taken sop");
  disarm_and_drain(40.0, drained);
  apb_write(CONFIG_ADDR, CONFIG_RESET);
  clear_status();
endtask

localparam int CUT_BEFORE_ANSWER = 0;
localparam int CUT_LAST_OKAY = 1;
localparam int CUT_LAST_ERROR = 2;
localparam int CUT_AFTER_END = 3;

realtime apb_ready_rise = -1.0;    // last rise of apb_pready

always @(posedge apb_pready)
  apb_ready_rise = $realtime;

// rst_n pulse offset_ns after the enable edge (the first rising pclk edge with apb_penable high) of a
// STATUS read or a MER_CTRL write. A fall before pready rises must end the access with pslverr, and a
// read with prdata 0. A fall in the access's last pclk cycle may still let the answer through, and
// after the end the access is served. MER_CTRL then reads 0 from the tenth pclk cycle after the
// release, since rst_n clears it and the write is never performed after the fall.
task automatic reset_cut_clk_access(input bit write, input real offset_ns, input real width_ns,
                                    input logic [31:0] status_value, output int outcome, output bit passed);
  logic [15:0] address;
  logic [31:0] data;
  bit error;
  bit aborted;
  int waits;
  realtime start_time;
  realtime ready_time;
  realtime end_time;
  realtime fall_time;
  int errors_before;
  string what;

  errors_before = errors;
  address = write ? MER_CTRL_ADDR : STATUS_ADDR;
  start_time = $realtime;
  apb_check_latency = 1'b0;
  fork
    begin
      apb_transfer(write, address, 32'h0000_0005, 4'hF, data, error, waits, aborted);
      end_time = apb_end_time;
    end
    begin
      @(posedge pclk iff (apb_psel && !apb_penable));
      #(PCLK_PERIOD + offset_ns);
      rst_n = 1'b0;
      fall_time = $realtime;
      #(width_ns);
      rst_n = 1'b1;
      repeat (9)
        @(posedge pclk);
      @(negedge pclk);
    end
  join
  apb_check_latency = 1'b1;
  ready_time = apb_ready_rise > start_time ? apb_ready_rise : -1.0;

  what = $sformatf("%s cut by a %0.1f ns rst_n pulse %0.2f ns after its enable edge", write ? "MER_CTRL write"
                   : "STATUS read", width_ns, offset_ns);
  if (ready_time >= 0.0)
    what = $sformatf("%s, %0.2f ns %s pready rose", what, ready_time > fall_time ? ready_time - fall_time
                     : fall_time - ready_time, ready_time > fall_time ? "before" : "after");
  outcome = CUT_BEFORE_ANSWER;
  if (aborted) begin
    fail($sformatf("%s: aborted", what));
  end else if (ready_time < 0.0 || fall_time < ready_time) begin
    if (!error || (!write && data !== 32'd0))
      fail($sformatf("%s: pslverr %0b, prdata 0x%08h, expected pslverr%s", what, error, data,
                     write ? "" : " and 0"));
  end else if (fall_time < end_time) begin
    outcome = error ? CUT_LAST_ERROR : CUT_LAST_OKAY;
    if (!write && (error ? data !== 32'd0 : data !== status_value))
      fail($sformatf("%s, in its last pclk cycle: pslverr %0b, prdata 0x%08h, expected pslverr and 0 or OKAY and 0x%08h",
                     what, error, data, status_value));
  end else begin
    outcome = CUT_AFTER_END;
    if (error || (!write && data !== status_value))
      fail($sformatf("%s, after the access ended: pslverr %0b, prdata 0x%08h, expected OKAY", what, error, data));
  end
  if (write)
    apb_expect(MER_CTRL_ADDR, 32'd0, 32'hFFFF_FFFF, {"MER_CTRL after a ", what});
  passed = errors == errors_before;
endtask

// presetn offset_ns after the enable edge of a CTRL write of 0x0003_5500: the request has been
// raised, so the clk side performs the write as issued and only its answer is dropped. Each step
// starts from a core reset, which clears the loaded bits.
task automatic presetn_cut_ctrl_write(input real offset_ns, input logic [31:0] ctrl_value, output bit passed);
  logic [31:0] data;
  bit error;
  bit aborted;
  int waits;
  int errors_before;
  string what;

  errors_before = errors;
  what = $sformatf("CTRL write of 0x0003_5500 cut by presetn %0.2f ns after its enable edge", offset_ns);
  #3.7;
  rst_n = 1'b0;
  #30.0;
  rst_n = 1'b1;
  repeat (10)
    @(negedge pclk);
  apb_expect(STATUS_ADDR, (1 << CORE_RESET) | (1 << DRAINED), 32'h0000_01FF, {"STATUS before a ", what});
  // From an idle slave the write is issued to the clk side at its enable edge
  repeat (4)
    @(negedge pclk);
  fork
    apb_transfer(1'b1, CTRL_ADDR, 32'h0003_5500, 4'hF, data, error, waits, aborted);
    begin
      @(posedge pclk iff (apb_psel && apb_penable));
      #(offset_ns);
      presetn = 1'b0;
      #61.7;
      presetn = 1'b1;
    end
  join
  if (!aborted)
    fail($sformatf("%s: presetn did not cut the write as planned", what));
  repeat (4)
    @(negedge pclk);
  apb_expect(CTRL_ADDR, ctrl_value, 32'hFFFF_FFFF, {"CTRL after a ", what});
  apb_expect(STATUS_ADDR, (1 << CORE_RESET) | (1 << DRAINED) | (1 << MAP_LOADED) | (1 << GAINS_LOADED),
             32'h0000_01FF, {"STATUS after a ", what});
  passed = errors == errors_before;
endtask

task automatic run_apb();
  logic [31:0] data;
  int waits;
  bit error;
  bit aborted;
  bit drained;
  logic [15:0] unlisted [0:8];
  int gain_probe [0:5];
  logic [31:0] word_a;
  logic [31:0] word_b;
  real short_reset_ns;
  real reset_widths [0:2];
  real offset_ns;
  int reset_steps = 0;
  int outcome;
  int outcome_count [0:3] = '{0, 0, 0, 0};
  bit cut_passed;
  bit access_passed;
  string failed_offsets [0:2];

  // reset values
  apb_expect(ID_ADDR, ID_VALUE, 32'hFFFF_FFFF, "ID");
  apb_expect(CONFIG_ADDR, CONFIG_RESET, 32'hFFFF_FFFF, "CONFIG reset value");
  apb_expect(CTRL_ADDR, 32'd0, 32'hFFFF_FFFF, "CTRL reset value");
  apb_expect(STATUS_ADDR, (1 << CORE_RESET) | (1 << DRAINED), 32'h0000_01FF, "STATUS reset value");
  apb_expect(FIT_ZERO_ADDR, 32'd0, 32'hFFFF_FFFF, "FIT_ZERO reset value");
  apb_expect(SYMBOLS_ADDR, 32'd0, 32'hFFFF_FFFF, "SYMBOLS reset value");
  apb_expect(LAST_RAMP_ADDR, 32'd0, 32'hFFFF_FFFF, "LAST_RAMP reset value");
  apb_expect(INDEX_ERRORS_ADDR, 32'd0, 32'hFFFF_FFFF, "INDEX_ERRORS reset value");

  // write-one-to-clear and read-only bits
  apb_write(STATUS_ADDR, 32'h0000_010F);
  apb_expect(STATUS_ADDR, (1 << CORE_RESET) | (1 << DRAINED), 32'h0000_01FF, "STATUS after writing RO bits");
  apb_write(STATUS_ADDR, 1 << CORE_RESET);
  apb_expect(STATUS_ADDR, 1 << DRAINED, 32'h0000_01FF, "STATUS after clearing core_reset");
  apb_transfer(1'b1, ID_ADDR, 32'h0, 4'hF, data, error, waits, aborted);
  apb_expect(ID_ADDR, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
  apb_transfer(1'b1, SYMBOLS_ADDR, 32'hFFFF_FFFF, 4'hF, data, error, waits, aborted);
  apb_expect(SYMBOLS_ADDR, 32'd0, 32'hFFFF_FFFF, "SYMBOLS after a write");

  // CONFIG without wait states
  apb_write(CONFIG_ADDR, 32'h0ABC_5A69);
  apb_expect(CONFIG_ADDR, 32'h0ABC_5A69, 32'hFFFF_FFFF, "CONFIG write and read back");
  apb_write(CONFIG_ADDR, CONFIG_RESET);

  // map and gains
  for (int w = 0; w < 500; w += 73)
    apb_write(MAP_ADDR + 16'(4 * w), 32'hC0DE_0000 | w);
  apb_write(MAP_ADDR + 16'h7FC, 32'hFEDC_BA98);
  for (int w = 0; w < 500; w += 73)
    apb_expect(MAP_ADDR + 16'(4 * w), 32'hC0DE_0000 | w, 32'hFFFF_FFFF, "map write and read back");
  apb_expect(MAP_ADDR + 16'h7FC, 32'hFEDC_BA98, 32'hFFFF_FFFF, "last map word");
  gain_probe = '{0, 1, 1023, 1024 + 514, 2048 + 77, 4095};
  foreach (gain_probe[i])
    apb_write(GAIN_ADDR + 16'(4 * gain_probe[i]), 32'h1357_0000 ^ 32'(gain_probe[i] * 32'h10001));
  foreach (gain_probe[i])
    apb_expect(GAIN_ADDR + 16'(4 * gain_probe[i]), 32'h1357_0000 ^ 32'(gain_probe[i] * 32'h10001),
               32'hFFFF_FFFF, "gain write and read back");

  // addresses not listed read 0 with pslverr
  unlisted = '{16'h002C, 16'h0030, 16'h0800, 16'h0FFC, 16'h1800, 16'h2000, 16'h3FFC, 16'h8000, 16'hFFFC};
  foreach (unlisted[i]) begin
    apb_expect_error(1'b0, unlisted[i], 32'd0, 4'h0, "read of an unlisted address", data, waits);
    if (data !== 32'd0)
      fail($sformatf("unlisted address 0x%04h reads 0x%08h", unlisted[i], data));
    apb_expect_error(1'b1, unlisted[i], 32'hFFFF_FFFF, 4'hF, "write to an unlisted address", data, waits);
  end

  // partial strobes write nothing
  apb_expect_error(1'b1, CTRL_ADDR, CTRL_LOADED | CTRL_ENABLE, 4'b0111, "CTRL write with three strobes",
                   data, waits);
  apb_expect(CTRL_ADDR, 32'd0, 32'hFFFF_FFFF, "CTRL after a partial write");
  apb_expect(STATUS_ADDR, 1 << DRAINED, 32'h0000_01FF, "STATUS after a partial CTRL write");
  apb_write(CTRL_ADDR, CTRL_ENABLE);
  expect_status_bit(ARM_REFUSED, 1'b1, "arming with nothing declared");
  apb_expect_error(1'b1, STATUS_ADDR, 32'h0000_00F0, 4'b0001, "STATUS write with one strobe", data, waits);
  apb_expect_error(1'b1, STATUS_ADDR, 32'h0000_00F0, 4'b0000, "STATUS write with no strobe", data, waits);
  expect_status_bit(ARM_REFUSED, 1'b1, "arm_refused after partial clears");
  clear_status();
  expect_status_bit(ARM_REFUSED, 1'b0, "arm_refused after a full clear");
  apb_expect_error(1'b1, MAP_ADDR + 16'h124, 32'h0BAD_0BAD, 4'b0011, "map write with two strobes", data, waits);
  apb_expect(MAP_ADDR + 16'h124, 32'hC0DE_0000 | 73, 32'hFFFF_FFFF, "map word after a partial write");
  apb_expect_error(1'b1, GAIN_ADDR + 16'h0004, 32'h0BAD_0BAD, 4'b1110, "gain write with three strobes", data,
                   waits);
  apb_expect(GAIN_ADDR + 16'h0004, 32'h1357_0000 ^ 32'h10001, 32'hFFFF_FFFF, "gain after a partial write");

  // while armed, with traffic on an all-excluded map
  make_excluded_case(3);
  load_map();
  arm(case_pattern);
  set_period(2508);
  expect_output(0, 2);
  start_driver(0, case_symbols);
  while (drive_symbol < 1 || drive_beat < symbol_first_beat[1] + 200)
    @(negedge clk);
  expect_status_bit(ARMED, 1'b1, "STATUS.armed during traffic");
  apb_expect_error(1'b1, CONFIG_ADDR, 32'h0000_0015, 4'hF, "CONFIG write while armed", data, waits);
  apb_expect(CONFIG_ADDR, CONFIG_RESET, 32'hFFFF_FFFF, "CONFIG after a refused write");
  apb_expect_error(1'b0, MAP_ADDR + 16'h010, 32'd0, 4'h0, "map read while armed", data, waits);
  expect_status_bit(ACCESS_REFUSED, 1'b1, "access_refused after a map read while armed");
  apb_write(STATUS_ADDR, 32'h0000_0080);
  apb_expect_error(1'b1, MAP_ADDR + 16'h010, 32'h0BAD_0BAD, 4'hF, "map write while armed", data, waits);
  apb_expect_error(1'b0, GAIN_ADDR + 16'(4 * gain_probe[4]), 32'd0, 4'h0, "gain read while armed", data, waits);
  apb_expect_error(1'b1, GAIN_ADDR + 16'(4 * gain_probe[4]), 32'h0BAD_0BAD, 4'hF, "gain write while armed", data,
                   waits);
  expect_status_bit(ACCESS_REFUSED, 1'b1, "access_refused after gain accesses while armed");

  // disarming in symbol 1 lets it complete and drops symbol 2
  if (drive_symbol != 1)
    fail($sformatf("the accesses while armed ran into symbol %0d", drive_symbol));
  apb_write(CTRL_ADDR, 32'd0);
  expect_status_bit(ARMED, 1'b1, "STATUS.armed after disarming in a symbol");
  wait_driver(4 * 2508 + 20000);
  if (take_cycle[symbol_first_beat[3] - 1] - take_cycle[symbol_first_beat[2]] != symbol_beat_count[2] - 1)
    fail("fft_ready fell in the symbol after disarming");
  expect_status_bit(ARMED, 1'b0, "STATUS.armed after the symbol boundary");
  wait_output(20000);
  repeat (3000)
    @(negedge clk);
  check_counters(2, 2, 0);
  disarm_and_drain(40.0, drained);
  apb_expect(MAP_ADDR + 16'h010, 32'd0, 32'hFFFF_FFFF, "map word after a refused write");
  apb_expect(GAIN_ADDR + 16'(4 * gain_probe[4]), 32'h1357_0000 ^ 32'(gain_probe[4] * 32'h10001), 32'hFFFF_FFFF,
             "gain word after a refused write");
  disarm_races();

  // rst_n during a map write: pslverr, and the write is not made after the reset
  word_a = 32'h1111_2222;
  word_b = 32'h3333_4444;
  apb_write(MAP_ADDR + 16'h028, word_a);
  fork
    apb_transfer(1'b1, MAP_ADDR + 16'h028, word_b, 4'hF, data, error, waits, aborted);
    begin
      @(posedge pclk iff (apb_psel && !apb_penable));
      #2.1;
      rst_n = 1'b0;
    end
  join
  if (aborted || !error)
    fail("map write cut by rst_n ended without pslverr");
  apb_check_latency = 1'b0;
  apb_expect_error(1'b0, STATUS_ADDR, 32'd0, 4'h0, "STATUS read while rst_n is asserted", data, waits);
  apb_expect(ID_ADDR, ID_VALUE, 32'hFFFF_FFFF, "ID while rst_n is asserted");
  apb_check_latency = 1'b1;
  #311.9;
  rst_n = 1'b1;
  repeat (4)
    @(negedge pclk);
  apb_expect(MAP_ADDR + 16'h028, word_a, 32'hFFFF_FFFF, "map word after a write cut by rst_n");
  apb_expect(STATUS_ADDR, (1 << CORE_RESET) | (1 << DRAINED), 32'h0000_01FF, "STATUS after rst_n");
  apb_expect(SYMBOLS_ADDR, 32'd0, 32'hFFFF_FFFF, "SYMBOLS after rst_n");
  apb_expect(FIT_ZERO_ADDR, 32'd0, 32'hFFFF_FFFF, "FIT_ZERO after rst_n");

  // rst_n pulses swept across the take edge of a map write
  // The widths keep every edge of rst_n off the pclk edges, where the order of events in a zero-delay
  // simulation would decide.
  reset_widths = '{2.1, 6.1, 11.3};
  foreach (reset_widths[w]) begin
    failed_offsets[w] = "";
    for (int k = 0; k <= 632; k++) begin
      offset_ns = 2.1 + 0.25 * k;
      reset_cut_write(reset_steps, offset_ns, reset_widths[w], outcome, cut_passed, data);
      reset_then_access(reset_steps, offset_ns, reset_widths[w], data, access_passed);
      outcome_count[outcome]++;
      if (!cut_passed || !access_passed)
        failed_offsets[w] = {failed_offsets[w], $sformatf(" %0.2f", offset_ns)};
      reset_steps++;
    end
  end
  $display("apb reset sweep: %0d steps, %0d before the take edge; after it %0d written with OKAY, %0d written with pslverr, %0d not written",
           reset_steps, outcome_count[CUT_BEFORE_TAKE], outcome_count[CUT_WRITTEN_OKAY],
           outcome_count[CUT_WRITTEN_ERROR], outcome_count[CUT_DROPPED]);
  foreach (reset_widths[w])
    if (failed_offsets[w] != "")
      $display("apb reset sweep, %0.1f ns pulses, failed at offsets (ns):%s", reset_widths[w], failed_offsets[w]);
  if (outcome_count[CUT_BEFORE_TAKE] == 0 || outcome_count[CUT_BEFORE_TAKE] == reset_steps)
    fail("the apb reset sweep did not cross the take edge");

  // one more pulse at +short_reset_ns
  if ($value$plusargs("short_reset_ns=%f", short_reset_ns)) begin
    reset_cut_write(reset_steps, short_reset_ns, 5.9, outcome, cut_passed, data);
    $display("apb reset at %0.2f ns: outcome %0d (0 before the take edge, 1 written with OKAY, 2 written with pslverr, 3 not written)",
             short_reset_ns, outcome);
  end

  // presetn in a map write that has reached the clk side: the write is made, its answer dropped
  fork
    begin
      apb_transfer(1'b1, MAP_ADDR + 16'h030, 32'h7E57_0C0D, 4'hF, data, error, waits, aborted);
      if (!aborted)
        fail("presetn did not cut the map write as planned");
    end
    begin
      @(posedge pclk iff (apb_psel && apb_penable));
      repeat (2)
        @(posedge pclk);
      #3.3;
      presetn = 1'b0;
      #61.7;
      presetn = 1'b1;
    end
  join
  repeat (4)
    @(negedge pclk);
  apb_expect(MAP_ADDR + 16'h030, 32'h7E57_0C0D, 32'hFFFF_FFFF, "map write cut by presetn");
  apb_expect(MAP_ADDR + 16'h028, word_a, 32'hFFFF_FFFF, "map word next to a write cut by presetn");

  // presetn clears CONFIG and nothing on the clk side
  apb_write(CONFIG_ADDR, 32'h0ABC_5A69);
  #7.3;
  presetn = 1'b0;
  #61.1;
  presetn = 1'b1;
  repeat (4)
    @(negedge pclk);
  apb_expect(CONFIG_ADDR, CONFIG_RESET, 32'hFFFF_FFFF, "CONFIG after presetn");
  apb_expect(STATUS_ADDR, (1 << CORE_RESET) | (1 << DRAINED), 32'h0000_01FF, "STATUS after presetn");

  // rst_n pulses swept across STATUS reads and MER_CTRL writes, from 20 ns before the enable edge to
  // 160 ns after it, where the access has ended
  reset_widths = '{30.0, 90.0, 400.0};
  outcome_count = '{0, 0, 0, 0};
  reset_steps = 0;
  foreach (reset_widths[w]) begin
    failed_offsets[w] = "";
    for (int write = 0; write < 2; write++)
      for (int k = 0; k <= 360; k++) begin
        offset_ns = -19.93 + 0.5 * k;
        apb_read(STATUS_ADDR, data);
        reset_cut_clk_access(write, offset_ns, reset_widths[w], data, outcome, cut_passed);
        outcome_count[outcome]++;
        if (!cut_passed)
          failed_offsets[w] = {failed_offsets[w], $sformatf(" %s%0.2f", write ? "w" : "r", offset_ns)};
        reset_steps++;
      end
  end
  $display("apb clk-access reset sweep: %0d steps, %0d cut before pready rose; in the last cycle %0d OKAY, %0d pslverr; %0d after the end",
           reset_steps, outcome_count[CUT_BEFORE_ANSWER], outcome_count[CUT_LAST_OKAY],
           outcome_count[CUT_LAST_ERROR], outcome_count[CUT_AFTER_END]);
  foreach (reset_widths[w])
    if (failed_offsets[w] != "")
      $display("apb clk-access reset sweep, %0.1f ns pulses, failed at offsets (ns, r read, w write):%s",
               reset_widths[w], failed_offsets[w]);
  if (outcome_count[CUT_BEFORE_ANSWER] == 0 || outcome_count[CUT_AFTER_END] == 0)
    fail("the apb clk-access reset sweep did not cross the end of the access");

  // presetn 5.5 to 19 ns after the enable edge of a CTRL write, before and around the take edge
  apb_write(CTRL_ADDR, 32'h0003_5500);
  apb_read(CTRL_ADDR, word_a);
  failed_offsets[0] = "";
  for (int k = 0; k <= 27; k++) begin
    offset_ns = 5.57 + 0.5 * k;
    presetn_cut_ctrl_write(offset_ns, word_a, cut_passed);
    if (!cut_passed)
      failed_offsets[0] = {failed_offsets[0], $sformatf(" %0.2f", offset_ns)};
  end
  $display("apb presetn sweep: 28 CTRL writes cut 5.57 to 19.07 ns after the enable edge");
  if (failed_offsets[0] != "")
    $display("apb presetn sweep of CTRL writes failed at offsets (ns):%s", failed_offsets[0]);

  config_after_presetn_sweep();
endtask

// CONFIG AFTER PRESETN WHILE ARMED
// presetn is released release_ns after a pclk edge, and a CONFIG write raises apb_psel 2 ns after
// the start_cycle-th rising pclk edge from the release (0: the edge just before it). The write must
// be refused, since the datapath stays armed, and CONFIG then reads its reset value.
task automatic config_after_presetn(input int start_cycle, input real release_ns, output int waits,
                                    output bit passed);
  logic [31:0] data;
  logic [31:0] status;
  bit error;
  bit aborted;
  int errors_before;
  string what;

  errors_before = errors;
  what = $sformatf("CONFIG write from pclk edge %0d after a presetn release %0.1f ns after an edge", start_cycle,
                   release_ns);
  @(posedge pclk);
  #5.0;
  presetn = 1'b0;
  @(posedge pclk);
  #3.0;
  apb_check_latency = 1'b0;
  fork
    begin
      @(posedge pclk);
      #(release_ns);
      presetn = 1'b1;
    end
    begin
      repeat (start_cycle)
        @(posedge pclk);
      #3.0;
      apb_transfer(1'b1, CONFIG_ADDR, 32'h0ABC_5A69, 4'hF, data, error, waits, aborted);
    end
  join
  apb_check_latency = 1'b1;
  if (aborted || !error)
    fail($sformatf("%s while armed: pslverr %0b aborted %0b, expected pslverr", what, error, aborted));
  apb_expect(CONFIG_ADDR, CONFIG_RESET, 32'hFFFF_FFFF, {"CONFIG after a ", what});
  read_status(status);
  if (!status[ARMED])
    fail($sformatf("%s: STATUS 0x%03h, expected armed", what, status));
  passed = errors == errors_before;
endtask

// The sweep runs armed with gap_limit 129, and one symbol after it must then be lost at 2,064 cycles,
// as the copy taken at arming says, and not at the 4,096 of the reset value.
task automatic config_after_presetn_sweep();
  real release_times [0:2];
  int limit;
  int step_count;
  int waits;
  int wait_min;
  int wait_max;
  bit passed;
  string failed_steps;
  logic [31:0] status;

  make_excluded_case(1);
  load_map();
  clear_status();
  limit = 129 * 16;
  apb_write(CONFIG_ADDR, {16'd129, CONFIG_RESET[15:0]});
  arm(case_pattern);
  release_times = '{0.6, 12.6, 21.2};
  failed_steps = "";
  step_count = 0;
  wait_min = APB_WAIT_LIMIT;
  wait_max = 0;
  for (int start_cycle = 0; start_cycle <= 4; start_cycle++)
    foreach (release_times[r]) begin
      // psel must rise after the release
      if (start_cycle == 0 && release_times[r] > 2.0)
        continue;
      config_after_presetn(start_cycle, release_times[r], waits, passed);
      step_count++;
      wait_min = waits < wait_min ? waits : wait_min;
      wait_max = waits > wait_max ? waits : wait_max;
      if (!passed)
        failed_steps = {failed_steps, $sformatf(" %0d/%0.1f", start_cycle, release_times[r])};
    end
  $display("apb CONFIG after presetn while armed: %0d writes from pclk edges 0 to 4 after the release, %0d to %0d wait states",
           step_count, wait_min, wait_max);
  if (failed_steps != "")
    $display("apb CONFIG after presetn failed at steps (edge/release ns):%s", failed_steps);

  // the values in use are still those taken at arming
  set_period(case_period);
  expect_output(0, 1);
  start_driver(0, 1);
  wait_driver(case_period + 20000);
  while (ready_edges - sop_ready_edges[0] < limit - 250)
    @(negedge clk);
  read_status(status);
  if (status[GAP_LOST] || !status[ARMED])
    fail($sformatf("STATUS 0x%03h 250 cycles before the limit of the CONFIG taken at arming", status));
  while (ready_edges - sop_ready_edges[0] < limit + 150)
    @(negedge clk);
  read_status(status);
  if (!status[GAP_LOST] || status[ARMED])
    fail($sformatf("STATUS 0x%03h 150 cycles after the limit of the CONFIG taken at arming, expected gap_lost",
                   status));
  wait_output(20000);
  clear_status();
endtask

// RESETS
// rst_n meets traffic on an all-excluded map; the fresh run after it uses the small case.
task automatic run_resets();
  logic [31:0] data;
  logic [31:0] status;
  int waits;
  bit error;
  bit aborted;

  make_excluded_case(3);
  load_map();
  clear_status();
  arm(case_pattern);
  set_period(case_period);
  expect_output(0, case_symbols);
  start_driver(0, case_symbols);

  // rst_n alone, in symbol 1
  while (drive_symbol < 1 || drive_beat < symbol_first_beat[1] + 1000)
    @(negedge clk);
  @(posedge clk);
  #1.9;
  rst_n = 1'b0;
  stop_driver();
  monitor_end = monitor_next;
  $display("rst_n asserted after %0d output beats", monitor_next);
  #97.3;
  apb_check_latency = 1'b0;
  apb_expect_error(1'b0, STATUS_ADDR, 32'd0, 4'h0, "STATUS read while rst_n is asserted", data, waits);
  apb_check_latency = 1'b1;
  @(posedge clk);
  #2.3;
  rst_n = 1'b1;

  // first cycle after the release: an FFT beat and an APB access
  drive_manual = 1'b1;
  fork
    begin
      apb_transfer(1'b0, STATUS_ADDR, 32'd0, 4'h0, data, error, waits, aborted);
      if (aborted || (!error && !data[CORE_RESET]))
        fail($sformatf("STATUS read right after rst_n: data 0x%03h pslverr %0b aborted %0b", data, error,
                       aborted));
    end
    begin
      fft_valid = 1'b1;
      fft_sop = 1'b1;
      fft_index = 12'd0;
      fft_data = beat_words[0][63:0];
      check_release("rst_n in traffic");
      @(negedge clk);
      fft_valid = 1'b0;
      drive_manual = 1'b0;
    end
  join
  read_status(status);
  if (status[8:0] !== 9'b0_0001_0010)
    fail($sformatf("STATUS 0x%03h after rst_n, expected core_reset and drained only", status));
  apb_expect(SYMBOLS_ADDR, 32'd0, 32'hFFFF_FFFF, "SYMBOLS after rst_n");
  apb_expect(FIT_ZERO_ADDR, 32'd0, 32'hFFFF_FFFF, "FIT_ZERO after rst_n");
  apb_expect(LAST_RAMP_ADDR, 32'd0, 32'hFFFF_FFFF, "LAST_RAMP after rst_n");

  // arming needs both memories declared again
  expect_arm_refused("after rst_n, nothing declared");
  apb_write(CTRL_ADDR, 32'h0001_0000);
  expect_arm_refused("after rst_n, map declared only");

  // fresh run with presetn and trst_n pulses in its traffic
  load_case("small");
  setup(case_config, 1'b0);
  set_period(case_period);
  expect_output(0, case_symbols);
  start_driver(0, case_symbols);
  while (drive_symbol < 1 || drive_beat < symbol_first_beat[1] + 500)
    @(negedge clk);
  fork
    begin
      apb_transfer(1'b0, SYMBOLS_ADDR, 32'd0, 4'h0, data, error, waits, aborted);
      if (!aborted)
        fail("presetn did not cut the SYMBOLS read as planned");
    end
    begin
      @(posedge pclk iff (apb_psel && apb_penable));
      @(posedge pclk);
      #3.3;
      presetn = 1'b0;
      #61.7;
      presetn = 1'b1;
    end
  join
  apb_check_latency = 1'b0;
  apb_transfer(1'b0, CONFIG_ADDR, 32'd0, 4'h0, data, error, waits, aborted);
  if (aborted || error || data !== CONFIG_RESET)
    fail($sformatf("CONFIG read right after presetn: data 0x%08h pslverr %0b", data, error));
  apb_check_latency = 1'b1;
  read_status(status);
  if (!status[ARMED] || !status[MAP_LOADED] || !status[GAINS_LOADED])
    fail($sformatf("STATUS 0x%03h after presetn, expected armed and loaded", status));
  apb_expect(CONFIG_ADDR, CONFIG_RESET, 32'hFFFF_FFFF, "CONFIG after presetn");

  while (drive_symbol < 2 || drive_beat < symbol_first_beat[2] + 300)
    @(negedge clk);
  tap_tms = 1'b0;
  #11.1;
  trst_n = 1'b0;
  #83.9;
  @(negedge tck);
  #12.0;
  trst_n = 1'b1;
  tap_at_reset = 1'b0;
  begin
    logic [3:0] captured;
    tap_instruction(IR_IDCODE, captured);
    if (captured !== 4'b0001)
      fail($sformatf("IR scan from the first tck edge after trst_n captured 0b%04b", captured));
    tap_read_idcode("IDCODE after trst_n in traffic");
  end

  wait_driver(case_symbols * case_period + 20000);
  apb_write(CTRL_ADDR, 32'd0);
  wait_output(20000);
  expect_clean_status("after the fresh run");
  check_counters(case_symbols, case_fit_zero, case_index_errors);
endtask

// TAP
// Scans through Pause-IR and Pause-DR, and scans with no Shift state, from Run-Test/Idle.
task automatic tap_pauses();
  bit tdo;
  logic [3:0] captured;
  logic [31:0] idcode;

  // BYPASS in two halves with a pause between them
  tap_step(1'b1, 1'b0, tdo);                  // Select-DR-Scan
  tap_step(1'b1, 1'b0, tdo);                  // Select-IR-Scan
  tap_step(1'b0, 1'b0, tdo);                  // Capture-IR
  tap_step(1'b0, 1'b0, tdo);                  // Shift-IR
  for (int i = 0; i < 4; i++) begin
    tap_step(i == 1 || i == 3, 1'b1, tdo);
    captured[i] = tdo;
    if (i == 1) begin
      tap_step(1'b0, 1'b0, tdo);              // Pause-IR
      tap_step(1'b0, 1'b0, tdo);
      tap_step(1'b1, 1'b0, tdo);              // Exit2-IR
      tap_step(1'b0, 1'b0, tdo);              // Shift-IR
    end
  end
  tap_step(1'b1, 1'b0, tdo);                  // Update-IR
  tap_step(1'b0, 1'b0, tdo);                  // Run-Test/Idle
  if (captured !== 4'b0001)
    fail($sformatf("IR scan through Pause-IR captured 0b%04b", captured));
  begin
    logic [63:0] data_out;
    tap_data(33, 64'h0000_0001_6C3A_91E5, data_out);
    if (data_out[0] !== 1'b0 || data_out[32:1] !== 32'h6C3A_91E5)
      fail($sformatf("BYPASS loaded through Pause-IR: out 0x%09h", data_out[32:0]));
  end

  // an IR scan without shifting updates the captured 0b0001, IDCODE
  tap_step(1'b1, 1'b0, tdo);                  // Select-DR-Scan
  tap_step(1'b1, 1'b0, tdo);                  // Select-IR-Scan
  tap_step(1'b0, 1'b0, tdo);                  // Capture-IR
  tap_step(1'b1, 1'b0, tdo);                  // Exit1-IR
  tap_step(1'b0, 1'b0, tdo);                  // Pause-IR
  tap_step(1'b1, 1'b0, tdo);                  // Exit2-IR
  tap_step(1'b1, 1'b0, tdo);                  // Update-IR
  tap_step(1'b0, 1'b0, tdo);                  // Run-Test/Idle

  // a DR scan without shifting changes nothing
  tap_step(1'b1, 1'b0, tdo);                  // Select-DR-Scan
  tap_step(1'b0, 1'b0, tdo);                  // Capture-DR
  tap_step(1'b1, 1'b0, tdo);                  // Exit1-DR
  tap_step(1'b0, 1'b0, tdo);                  // Pause-DR
  tap_step(1'b1, 1'b0, tdo);                  // Exit2-DR
  tap_step(1'b1, 1'b0, tdo);                  // Update-DR
  tap_step(1'b0, 1'b0, tdo);                  // Run-Test/Idle

  // IDCODE in two halves with a pause between them
  tap_step(1'b1, 1'b0, tdo);                  // Select-DR-Scan
  tap_step(1'b0, 1'b0, tdo);                  // Capture-DR
  tap_step(1'b0, 1'b0, tdo);                  // Shift-DR
  for (int i = 0; i < 32; i++) begin
    tap_step(i == 15 || i == 31, 1'b0, tdo);
    idcode[i] = tdo;
    if (i == 15) begin
      tap_step(1'b0, 1'b0, tdo);              // Pause-DR
      tap_step(1'b0, 1'b0, tdo);
      tap_step(1'b1, 1'b0, tdo);              // Exit2-DR
      tap_step(1'b0, 1'b0, tdo);              // Shift-DR
    end
  end
  tap_step(1'b1, 1'b0, tdo);                  // Update-DR
  tap_step(1'b0, 1'b0, tdo);                  // Run-Test/Idle
  if (idcode !== IDCODE_VALUE)
    fail($sformatf("IDCODE through Pause-DR after an IR scan without shifting: 0x%08h", idcode));
endtask

task automatic run_tap();
  logic [35:0] mbist;
  logic [31:0] status;
  logic [3:0] others [0:9];

  tap_idle(1);
  tap_read_idcode("IDCODE after trst_n");
  tap_load(IR_IDCODE);
  tap_read_idcode("IDCODE instruction");
  tap_expect_bypass(IR_BYPASS);
  tap_expect_bypass(IR_EXTEST);
  tap_expect_bypass(IR_SAMPLE);
  others = '{4'b0011, 4'b0100, 4'b0101, 4'b0110, 4'b0111, 4'b1010, 4'b1011, 4'b1100, 4'b1101, 4'b1110};
  foreach (others[i])
    tap_expect_bypass(others[i]);
  tap_load(IR_BYPASS);
  tap_reset_by_tms();
  tap_read_idcode("IDCODE after a TMS reset");
  tap_pauses();
  mbist_status(mbist);
  if (mbist !== 36'd0)
    fail($sformatf("MBIST_STATUS 0x%09h before any run, expected 0", mbist));

  // MBIST_RUN in traffic is refused
  make_excluded_case(3);
  load_map();
  clear_status();
  arm(case_pattern);
  set_period(case_period);
  expect_output(0, case_symbols);
  start_driver(0, case_symbols);
  while (drive_symbol < 1 || drive_beat < symbol_first_beat[1] + 200)
    @(negedge clk);
  mbist_start();
  mbist_status(mbist);
  if (mbist !== {1'b1, 35'd0})
    fail($sformatf("MBIST_STATUS 0x%09h after MBIST_RUN in traffic, expected refused only", mbist));
  expect_status_bit(MBIST_BUSY, 1'b0, "STATUS.mbist_busy after a refused MBIST_RUN");
  wait_driver(case_symbols * case_period + 20000);

  // disarmed but not drained: still refused
  apb_write(CTRL_ADDR, 32'd0);
  mbist_start();
  if (monitor_next >= monitor_end)
    fail("output ended before the MBIST_RUN that should meet it");
  mbist_status(mbist);
  if (mbist[34:0] !== 35'd0)
    fail($sformatf("MBIST_STATUS 0x%09h after MBIST_RUN while not drained", mbist));
  wait_output(20000);
  expect_clean_status("after traffic with refused MBIST runs");
  check_counters(case_symbols, case_fit_zero, case_index_errors);
  wait_status((1 << ARMED) | (1 << DRAINED), (1 << DRAINED), 40.0, "drain");

  mbist_run_reset_sweep();

  // accepted run
  mbist_start();
  expect_status_bit(MBIST_BUSY, 1'b1, "STATUS.mbist_busy during MBIST");
  mbist_status(mbist);
  if (!mbist[34] || mbist[33:17] !== 17'd0)
    fail($sformatf("MBIST_STATUS 0x%09h during the run, expected busy and no fail", mbist));
  mbist_wait(2000.0, mbist);
  if (mbist[34:0] !== {1'b0, 17'd0, ALL_SRAMS})
    fail($sformatf("MBIST_STATUS 0x%09h after the run, expected all done and none failed", mbist));
  read_status(status);
  if (status[MBIST_BUSY] || status[MAP_LOADED] || status[GAINS_LOADED])
    fail($sformatf("STATUS 0x%03h after MBIST", status));
endtask

// MBIST_RUN AND RST_N
// rst_n falls offset_ns after the rising tck edge that enters Update-DR of an MBIST_RUN scan of 1,
// with the block disarmed and drained, and rises after the update. Whether or not the run started
// before the reset, MBIST_STATUS must read 0 twenty tck cycles after the release.
task automatic mbist_run_reset(input real offset_ns, input real width_ns, output bit passed);
  logic [63:0] data_out;
  logic [35:0] mbist;
  int errors_before;

  errors_before = errors;
  tap_load(IR_MBIST_RUN);
  fork
    tap_data(1, 64'd1, data_out);
    begin
      @(tap_shift_end);
      #(1.0 + TCK_PERIOD + offset_ns);
      rst_n = 1'b0;
      #(width_ns);
      rst_n = 1'b1;
    end
  join
  tap_idle(20);
  mbist_status(mbist);
  if (mbist !== 36'd0) begin
    fail($sformatf("MBIST_RUN with rst_n asserted %0.1f ns from the tck edge into Update-DR for %0.1f ns: MBIST_STATUS 0x%09h after the reset, expected 0",
                   offset_ns, width_ns, mbist));

    // a run that started by itself is stopped, so the next step starts idle
    #3.3;
    rst_n = 1'b0;
    #40.0;
    rst_n = 1'b1;
    tap_idle(20);
  end
  passed = errors == errors_before;
endtask

task automatic mbist_run_reset_sweep();
  real widths [0:1];
  bit passed;
  string failed_steps;

  widths = '{90.0, 400.0};
  failed_steps = "";
  foreach (widths[w])
    for (int k = 0; k <= 14; k++) begin
      mbist_run_reset(-40.0 + 10.0 * k, widths[w], passed);
      if (!passed)
        failed_steps = {failed_steps, $sformatf(" %0.0f/%0.0f", -40.0 + 10.0 * k, widths[w])};
    end
  $display("tap MBIST_RUN and rst_n: 30 pulses from 40 ns before to 100 ns after the edge into Update-DR");
  if (failed_steps != "")
    $display("tap MBIST_RUN and rst_n failed at steps (offset/width ns):%s", failed_steps);
endtask

// GAP
// Traffic on an all-excluded map: every symbol that was taken still leaves in full.
task automatic run_gap();
  int limit;
  logic [31:0] status;

  make_excluded_case(4);
  load_map();
  clear_status();
  arm(case_pattern);
  set_period(case_period);
  limit = CONFIG_RESET[31:16] * 16;
  expect_output(0, 2);
  start_driver(0, 2);
  wait_driver(3 * case_period + 20000);

  // lost after gap_limit x 16 cycles without a sop
  while (cycle < sop_cycle[1] + limit - 250)
    @(negedge clk);
  read_status(status);
  if (status[GAP_LOST] || !status[ARMED])
    fail($sformatf("STATUS 0x%03h %0d cycles after the last sop, limit %0d", status, cycle - sop_cycle[1],
                   limit));
  while (cycle < sop_cycle[1] + limit + 150)
    @(negedge clk);
  read_status(status);
  if (!status[GAP_LOST] || status[ARMED])
    fail($sformatf("STATUS 0x%03h %0d cycles after the last sop, expected gap_lost and disarmed", status,
                   cycle - sop_cycle[1]));
  wait_output(20000);

  // later beats are taken at once and dropped
  start_driver(2, 3);
  wait_driver(3000);
  if (take_cycle[symbol_first_beat[3] - 1] - take_cycle[symbol_first_beat[2]] != symbol_beat_count[2] - 1)
    fail("fft_ready fell while disarmed after the lost symbol");
  repeat (3000)
    @(negedge clk);
  apb_expect(SYMBOLS_ADDR, 32'd2, 32'hFFFF_FFFF, "SYMBOLS after the lost symbol");

  // re-arming needs the memories declared again
  expect_arm_refused("after a lost symbol, nothing declared again");
  clear_status();
  arm(case_pattern);
  clear_status();
  expect_output(3, 4);
  start_driver(3, 4);
  wait_driver(case_period + 20000);
  apb_write(CTRL_ADDR, 32'd0);
  wait_output(20000);
  expect_clean_status("after re-arming");

  sop_at_gap_limit_sweep();
endtask

// LOST-SYMBOL LIMIT AT A SOP
// The count of rising clk edges with fft_ready high runs from the edge that took the previous sop
// to the edge that takes the next. The specification fixes neither whether the edge that takes
// beat 1 counts nor the edge at which the loss takes effect, so within two edges of the limit the
// sop may be kept or dropped. Below that it must leave whole and be counted, and above it the loss
// comes first and the sop is taken while disarmed and dropped.
localparam int SOP_SWEEP_MARGIN = 2;

task automatic judge_sop_at_limit(input string what, input int ready_count, input int limit, input bit kept,
                                  input int beats_kept, input int beats_lost, input logic [31:0] symbols_kept,
                                  input logic [31:0] symbols_before);
  logic [31:0] status;
  logic [31:0] symbols;

  read_status(status);
  apb_read(SYMBOLS_ADDR, symbols);
  $display("%s: fft_ready count %0d at the sop, limit %0d: %0d dm_ beats, SYMBOLS %0d, STATUS 0x%03h",
           what, ready_count, limit, monitor_next, symbols - symbols_before, status);
  if (kept && ready_count > limit + SOP_SWEEP_MARGIN)
    fail($sformatf("%s: sop taken with an fft_ready count of %0d, limit %0d, yet the symbol was kept", what,
                   ready_count, limit));
  if (!kept && ready_count < limit - SOP_SWEEP_MARGIN)
    fail($sformatf("%s: sop taken with an fft_ready count of %0d, limit %0d, yet the symbol was dropped (%0d dm_ beats, SYMBOLS +%0d)",
                   what, ready_count, limit, monitor_next, symbols - symbols_before));
  if (monitor_next != (kept ? beats_kept : beats_lost))
    fail($sformatf("%s: %0d dm_ beats, expected %0d", what, monitor_next, kept ? beats_kept : beats_lost));
  if (symbols - symbols_before != (kept ? symbols_kept : symbols_kept - 1))
    fail($sformatf("%s: SYMBOLS +%0d with %0d dm_ beats", what, symbols - symbols_before, monitor_next));
  monitor_end = monitor_next;
endtask

// the next sop of the driver at the edge where the count since the sop of symbol reaches ready_target
task automatic place_next_sop(input int symbol, input int ready_target);
  @(posedge clk);
  #0.1;
  drive_next_start = cycle + ready_target - (ready_edges - sop_ready_edges[symbol]);
endtask

// Symbol A, then B after an idle gap. CTRL = 0 is written in B's beats, so that a kept B ends the
// traffic without a second loss.
task automatic sop_at_limit_after_symbol(input int ready_target, input int limit, output bit kept);
  logic [31:0] symbols;

  clear_status();
  arm(case_pattern);
  apb_read(SYMBOLS_ADDR, symbols);
  drive_gap[0] = 1000000;
  expect_output(0, 2);
  start_driver(0, 2);
  while (drive_symbol < 1)
    @(negedge clk);
  place_next_sop(0, ready_target);
  while (beats_taken(1) < 100 && !drive_done)
    @(negedge clk);
  apb_write(CTRL_ADDR, 32'd0);
  wait_driver(3000);
  wait_status((1 << ARMED) | (1 << DRAINED), (1 << DRAINED), 40.0, "drain after the sop at the gap limit");
  repeat (200)
    @(negedge clk);
  kept = monitor_next > BEATS_PER_SYMBOL;
  judge_sop_at_limit("sop after a whole symbol", sop_ready_edges[1] - sop_ready_edges[0], limit, kept,
                     2 * BEATS_PER_SYMBOL, BEATS_PER_SYMBOL, 2, symbols);
endtask

// Two-beat symbols W and X, each cut by the next sop, then the lone sop of B. X and B wait for the
// plan after a cut, and B's beat 1 never comes, so fft_ready stays high while B's sop waits and the
// count passes the limit before B can start. B was taken, so it must still leave, and its own loss
// then ends it and the traffic.
task automatic sop_at_limit_held(input int ready_target, input int limit, output bit kept);
  logic [31:0] symbols;

  clear_status();
  arm(case_pattern);
  apb_read(SYMBOLS_ADDR, symbols);
  drive_gap[0] = 1000000;
  drive_gap[1] = 1000000;
  expect_output(0, 3);
  start_driver(0, 3);
  while (drive_symbol < 1)
    @(negedge clk);
  while (fft_ready !== 1'b1)
    @(posedge clk);
  place_next_sop(0, limit - 28);
  while (drive_symbol < 2)
    @(negedge clk);
  while (fft_ready !== 1'b1)
    @(posedge clk);
  place_next_sop(1, ready_target);
  wait_driver(3000);
  wait_status((1 << ARMED) | (1 << DRAINED) | (1 << GAP_LOST), (1 << DRAINED) | (1 << GAP_LOST), 80.0,
              "loss after the held sop at the gap limit");
  repeat (200)
    @(negedge clk);
  kept = monitor_next > 2 * BEATS_PER_SYMBOL;
  judge_sop_at_limit("sop held for its plan", sop_ready_edges[2] - sop_ready_edges[1], limit, kept,
                     3 * BEATS_PER_SYMBOL, 2 * BEATS_PER_SYMBOL, 3, symbols);
endtask

task automatic sop_at_gap_limit_sweep();
  int limit;
  int kept_count;
  bit kept;

  // after a whole symbol, gap_limit 129
  limit = 129 * 16;
  kept_count = 0;
  make_excluded_case(2);
  apb_write(CONFIG_ADDR, {16'd129, CONFIG_RESET[15:0]});
  for (int offset = -3; offset <= 3; offset += 2) begin
    sop_at_limit_after_symbol(limit + offset, limit, kept);
    kept_count += kept;
  end
  $display("gap limit sweep after a whole symbol: 4 sops, %0d kept", kept_count);
  if (kept_count == 0 || kept_count == 4)
    fail("the gap limit sweep after a whole symbol did not cross the limit");

  // sop held for its plan, gap_limit 4
  limit = 4 * 16;
  kept_count = 0;
  cut_excluded_case('{2, 2, 1, 2048});
  apb_write(CONFIG_ADDR, {16'd4, CONFIG_RESET[15:0]});
  for (int offset = -7; offset <= 3; offset += 2) begin
    sop_at_limit_held(limit + offset, limit, kept);
    kept_count += kept;
  end
  $display("gap limit sweep of a held sop: 6 sops, %0d kept", kept_count);
  if (kept_count == 0 || kept_count == 6)
    fail("the gap limit sweep of a held sop did not cross the limit");
  apb_write(CONFIG_ADDR, CONFIG_RESET);
  clear_status();
endtask

// MODES
// Capture clocks every group with clk at speed, the pclk flops included, so the APB master moves
// to clk. In shift each group is clocked once every five clk edges. Every output port but tap_tdo
// and scan_out comes from a register of the top group, so in shift they change only in its slot.
// test_se passes a two-stage synchronizer before it is registered: counted from the edge S that
// takes a change into it, capture goes on up to S + 2, which registers a rise, the top's first slot
// is S + 12, and a fall is registered at the first top slot from S + 2 on.
localparam int SHIFT_SYNC_EDGES = 2;
localparam int SHIFT_FIRST_TOP = 12;
wire [152:0] top_outputs = {fft_ready, dm_valid, dm_sop, dm_index, dm_data, dm_err, dm_map, apb_prdata,
                            apb_pready, apb_pslverr};
bit           slot_watch = 1'b0;
int unsigned  shift_rise_edge;     // clk edge S that takes the rise of test_se into the synchronizer
int           shift_fall_edge;     // edges after S: the one that takes the fall into it, or -1
int           shift_last_slot;     // edges after S: the top slot that registers the fall
int           rise_changes = 0;
int           slot_changes = 0;
int           capture_changes = 0;
logic [152:0] last_outputs;

always @(negedge clk) begin : slot_check
  int k;
  bit allowed;
  if (slot_watch) begin
    k = cycle - shift_rise_edge;
    if (k > 0 && top_outputs !== last_outputs) begin
      // closed for five edges after each change, then lane3, lane2, lane1, lane0 and the top
      allowed = k >= SHIFT_FIRST_TOP && (k - SHIFT_FIRST_TOP) % 5 == 0
                && (shift_fall_edge < 0 || k <= shift_last_slot);
      if (k <= SHIFT_SYNC_EDGES || (shift_fall_edge >= 0 && k >= shift_last_slot + 6))
        allowed = 1'b1;
      if (!allowed)
        fail($sformatf("shift: outputs changed at clk edge %0d after the rise of test_se (fall seen at edge %0d)",
                       k, shift_fall_edge));
      else if (k <= SHIFT_SYNC_EDGES)
        rise_changes++;
      else if (shift_fall_edge >= 0 && k > shift_last_slot)
        capture_changes++;
      else
        slot_changes++;
    end
  end
  last_outputs = top_outputs;
end

// switched while clk and pclk are both low, so that the APB clock mux makes no edge
task automatic set_test_mode(input bit value);
  @(negedge pclk);
  if (clk)
    @(negedge clk);
  test_mode = value;
endtask

task automatic run_modes();
  logic [31:0] data;
  int waits;
  bit error;
  bit aborted;
  logic [15:0] local_address [0:1];

  make_excluded_case(2);
  load_map();
  clear_status();
  arm(case_pattern);
  set_period(case_period);

  // capture: traffic and APB at speed
  set_test_mode(1'b1);
  apb_on_clk = 1'b1;
  apb_check_latency = 1'b0;
  expect_output(0, case_symbols);
  start_driver(0, case_symbols);
  while (drive_symbol < 1 || drive_beat < symbol_first_beat[1] + 100)
    @(negedge clk);
  local_address = '{ID_ADDR, CONFIG_ADDR};
  foreach (local_address[i]) begin
    apb_transfer(1'b0, local_address[i], 32'd0, 4'h0, data, error, waits, aborted);
    if (aborted || error || waits != 0 || data !== (i == 0 ? ID_VALUE : CONFIG_RESET))
      fail($sformatf("capture: read of 0x%04h gave 0x%08h, pslverr %0b, %0d wait states", local_address[i], data,
                     error, waits));
  end
  expect_status_bit(ARMED, 1'b1, "STATUS.armed in capture");
  wait_driver(case_symbols * case_period + 20000);
  apb_write(CTRL_ADDR, 32'd0);
  wait_output(20000);
  check_symbol_timing(0, case_symbols, 1'b0);
  check_counters(case_symbols, case_symbols, 0);
  wait_status((1 << ARMED) | (1 << DRAINED), (1 << DRAINED), 40.0, "drain in capture");

  // Shift: a held select lets the APB slave toggle pready whenever its clock runs. The flops
  // carry no function here, so the data outputs are not judged.
  judging = 1'b0;
  @(negedge clk);
  test_se = 1'b1;
  shift_rise_edge = cycle + 1;
  shift_fall_edge = -1;
  slot_watch = 1'b1;
  @(negedge clk);
  apb_psel = 1'b1;
  apb_penable = 1'b0;
  apb_pwrite = 1'b0;
  apb_paddr = ID_ADDR;
  repeat (57)
    @(negedge clk);
  test_se = 1'b0;
  shift_fall_edge = cycle + 1 - shift_rise_edge;
  shift_last_slot = shift_fall_edge + SHIFT_SYNC_EDGES;
  if (shift_last_slot < SHIFT_FIRST_TOP)
    shift_last_slot = SHIFT_FIRST_TOP;
  shift_last_slot = SHIFT_FIRST_TOP + (shift_last_slot - SHIFT_FIRST_TOP + 4) / 5 * 5;
  repeat (30)
    @(negedge clk);
  slot_watch = 1'b0;
  apb_psel = 1'b0;
  $display("shift: outputs changed at %0d edges before the rise was registered, %0d edges of the top slot, then %0d edges in capture",
           rise_changes, slot_changes, capture_changes);
  if (slot_changes == 0 || capture_changes == 0)
    fail("shift: the held APB select changed no output in the top slots or in capture");

  // back to func through both resets
  #1.3;
  rst_n = 1'b0;
  presetn = 1'b0;
  #1.0;
  judging = 1'b1;
  #20.0;
  set_test_mode(1'b0);
  apb_on_clk = 1'b0;
  apb_check_latency = 1'b1;
  #30.0;
  presetn = 1'b1;
  @(posedge clk);
  #3.1;
  rst_n = 1'b1;
  check_release("rst_n after shift");
  repeat (4)
    @(negedge pclk);
  apb_expect(STATUS_ADDR, (1 << CORE_RESET) | (1 << DRAINED), 32'h0000_01FF, "STATUS after shift and reset");
  apb_expect(ID_ADDR, ID_VALUE, 32'hFFFF_FFFF, "ID after shift");
  apb_expect(CONFIG_ADDR, CONFIG_RESET, 32'hFFFF_FFFF, "CONFIG after shift and presetn");
  apb_expect(SYMBOLS_ADDR, 32'd0, 32'hFFFF_FFFF, "SYMBOLS after shift and reset");
  expect_arm_refused("after shift and reset, nothing declared");
  apb_write(MAP_ADDR + 16'h0C4, 32'hA5A5_5A5A);
  apb_write(GAIN_ADDR + 16'h2468, 32'h1234_8765);
  apb_expect(MAP_ADDR + 16'h0C4, 32'hA5A5_5A5A, 32'hFFFF_FFFF, "map word after shift");
  apb_expect(GAIN_ADDR + 16'h2468, 32'h1234_8765, 32'hFFFF_FFFF, "gain word after shift");
endtask

// FIT
// Maps of two continuous pilots, so that the bench works out every beat from the arithmetic of the
// specification: a plan out of range, ramps clamped in a and b both ways, back-to-back symbols
// with zero ramps, then a symbol cut short before its last pilot. Two lanes have no pilot and send
// their sums at the end mark, so the ramp waits for the end of the symbol and the fit-latency cap
// from the last pilot does not apply.
localparam int FIT_PILOTS = 2;
int     fit_pilot_bin [0:FIT_PILOTS-1];
longint fit_gain [0:FIT_PILOTS-1][0:1];     // re, im

// Data bins that the clamped ramps turn by phi over the whole range that a and b can reach. Each map
// word holds four of them, one in each lane, with codes 1 to 12 in turn. Their inputs and gains lie
// within +-16000 on each axis, so Z stays below full scale and a step of cos or sin mostly shows in Z.
localparam int FIT_DATA_WORDS = 64;
localparam int FIT_DATA = 4 * FIT_DATA_WORDS;
bit     fit_data_on = 1'b0;
longint fit_data_gain [0:FIT_DATA-1][0:1];  // re, im
int     fit_phi_low;
int     fit_phi_high;

function automatic int fit_data_bin(int d);
  return 64 * (d / 4) + 17 + d % 4;
endfunction

function automatic int fit_data_code(int d);
  return 1 + d % 12;
endfunction

function automatic longint round_shift(longint x, int n);
  return (x + (longint'(1) <<< (n - 1))) >>> n;
endfunction

function automatic longint clamp_to(longint x, longint low, longint high);
  return x < low ? low : (x > high ? high : x);
endfunction

function automatic longint saturate(longint x, int width);
  return clamp_to(x, -(longint'(1) <<< (width - 1)), (longint'(1) <<< (width - 1)) - 1);
endfunction

function automatic bit pilot_negative(int k);
  return ^(12'(k) & 12'hA53);
endfunction

function automatic longint slice_level(longint z, int bits);
  if (bits == 0)
    return 0;
  return ((clamp_to(z, -16384, 16383) >>> (15 - bits)) <<< (15 - bits)) + (longint'(1) <<< (14 - bits));
endfunction

// a quarter turn by the sign of z, then 20 steps at 2^-22 rad with eight guard bits
task automatic cordic(input longint phi, output longint cosine, output longint sine);
  longint angles [0:19] = '{3294199, 1944679, 1027515, 521583, 261803, 131029, 65531, 32767, 16384, 8192, 4096,
                            2048, 1024, 512, 256, 128, 64, 32, 16, 8};
  longint gain_inverse = 2547003;
  longint quarter_turn = 6588397;
  longint x;
  longint y;
  longint z;
  longint x_next;
  z = phi <<< 8;
  x = 0;
  if (z >= 0) begin
    y = gain_inverse;
    z = z - quarter_turn;
  end else begin
    y = -gain_inverse;
    z = z + quarter_turn;
  end
  for (int i = 0; i < 20; i++) begin
    if (z >= 0) begin
      x_next = x - (y >>> i);
      y = y + (x >>> i);
      z = z - angles[i];
    end else begin
      x_next = x + (y >>> i);
      y = y - (x >>> i);
      z = z + angles[i];
    end
    x = x_next;
    if (saturate(x, 24) != x || saturate(y, 24) != y || saturate(z, 24) != z)
      fail($sformatf("bench CORDIC: phi %0d leaves 24 bits at step %0d (x %0d y %0d z %0d)", phi, i, x, y, z));
  end
  cosine = round_shift(x, 8);
  sine = round_shift(y, 8);
  if (saturate(cosine, 16) != cosine || saturate(sine, 16) != sine)
    fail($sformatf("bench CORDIC: phi %0d gives cos %0d sin %0d beyond 16 bits", phi, cosine, sine));
endtask

// The bench's CORDIC against the figures of the specification (Derotator) over every 16-bit phi:
// (16384, 0) at phi = 0, errors within 0.548 LSB of the exact cos and sin, and 1,581 pairs off the
// correctly rounded one, none with |phi| below 222.
task automatic check_bench_cordic();
  longint cosine;
  longint sine;
  real exact_cos;
  real exact_sin;
  real error_cos;
  real error_sin;
  real worst;
  int differ;
  int nearest;
  worst = 0.0;
  differ = 0;
  nearest = 32768;
  for (int phi = -32768; phi < 32768; phi++) begin
    cordic(phi, cosine, sine);
    exact_cos = $cos(phi / 16384.0) * 16384.0;
    exact_sin = $sin(phi / 16384.0) * 16384.0;
    error_cos = cosine - exact_cos;
    error_sin = sine - exact_sin;
    if (error_cos < 0.0)
      error_cos = -error_cos;
    if (error_sin < 0.0)
      error_sin = -error_sin;
    if (error_cos > worst)
      worst = error_cos;
    if (error_sin > worst)
      worst = error_sin;
    if (cosine != longint'($floor(exact_cos + 0.5)) || sine != longint'($floor(exact_sin + 0.5))) begin
      differ++;
      if ((phi < 0 ? -phi : phi) < nearest)
        nearest = phi < 0 ? -phi : phi;
    end
  end
  cordic(0, cosine, sine);
  $display("bench CORDIC: phi 0 gives (%0d, %0d), worst error %0.3f LSB, %0d pairs off the rounded one, nearest at |phi| %0d",
           cosine, sine, worst, differ, nearest);
  if (cosine != 16384 || sine != 0 || worst > 0.5485 || differ != 1581 || nearest < 222)
    fail("bench CORDIC does not match the figures of the specification");
endtask

// symbol s of the case from the pilots' inputs y (re, im); gains move on as the block's do
task automatic fit_symbol(input int symbol, input longint y [0:FIT_PILOTS-1][0:1], input int mu);
  longint lane_t0 [0:3];
  longint lane_t1 [0:3];
  longint count;
  longint sum1;
  longint sum2;
  longint determinant;
  longint a0;
  longint a1;
  longint b1;
  longint total0;
  longint total1;
  longint a;
  longint b;
  bit valid;
  bit cut;
  int first;
  int beat_first;
  int last_bin;

  first = symbol * BEATS_PER_SYMBOL;
  beat_first = symbol_first_beat[symbol];
  for (int i = 0; i < BEATS_PER_SYMBOL; i++) begin
    beat_words[beat_first + i] = {3'd0, i == 0, 12'(2 * i), $urandom(), $urandom()};
    expect_words[first + i] = {11'd0, i == 0, 12'(2 * i), 104'd0};
  end
  cut = 1'b0;
  lane_t0 = '{0, 0, 0, 0};
  lane_t1 = '{0, 0, 0, 0};
  count = 0;
  sum1 = 0;
  sum2 = 0;
  last_bin = 0;

  // pilot units and plan
  for (int p = 0; p < FIT_PILOTS; p++) begin
    int k;
    longint centred;
    longint theta;
    k = fit_pilot_bin[p];
    centred = k - 2048;
    beat_words[beat_first + k / 2][32 * (k % 2) +: 32] = {16'(y[p][1]), 16'(y[p][0])};
    theta = saturate(round_shift(y[p][0] * fit_gain[p][1] + y[p][1] * fit_gain[p][0], 14), 16);
    theta = clamp_to(pilot_negative(k) ? -theta : theta, -8192, 8191);
    if (k / 2 < symbol_beat_count[symbol]) begin
      lane_t0[k % 4] += theta;
      lane_t1[k % 4] += theta * centred;
    end else begin
      cut = 1'b1;
    end
    count++;
    sum1 += centred;
    sum2 += centred * centred;
    if (k > last_bin)
      last_bin = k;
  end
  determinant = count * sum2 - sum1 * sum1;
  valid = !cut && count >= 2 && count <= 1023 && determinant > 0;
  if (valid) begin
    a0 = (sum2 <<< 20) / determinant;
    a1 = (-sum1 <<< 31) / determinant;
    b1 = (count <<< 42) / determinant;
    valid = clamp_to(a0, -8388607, 8388607) == a0 && clamp_to(a1, -8388607, 8388607) == a1
            && clamp_to(b1, -8388607, 8388607) == b1;
  end

  // fit
  total0 = 0;
  total1 = 0;
  for (int lane = 0; lane < 4; lane++) begin
    total0 += lane_t0[lane];
    total1 += saturate(lane_t1[lane] >>> 11, 24);
  end
  a = valid ? clamp_to(round_shift(a0 * total0 + a1 * total1, 20), -8192, 8191) : 0;
  b = valid ? clamp_to(round_shift(a1 * total0 + b1 * total1, 20), -16384, 16383) : 0;
  symbol_words[symbol] = {!valid, 4'd0, cut ? 11'h7FF : 11'(last_bin / 2), 16'(a), 16'(b), 16'd0};

  // derotation, equalization, pilot decision and gain update
  for (int p = 0; p < FIT_PILOTS; p++) begin
    int k;
    int half;
    longint cosine;
    longint sine;
    longint turned_r;
    longint turned_i;
    longint zr;
    longint zi;
    longint er;
    longint ei;
    k = fit_pilot_bin[p];
    if (k / 2 >= symbol_beat_count[symbol])
      continue;
    half = k % 2;
    cordic((a * 2048 + b * (k - 2048)) >>> 11, cosine, sine);
    turned_r = saturate(round_shift(fit_gain[p][0] * cosine + fit_gain[p][1] * sine, 14), 16);
    turned_i = saturate(round_shift(fit_gain[p][1] * cosine - fit_gain[p][0] * sine, 14), 16);
    zr = saturate(round_shift(y[p][0] * turned_r - y[p][1] * turned_i, 14), 16);
    zi = saturate(round_shift(y[p][0] * turned_i + y[p][1] * turned_r, 14), 16);
    er = saturate((pilot_negative(k) ? -16384 : 16384) - zr, 16);
    ei = saturate(-zi, 16);
    expect_words[first + k / 2][40 + 32 * half +: 32] = {16'(zi), 16'(zr)};
    expect_words[first + k / 2][8 + 16 * half +: 16] = {8'(saturate(ei >>> 4, 8)), 8'(saturate(er >>> 4, 8))};
    expect_words[first + k / 2][4 * half +: 4] = 4'd15;
    fit_gain[p][0] = saturate(turned_r + round_shift(er * y[p][0] + ei * y[p][1], 16 + mu), 16);
    fit_gain[p][1] = saturate(turned_i + round_shift(ei * y[p][0] - er * y[p][1], 16 + mu), 16);
  end

  // data bins
  for (int d = 0; fit_data_on && d < FIT_DATA; d++) begin
    int k;
    int code;
    int half;
    longint phi;
    longint yr;
    longint yi;
    longint gr;
    longint gi;
    longint cosine;
    longint sine;
    longint turned_r;
    longint turned_i;
    longint zr;
    longint zi;
    longint er;
    longint ei;
    k = fit_data_bin(d);
    code = fit_data_code(d);
    half = k % 2;
    yr = longint'($urandom_range(32000)) - 16000;
    yi = longint'($urandom_range(32000)) - 16000;
    beat_words[beat_first + k / 2][32 * half +: 32] = {16'(yi), 16'(yr)};
    if (k / 2 >= symbol_beat_count[symbol])
      continue;
    phi = (a * 2048 + b * (k - 2048)) >>> 11;
    if (phi < fit_phi_low)
      fit_phi_low = phi;
    if (phi > fit_phi_high)
      fit_phi_high = phi;
    gr = fit_data_gain[d][0];
    gi = fit_data_gain[d][1];
    cordic(phi, cosine, sine);
    turned_r = saturate(round_shift(gr * cosine + gi * sine, 14), 16);
    turned_i = saturate(round_shift(gi * cosine - gr * sine, 14), 16);
    zr = saturate(round_shift(yr * turned_r - yi * turned_i, 14), 16);
    zi = saturate(round_shift(yr * turned_i + yi * turned_r, 14), 16);
    er = saturate(slice_level(zr, (code + 1) / 2) - zr, 16);
    ei = saturate(slice_level(zi, code / 2) - zi, 16);
    expect_words[first + k / 2][40 + 32 * half +: 32] = {16'(zi), 16'(zr)};
    expect_words[first + k / 2][8 + 16 * half +: 16] = {8'(saturate(ei >>> 4, 8)), 8'(saturate(er >>> 4, 8))};
    expect_words[first + k / 2][4 * half +: 4] = 4'(code);
    fit_data_gain[d][0] = saturate(turned_r + round_shift(er * yr + ei * yi, 16 + mu), 16);
    fit_data_gain[d][1] = saturate(turned_i + round_shift(ei * yr - er * yi, 16 + mu), 16);
  end
endtask

function automatic logic [15:0] pilot_address(int k, bit gain);
  return gain ? GAIN_ADDR + 16'(4 * (1024 * (k % 4) + k / 4)) : MAP_ADDR + 16'(4 * (k / 8));
endfunction

// pilots of the map and their gains (im, re); the words that held the last pair are cleared first
task automatic fit_pilots(input int first_bin, input int second_bin, input logic [31:0] gains [0:FIT_PILOTS-1]);
  for (int p = 0; p < FIT_PILOTS; p++)
    apb_write(pilot_address(fit_pilot_bin[p], 1'b0), 32'd0);
  fit_pilot_bin = '{first_bin, second_bin};
  for (int p = 0; p < FIT_PILOTS; p++) begin
    logic [31:0] word;
    word = 32'd0;
    for (int q = 0; q < FIT_PILOTS; q++)
      if (fit_pilot_bin[q] / 8 == fit_pilot_bin[p] / 8)
        word[4 * (fit_pilot_bin[q] % 8) +: 4] = 4'd15;
    apb_write(pilot_address(fit_pilot_bin[p], 1'b0), word);
    apb_write(pilot_address(fit_pilot_bin[p], 1'b1), gains[p]);
    fit_gain[p] = '{longint'($signed(gains[p][15:0])), longint'($signed(gains[p][31:16]))};
  end
endtask

task automatic fit_traffic(input int first_symbol, input int end_symbol);
  bit drained;
  clear_status();
  arm(case_pattern);
  clear_status();
  ramp_watch = 1'b1;
  traffic(first_symbol, end_symbol, (end_symbol - first_symbol) * case_period + 20000, 1'b1);
  ramp_watch = 1'b0;
  expect_clean_status("after the fit symbols");
  disarm_and_drain(40.0, drained);
endtask

task automatic fit_check_gains(input string what);
  for (int p = 0; p < FIT_PILOTS; p++)
    apb_expect(pilot_address(fit_pilot_bin[p], 1'b1), {16'(fit_gain[p][1]), 16'(fit_gain[p][0])}, 32'hFFFF_FFFF,
               what);
endtask

// map words and gains of the data bins; fit_data_clear takes them out of the map again
task automatic fit_data_load();
  for (int w = 0; w < FIT_DATA_WORDS; w++) begin
    logic [31:0] word;
    word = 32'd0;
    for (int d = 4 * w; d < 4 * w + 4; d++)
      word[4 * (fit_data_bin(d) % 8) +: 4] = 4'(fit_data_code(d));
    apb_write(pilot_address(fit_data_bin(4 * w), 1'b0), word);
  end
  for (int d = 0; d < FIT_DATA; d++) begin
    fit_data_gain[d] = '{longint'($urandom_range(32000)) - 16000, longint'($urandom_range(32000)) - 16000};
    apb_write(pilot_address(fit_data_bin(d), 1'b1), {16'(fit_data_gain[d][1]), 16'(fit_data_gain[d][0])});
  end
  fit_phi_low = 32767;
  fit_phi_high = -32768;
  fit_data_on = 1'b1;
endtask

task automatic fit_data_clear(input string what);
  for (int d = 0; d < FIT_DATA; d++)
    apb_expect(pilot_address(fit_data_bin(d), 1'b1), {16'(fit_data_gain[d][1]), 16'(fit_data_gain[d][0])},
               32'hFFFF_FFFF, what);
  for (int w = 0; w < FIT_DATA_WORDS; w++)
    apb_write(pilot_address(fit_data_bin(4 * w), 1'b0), 32'd0);
  fit_data_on = 1'b0;
endtask

task automatic run_fit();
  longint y [0:FIT_PILOTS-1][0:1];
  int mu;

  check_bench_cordic();
  case_name = "fit";
  case_symbols = 8;
  case_period = 2508;
  case_config = CONFIG_RESET;
  case_pattern = 3;
  case_beats = case_symbols * BEATS_PER_SYMBOL;
  for (int s = 0; s <= case_symbols; s++)
    symbol_first_beat[s] = s * BEATS_PER_SYMBOL;
  for (int s = 0; s < case_symbols; s++)
    symbol_beat_count[s] = BEATS_PER_SYMBOL;
  mu = CONFIG_RESET[7:4];
  for (int w = 0; w < 512; w++)
    map_words[w] = 32'd0;
  load_map();
  set_period(case_period);
  fit_pilot_bin = '{0, 1};

  // Two pilots next to each other: A1 is out of range, so the ramp is zero. Their gains and
  // inputs drive the gain update past full scale, low in re and high in im.
  fit_pilots(2048, 2049, '{{16'sd4476, -16'sd32765}, {16'sd32763, -16'sd18268}});
  y = '{'{4298, -281}, '{105, -829}};
  fit_symbol(0, y, mu);
  fit_traffic(0, 1);
  fit_check_gains("gain of a pilot after an update past full scale");

  // Phase errors at their limits, -8192 at kc = 101 and 8191 at kc = 1550 (both pilots are -1).
  // The two clamped ramps turn the data bins by phi from -24,440 to 24,439, close to the whole
  // range of +-24,575 that a and b can reach, so every CORDIC step is taken both ways at many
  // angles and checked bit for bit.
  fit_pilots(2149, 3598, '{32'h0000_2000, 32'h0000_2000});
  fit_data_load();
  y = '{'{0, 32767}, '{0, -32767}};
  fit_symbol(1, y, mu);
  for (int p = 0; p < FIT_PILOTS; p++)
    y[p][1] = -y[p][1];
  fit_symbol(2, y, mu);
  $display("fit data bins: %0d of them turned by phi from %0d to %0d", 2 * FIT_DATA, fit_phi_low, fit_phi_high);
  if (fit_phi_low > -24000 || fit_phi_high < 24000)
    fail("the clamped ramps do not turn the data bins over the range of phi");
  fit_traffic(1, 3);
  check_counters(3, 1, 0);
  fit_check_gains("gain of a pilot after the clamped ramps");
  fit_data_clear("gain of a data bin after the clamped ramps");

  // Pilots at bins 0 and 1 give zero ramps again, now in back-to-back symbols. Lanes 2 and 3 have
  // no pilot, so every ramp follows the end mark, and bin 0 of the next symbol must wait in lane 0
  // until the lane has started the symbol before it. In the first of them the pilot of bin 0
  // (P = +1) equalizes to about (-1, -2), so its error lies just below full scale on both axes.
  fit_pilots(0, 1, '{{16'sd13261, -16'sd28537}, 32'h0000_2000});
  y = '{'{544, 19065}, '{-12000, 3100}};
  fit_symbol(3, y, mu);
  y = '{'{-9021, 7003}, '{5200, -14000}};
  fit_symbol(4, y, mu);
  y = '{'{11017, -4999}, '{-700, 9000}};
  fit_symbol(5, y, mu);
  drive_gap[3] = BEATS_PER_SYMBOL;
  drive_gap[4] = BEATS_PER_SYMBOL;
  fit_traffic(3, 6);
  check_counters(6, 4, 0);
  fit_check_gains("gain of a pilot after back-to-back symbols");

  // A symbol cut short at beat 4, before its pilot at bin 16 (lane 0, j = 4): a zero ramp, bin 0
  // processed, and bin 16 out as a missing bin with its gain left alone. Lane 0 has taken j = 0 and 1
  // of it, so from j = 2 on every active bin of the symbol is missing. A full symbol follows.
  fit_pilots(0, 16, '{32'h0000_2000, {-16'sd3107, 16'sd9355}});
  y = '{'{10240, -2731}, '{-6177, 11590}};
  symbol_beat_count[6] = 4;
  fit_symbol(6, y, mu);
  symbol_first_beat[7] = symbol_first_beat[6] + symbol_beat_count[6];
  symbol_first_beat[8] = symbol_first_beat[7] + BEATS_PER_SYMBOL;
  y = '{'{-8455, -1022}, '{7311, 9046}};
  fit_symbol(7, y, mu);
  fit_traffic(6, 8);
  check_counters(8, 6, 0);
  fit_check_gains("gain of a pilot after a symbol cut short");
  for (int s = 0; s < case_symbols; s++)
    $display("fit symbol %0d: a %0d b %0d%s", s, $signed(symbol_words[s][47:32]), $signed(symbol_words[s][31:16]),
             symbol_words[s][63] ? ", zero fit" : "");
endtask

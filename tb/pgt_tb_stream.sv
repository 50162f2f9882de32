// CASE FILES
localparam int MAX_BEATS = 131072;
localparam int MAX_SYMBOLS = 64;
localparam int BEATS_PER_SYMBOL = 2048;

logic [79:0]  beat_words [0:MAX_BEATS-1];
logic [127:0] expect_words [0:MAX_BEATS-1];
logic [31:0]  config_words [0:7];
logic [31:0]  map_words [0:511];
logic [31:0]  gain_words [0:4095];
logic [31:0]  final_gain_words [0:4095];
logic [63:0]  symbol_words [0:MAX_SYMBOLS-1];

string case_name;
int    case_symbols;
int    case_period;
logic [31:0] case_config;
int    case_pattern;
int    case_beats;
int    symbol_first_beat [0:MAX_SYMBOLS];
int    symbol_beat_count [0:MAX_SYMBOLS-1];
int    case_index_errors;
int    case_fit_zero;
int    random_seed;

// lines of a case file, -1 when it cannot be opened
function automatic int count_lines(input string path);
  int file;
  int lines;
  string line;
  file = $fopen(path, "r");
  if (file == 0)
    return -1;
  lines = 0;
  while ($fgets(line, file) > 0)
    lines++;
  $fclose(file);
  return lines;
endfunction

task automatic expect_lines(input string path, input int expected);
  int lines;
  lines = count_lines(path);
  if (lines != expected) begin
    fail($sformatf("%s has %0d lines, expected %0d", path, lines, expected));
    finish_run();
  end
endtask

`ifndef PGT_CASE_DIR
`define PGT_CASE_DIR "tests/cases/"
`endif

task automatic load_case(input string name);
  string folder;
  int symbol;
  folder = {`PGT_CASE_DIR, name, "/"};
  case_name = name;
  expect_lines({folder, "config.hex"}, 8);
  $readmemh({folder, "config.hex"}, config_words);
  case_symbols = config_words[0];
  case_period = config_words[1];
  case_config = config_words[2];
  case_pattern = config_words[3];
  case_beats = config_words[4];
  if (case_symbols < 1 || case_symbols > MAX_SYMBOLS || case_beats < 1 || case_beats > MAX_BEATS
      || config_words[5] != case_symbols * BEATS_PER_SYMBOL) begin
    fail($sformatf("case %s: config.hex is inconsistent", name));
    finish_run();
  end
  expect_lines({folder, "map.hex"}, 512);
  expect_lines({folder, "gains.hex"}, 4096);
  expect_lines({folder, "gains_final.hex"}, 4096);
  expect_lines({folder, "symbols.hex"}, case_symbols);
  expect_lines({folder, "beats.hex"}, case_beats);
  expect_lines({folder, "expect.hex"}, case_symbols * BEATS_PER_SYMBOL);
  $readmemh({folder, "map.hex"}, map_words);
  $readmemh({folder, "gains.hex"}, gain_words);
  $readmemh({folder, "gains_final.hex"}, final_gain_words);
  $readmemh({folder, "symbols.hex"}, symbol_words);
  $readmemh({folder, "beats.hex"}, beat_words);
  $readmemh({folder, "expect.hex"}, expect_words);

  // symbol boundaries from the sop flags, index errors and zero fits the case holds
  symbol = -1;
  case_index_errors = 0;
  for (int i = 0; i < case_beats; i++) begin
    if (beat_words[i][76]) begin
      symbol++;
      symbol_first_beat[symbol] = i;
    end
    if (symbol < 0) begin
      fail($sformatf("case %s: first beat has no sop", name));
      finish_run();
    end
    if (beat_words[i][75:64] != 12'((i - symbol_first_beat[symbol]) * 2))
      case_index_errors++;
  end
  if (symbol + 1 != case_symbols) begin
    fail($sformatf("case %s: %0d sop beats for %0d symbols", name, symbol + 1, case_symbols));
    finish_run();
  end
  symbol_first_beat[case_symbols] = case_beats;
  for (int s = 0; s < case_symbols; s++)
    symbol_beat_count[s] = symbol_first_beat[s + 1] - symbol_first_beat[s];
  for (int i = 0; i < case_symbols * BEATS_PER_SYMBOL; i++)
    if (expect_words[i][127:117] != 0 || expect_words[i][116] != (i % BEATS_PER_SYMBOL == 0)
        || expect_words[i][115:104] != 12'(2 * (i % BEATS_PER_SYMBOL))) begin
      fail($sformatf("case %s: expect.hex word %0d has a wrong sop or index", name, i));
      finish_run();
    end
  case_fit_zero = 0;
  for (int s = 0; s < case_symbols; s++)
    case_fit_zero += symbol_words[s][63];
  $display("case %s: %0d symbols, %0d input beats, period %0d, CONFIG 0x%08h, pattern %0d",
           name, case_symbols, case_beats, case_period, case_config, case_pattern);
endtask

function automatic logic [3:0] map_code(int bin);
  return map_words[bin / 8][(bin % 8) * 4 +: 4];
endfunction

// excluded and reserved codes are never read by the datapath
function automatic bit gain_used(int word);
  int lane;
  int j;
  logic [3:0] code;
  lane = word / 1024;
  j = word % 1024;
  code = map_code(4 * j + lane);
  return code != 4'd0 && code != 4'd13 && code != 4'd14;
endfunction

task automatic load_map();
  for (int w = 0; w < 512; w++)
    apb_write(MAP_ADDR + 16'(4 * w), map_words[w]);
endtask

task automatic load_gains(input bit every_word);
  for (int w = 0; w < 4096; w++)
    if (every_word || gain_used(w))
      apb_write(GAIN_ADDR + 16'(4 * w), gain_words[w]);
endtask

// every step-th word; words the case never loads are skipped unless all were loaded
task automatic check_gains(input int step, input bit every_word, input string what);
  logic [31:0] data;
  int wrong;
  wrong = 0;
  for (int w = 0; w < 4096; w += step) begin
    if (!every_word && !gain_used(w))
      continue;
    apb_read(GAIN_ADDR + 16'(4 * w), data);
    if (data !== final_gain_words[w]) begin
      wrong++;
      if (wrong <= 8)
        fail($sformatf("%s: gain lane %0d bin %0d reads 0x%08h, expected 0x%08h",
                       what, w / 1024, w % 1024, data, final_gain_words[w]));
    end
  end
  if (wrong > 8)
    fail($sformatf("%s: %0d gains wrong in all", what, wrong));
endtask

task automatic check_map(input string what);
  logic [31:0] data;
  for (int w = 0; w < 512; w++) begin
    apb_read(MAP_ADDR + 16'(4 * w), data);
    if (data !== map_words[w])
      fail($sformatf("%s: map word %0d reads 0x%08h, expected 0x%08h", what, w, data, map_words[w]));
  end
endtask

// FFT DRIVER
// Every action happens at the falling clk edge: a beat presented there with fft_ready high
// is taken at the next rising edge, which is stamped cycle + 1.
bit drive_on = 1'b0;
bit drive_done = 1'b1;
int drive_symbol;
int drive_end_symbol;
int drive_beat;
bit drive_in_symbol;
bit drive_pending;
int unsigned drive_next_start;
int drive_gap [0:MAX_SYMBOLS];     // cycles from a symbol's sop to the next sop
bit drive_bubbles = 1'b0;          // random valid gaps between beats
bit drive_manual = 1'b0;           // the run drives the FFT link itself
int drive_bad_index_beat = -1;     // beat sent with a wrong fft_index
int unsigned take_cycle [0:MAX_BEATS-1];
int unsigned sop_cycle [0:MAX_SYMBOLS-1];
int unsigned ready_edges = 0;      // rising clk edges with fft_ready high
int unsigned sop_ready_edges [0:MAX_SYMBOLS-1];  // ready_edges at the edge that took the sop

task automatic set_period(input int period);
  for (int s = 0; s <= MAX_SYMBOLS; s++)
    drive_gap[s] = period;
endtask

task automatic start_driver(input int first_symbol, input int end_symbol);
  drive_symbol = first_symbol;
  drive_end_symbol = end_symbol;
  drive_in_symbol = 1'b0;
  drive_pending = 1'b0;
  drive_next_start = 0;
  drive_done = 1'b0;
  drive_on = 1'b1;
endtask

task automatic stop_driver();
  drive_on = 1'b0;
  drive_done = 1'b1;
  drive_pending = 1'b0;
  fft_valid = 1'b0;
endtask

always @(negedge clk) begin : driver
  if (fft_ready === 1'b1)
    ready_edges++;
  if (drive_on) begin
    if (!drive_in_symbol && !drive_pending) begin
      if (drive_symbol >= drive_end_symbol) begin
        drive_on = 1'b0;
        drive_done = 1'b1;
      end else if (cycle + 1 >= drive_next_start) begin
        drive_in_symbol = 1'b1;
        drive_beat = symbol_first_beat[drive_symbol];
      end
    end
    if (drive_in_symbol && (drive_pending || !drive_bubbles || $urandom_range(7) != 0)) begin
      fft_valid = 1'b1;
      fft_sop = beat_words[drive_beat][76];
      fft_index = beat_words[drive_beat][75:64];
      fft_data = beat_words[drive_beat][63:0];
      if (drive_beat == drive_bad_index_beat)
        fft_index = fft_index ^ 12'h010;
      drive_pending = 1'b1;
      if (fft_ready === 1'b1) begin
        take_cycle[drive_beat] = cycle + 1;
        if (drive_beat == symbol_first_beat[drive_symbol]) begin
          sop_cycle[drive_symbol] = cycle + 1;
          sop_ready_edges[drive_symbol] = ready_edges;
          drive_next_start = cycle + 1 + drive_gap[drive_symbol];
        end
        drive_beat++;
        drive_pending = 1'b0;
        if (drive_beat == symbol_first_beat[drive_symbol + 1]) begin
          drive_in_symbol = 1'b0;
          drive_symbol++;
        end
      end
    end else begin
      fft_valid = 1'b0;
    end
  end else if (!drive_manual) begin
    fft_valid = 1'b0;
  end
end

task automatic wait_driver(input int timeout_cycles);
  int unsigned limit;
  limit = cycle + timeout_cycles;
  while (!drive_done && cycle < limit)
    @(negedge clk);
  if (!drive_done) begin
    fail($sformatf("FFT driver stuck at symbol %0d beat %0d (fft_ready %b)", drive_symbol,
                   drive_beat - symbol_first_beat[drive_symbol], fft_ready));
    stop_driver();
  end
endtask

// DEMAPPER MONITOR
localparam int READY_ALWAYS = 0;
localparam int READY_STALLS = 1;
localparam int READY_BY_RUN = 2;      // the run holds chosen beats (mer_ready)
localparam int READY_HELD = 3;        // low while dm_held is set

bit judging = 1'b0;                // outputs are judged from the second power-on reset on
bit monitor_on = 1'b0;
int ready_mode = READY_ALWAYS;
bit dm_held = 1'b0;
int monitor_next;                  // expected beat number in expect.hex
int monitor_end;
int beats_checked = 0;
int beat_mismatches = 0;
int unexpected_beats = 0;
bit held_valid = 1'b0;
logic [116:0] held_beat;
int stall_left = 0;
bit stall_low = 1'b0;
int unsigned dm_first_cycle [0:MAX_SYMBOLS-1];
int unsigned dm_last_cycle [0:MAX_SYMBOLS-1];
int unsigned dm_take_cycle [0:MAX_BEATS-1];
realtime dm_first_ns [0:MAX_SYMBOLS-1];  // edge that takes the symbol's first dm_ beat
realtime dm_last_ns [0:MAX_SYMBOLS-1];
event dm_symbol_start;
int dm_started_symbol;

task automatic expect_output(input int first_symbol, input int end_symbol);
  monitor_next = first_symbol * BEATS_PER_SYMBOL;
  monitor_end = end_symbol * BEATS_PER_SYMBOL;
  monitor_on = 1'b1;
endtask

// long stretches low and high, sometimes toggling every cycle
function automatic bit next_ready();
  if (ready_mode == READY_ALWAYS)
    return 1'b1;
  if (ready_mode == READY_BY_RUN)
    return mer_ready();
  if (ready_mode == READY_HELD)
    return !dm_held;
  if (stall_left == 0) begin
    stall_low = !stall_low;
    case ($urandom_range(5))
      0: stall_left = $urandom_range(12, 1);
      1, 2, 3: stall_left = stall_low ? $urandom_range(1200, 300) : $urandom_range(500, 100);
      default: stall_left = stall_low ? $urandom_range(120, 20) : $urandom_range(1000, 200);
    endcase
  end
  stall_left--;
  return !stall_low;
endfunction

function automatic string beat_fields(logic [116:0] beat);
  return $sformatf("sop %0b index %0d data %016h err %08h map %02h", beat[116], beat[115:104],
                   beat[103:40], beat[39:8], beat[7:0]);
endfunction

always @(negedge clk) begin : monitor
  logic [116:0] beat;
  logic [127:0] expected;
  int symbol;
  dm_ready = judging && next_ready();
  beat = {dm_sop, dm_index, dm_data, dm_err, dm_map};
  if (!judging || rst_n !== 1'b1) begin
    held_valid = 1'b0;
  end else if (dm_valid === 1'b1) begin
    if (held_valid && beat !== held_beat)
      fail($sformatf("dm_ beat changed while dm_ready was low: was %s, now %s", beat_fields(held_beat),
                     beat_fields(beat)));
    if (dm_ready) begin
      held_valid = 1'b0;
      if (!monitor_on || monitor_next >= monitor_end) begin
        unexpected_beats++;
        if (unexpected_beats <= 4)
          fail($sformatf("dm_ beat with none expected: %s", beat_fields(beat)));
      end else begin
        expected = expect_words[monitor_next];
        symbol = monitor_next / BEATS_PER_SYMBOL;
        if (monitor_next % BEATS_PER_SYMBOL == 0) begin
          dm_first_cycle[symbol] = cycle + 1;
          dm_first_ns[symbol] = $realtime + clk_period / 2.0;
          dm_started_symbol = symbol;
          -> dm_symbol_start;
        end
        dm_last_cycle[symbol] = cycle + 1;
        dm_last_ns[symbol] = $realtime + clk_period / 2.0;
        dm_take_cycle[monitor_next] = cycle + 1;
        beats_checked++;
        if (beat !== expected[116:0] || expected[127:117] != 0) begin
          beat_mismatches++;
          if (beat_mismatches <= 12)
            fail($sformatf("dm_ beat %0d (symbol %0d beat %0d):\n    got      %s\n    expected %s",
                           monitor_next, symbol, monitor_next % BEATS_PER_SYMBOL, beat_fields(beat),
                           beat_fields(expected[116:0])));
          else if (beat_mismatches == 13)
            fail("further dm_ mismatches are counted, not printed");
        end
        monitor_next++;
      end
    end else begin
      held_valid = 1'b1;
      held_beat = beat;
    end
  end else if (dm_valid !== 1'b0) begin
    fail("dm_valid unknown");
  end else if (held_valid) begin
    fail($sformatf("dm_valid fell before the beat was taken: %s", beat_fields(held_beat)));
    held_valid = 1'b0;
  end
end

// fft_ready and dm_valid stay low during a core reset
// Judged 1 ps after the edge, so that a fall of rst_n in the same time step has reached the flops
always @(negedge clk) begin : reset_watch
  #0.001;
  if (judging && rst_n === 1'b0) begin
    if (fft_ready !== 1'b0)
      fail("fft_ready is not 0 while rst_n is asserted");
    if (dm_valid !== 1'b0)
      fail("dm_valid is not 0 while rst_n is asserted");
  end
end

task automatic wait_output(input int timeout_cycles);
  int unsigned limit;
  limit = cycle + timeout_cycles;
  while (monitor_next < monitor_end && cycle < limit)
    @(negedge clk);
  if (monitor_next < monitor_end)
    fail($sformatf("output stopped at beat %0d of %0d (symbol %0d beat %0d)", monitor_next, monitor_end,
                   monitor_next / BEATS_PER_SYMBOL, monitor_next % BEATS_PER_SYMBOL));
endtask

// symbol rate checks: clear time and the fit-latency cap at the ports
localparam int LATENCY_IN = 1;     // FFT link to the lane input
localparam int FIT_CAP = 20;
localparam int LATENCY_OUT = 23;   // derotation start to the dm_ beat of an active lane bin 0
localparam int EXCLUDED_OUT = 4;   // derotation start to the dm_ beat of an excluded lane bin 0

// first beat of a symbol whose expected map field holds a code other than 0 and 13, or -1
function automatic int first_active_beat(input int symbol);
  logic [7:0] codes;
  for (int n = 0; n < BEATS_PER_SYMBOL; n++) begin
    codes = expect_words[symbol * BEATS_PER_SYMBOL + n][7:0];
    if ((codes[3:0] != 4'd0 && codes[3:0] != 4'd13) || (codes[7:4] != 4'd0 && codes[7:4] != 4'd13))
      return n;
  end
  return -1;
endfunction

// The excluded bins ahead of the first active one leave one beat a cycle, so the first dm_ beat
// says nothing about the fit. The cap is taken at the first beat with an active bin, whose lane
// bin j the walk reaches j cycles after derotation start.
task automatic check_symbol_timing(input int first_symbol, input int end_symbol, input bit print_figure);
  int unsigned clear_max;
  int unsigned clear;
  int pilot_beat;
  int active_beat;
  int lane_bin;
  int offset;
  int cap;
  int latency;
  int complete;
  clear_max = 0;
  complete = monitor_next / BEATS_PER_SYMBOL;
  if (complete < end_symbol) begin
    fail($sformatf("symbol timing: only %0d of %0d symbols left the block", complete, end_symbol));
    end_symbol = complete;
  end
  for (int s = first_symbol; s < end_symbol; s++) begin
    clear = dm_last_cycle[s] - dm_first_cycle[s];
    if (clear > clear_max)
      clear_max = clear;
    pilot_beat = symbol_words[s][58:48];
    if (pilot_beat == 11'h7FF)
      continue;
    active_beat = first_active_beat(s);
    if (active_beat < 0) begin
      fail($sformatf("symbol %0d has a pilot but no active bin in expect.hex", s));
      continue;
    end
    lane_bin = active_beat / 2;
    offset = lane_bin;
    if (active_beat - (LATENCY_OUT - EXCLUDED_OUT) > offset)
      offset = active_beat - (LATENCY_OUT - EXCLUDED_OUT);
    cap = LATENCY_IN + FIT_CAP + LATENCY_OUT + offset;
    latency = int'(dm_take_cycle[s * BEATS_PER_SYMBOL + active_beat])
              - int'(take_cycle[symbol_first_beat[s] + pilot_beat]);
    if (latency > cap)
      fail($sformatf("symbol %0d: dm_ beat %0d (first active, lane bin %0d) %0d cycles after the last pilot, cap %0d",
                     s, active_beat, lane_bin, latency, cap));
    $display("symbol %0d: last pilot to dm_ beat %0d (first active) %0d cycles, cap %0d, first to last dm_ beat %0d cycles",
             s, active_beat, latency, cap, clear);
  end
  if (print_figure)
    $display("FIGURE clear_cycles %0d", clear_max);
  if (clear_max > 2508)
    fail($sformatf("a symbol took %0d cycles from its first to its last dm_ beat, limit 2508", clear_max));
endtask

// LAST_RAMP of each symbol, read while its output streams
bit ramp_watch = 1'b0;

initial begin : ramp_reader
  forever begin
    int symbol;
    logic [31:0] ramp;
    @(dm_symbol_start);
    symbol = dm_started_symbol;
    if (ramp_watch) begin
      apb_read(LAST_RAMP_ADDR, ramp);
      if (ramp !== {symbol_words[symbol][31:16], symbol_words[symbol][47:32]})
        fail($sformatf("symbol %0d: LAST_RAMP 0x%08h, expected a 0x%04h b 0x%04h", symbol, ramp,
                       symbol_words[symbol][47:32], symbol_words[symbol][31:16]));
    end
  end
end

task automatic check_counters(input int symbols, input int fit_zero, input int index_errors);
  logic [31:0] ramp;
  int last;
  last = monitor_end / BEATS_PER_SYMBOL - 1;
  apb_expect(SYMBOLS_ADDR, symbols, 32'hFFFF_FFFF, "SYMBOLS");
  apb_expect(FIT_ZERO_ADDR, fit_zero, 32'hFFFF_FFFF, "FIT_ZERO");
  apb_expect(INDEX_ERRORS_ADDR, index_errors, 32'hFFFF_FFFF, "INDEX_ERRORS");
  apb_expect(LAST_RAMP_ADDR, {symbol_words[last][31:16], symbol_words[last][47:32]}, 32'hFFFF_FFFF,
             "LAST_RAMP after the last symbol");
endtask

`timescale 1ns/1ps

module pgt_lane_tb;

`ifndef LANE_MULTS
`define LANE_MULTS 6
`endif

  localparam int MULTS = `LANE_MULTS;
  localparam real CLK_PERIOD = 8.333;
  localparam int LANE = 1;
  localparam int BINS = 1024;
  localparam int EDGE_BINS = 37;          // excluded lane bins at each end of the band
  localparam int ACTIVE_BINS = BINS - 2 * EDGE_BINS;
  localparam int RAMP_DELAY = 2500;       // cycles from the sums to the ramp
  localparam int RAMP_TO_BIN = 3;         // lane input register, derotator load, first bin
  localparam int ITEM_LATENCY = 23;       // derotation start to the item of lane bin 0, rounded up
  localparam int RESET_CYCLES = 20;
  localparam int TIMEOUT_CYCLES = 20000;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int unsigned cycle = 0;     // rising clk edges so far

  initial
    forever #(CLK_PERIOD / 2.0) clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // LANE PORTS
  logic        lin_valid = 1'b0;
  wire         lin_ready;
  logic        lin_eos = 1'b0;
  logic [1:0]  lin_sym = 2'd0;
  logic [9:0]  lin_j = 10'd0;
  logic [31:0] lin_data = 32'd0;
  logic [3:0]  lin_code = 4'd0;
  logic        lin_last_pilot = 1'b0;
  wire         sum_valid;
  wire  [1:0]  sum_sym;
  wire  [23:0] sum_t0;
  wire  [23:0] sum_t1;
  logic        ramp_valid = 1'b0;
  logic [1:0]  ramp_sym = 2'd0;
  logic [15:0] ramp_a = 16'd0;
  logic [15:0] ramp_b = 16'd0;
  logic [3:0]  ramp_mu = 4'd4;
  logic        mapq_valid = 1'b0;
  wire         mapq_ready;
  logic [15:0] mapq_codes = 16'd0;
  wire         lout_valid;
  logic        lout_ready = 1'b1;
  wire  [31:0] lout_data;
  wire  [15:0] lout_err;
  wire  [3:0]  lout_code;
  logic        gacc_req = 1'b0;
  logic        gacc_write = 1'b0;
  logic [9:0]  gacc_addr = 10'd0;
  logic [31:0] gacc_wdata = 32'd0;
  wire         gacc_ack;
  wire  [31:0] gacc_rdata;
  logic        mbist_run = 1'b0;
  wire  [3:0]  mbist_done;
  wire  [3:0]  mbist_fail;
  wire         lane_busy;
  wire  [7:0]  scan_out;

  pgt_lane #(.MULTS(MULTS)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .test_se        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .lane_id        (2'(LANE)),
    .lin_valid      (lin_valid),
    .lin_ready      (lin_ready),
    .lin_eos        (lin_eos),
    .lin_sym        (lin_sym),
    .lin_j          (lin_j),
    .lin_data       (lin_data),
    .lin_code       (lin_code),
    .lin_last_pilot (lin_last_pilot),
    .sum_valid      (sum_valid),
    .sum_sym        (sum_sym),
    .sum_t0         (sum_t0),
    .sum_t1         (sum_t1),
    .ramp_valid     (ramp_valid),
    .ramp_sym       (ramp_sym),
    .ramp_a         (ramp_a),
    .ramp_b         (ramp_b),
    .ramp_mu        (ramp_mu),
    .mapq_valid     (mapq_valid),
    .mapq_ready     (mapq_ready),
    .mapq_codes     (mapq_codes),
    .lout_valid     (lout_valid),
    .lout_ready     (lout_ready),
    .lout_data      (lout_data),
    .lout_err       (lout_err),
    .lout_code      (lout_code),
    .gacc_req       (gacc_req),
    .gacc_write     (gacc_write),
    .gacc_addr      (gacc_addr),
    .gacc_wdata     (gacc_wdata),
    .gacc_ack       (gacc_ack),
    .gacc_rdata     (gacc_rdata),
    .mbist_run      (mbist_run),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .lane_busy      (lane_busy)
  );

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  // SYMBOL
  // The band leaves EDGE_BINS excluded lane bins at each end, and the data bins take every order.
  logic [3:0]  codes [0:BINS-1];
  logic [31:0] inputs [0:BINS-1];

  initial
    for (int j = 0; j < BINS; j++) begin
      codes[j] = (j < EDGE_BINS || j >= BINS - EDGE_BINS) ? 4'd0 : 4'(1 + (7 * j) % 12);
      inputs[j] = {16'(j * 37 - 9000), 16'(5000 - j * 23)};
    end

  // Every action happens at the falling clk edge. A transfer presented there with its ready high is
  // taken at the next rising edge, which is stamped cycle + 1.

  // MAP WORDS, symbol after symbol
  // Offered in every cycle, or with map_sparse after a random gap of 0 to 20 cycles, as the top's
  // map reader may fall behind. An offered word is held until taken.
  bit map_on = 1'b0;
  bit map_sparse = 1'b0;
  bit map_offered = 1'b0;
  int map_gap = 0;
  int map_taken = 0;

  always @(negedge clk) begin : map_driver
    if (!map_offered && map_gap > 0)
      map_gap--;
    else if (!map_offered)
      map_offered = map_on;
    mapq_valid = map_offered;
    for (int i = 0; i < 4; i++)
      mapq_codes[4 * i +: 4] = codes[4 * (map_taken % 256) + i];
    if (map_offered && mapq_ready === 1'b1) begin
      map_taken++;
      map_offered = 1'b0;
      map_gap = map_sparse ? $urandom_range(20) : 0;
    end
  end

  // INPUT MESSAGES, one every two cycles as the distributor sends them, then the end mark
  bit input_on = 1'b0;
  bit input_done = 1'b0;
  int input_next = 0;
  bit input_rest = 1'b0;
  int unsigned eos_cycle;

  always @(negedge clk) begin : input_driver
    if (input_on && !input_done && rst_n) begin
      while (input_next < BINS && codes[input_next] == 4'd0)
        input_next++;
      if (input_rest) begin
        lin_valid = 1'b0;
        input_rest = 1'b0;
      end else begin
        lin_valid = 1'b1;
        lin_sym = 2'd0;
        lin_eos = input_next >= BINS;
        lin_j = input_next >= BINS ? 10'd0 : 10'(input_next);
        lin_data = input_next >= BINS ? 32'd0 : inputs[input_next];
        lin_code = input_next >= BINS ? 4'd0 : codes[input_next];
        lin_last_pilot = 1'b0;
        if (lin_ready === 1'b1) begin
          if (lin_eos) begin
            eos_cycle = cycle + 1;
            input_done = 1'b1;
          end
          input_next++;
          input_rest = 1'b1;
        end
      end
    end else if (rst_n) begin
      lin_valid = 1'b0;
    end
  end

  // SUMS AND RAMP
  int sums = 0;
  int unsigned sum_cycle;
  int unsigned ramp_cycle = 0;

  always @(negedge clk) begin : sum_and_ramp
    ramp_valid = 1'b0;
    if (rst_n && sum_valid === 1'b1) begin
      sums++;
      sum_cycle = cycle + 1;
      if (sum_sym !== 2'd0 || sum_t0 !== 24'd0 || sum_t1 !== 24'd0)
        fail($sformatf("sums of a symbol without pilots: sym %0d T0 %0d T1 %0d", sum_sym, sum_t0, sum_t1));
    end
    if (sums == 1 && ramp_cycle == 0 && cycle + 1 == sum_cycle + RAMP_DELAY) begin
      ramp_valid = 1'b1;
      ramp_sym = 2'd0;
      ramp_a = 16'd0;
      ramp_b = 16'd0;
      ramp_mu = 4'd4;
      ramp_cycle = cycle + 1;
    end
  end

  // OUTPUT ITEMS
  int items = 0;
  int unsigned item_cycle [0:BINS-1];

  always @(negedge clk) begin : output_monitor
    if (rst_n && lout_valid === 1'b1 && lout_ready) begin
      if (items >= BINS) begin
        fail($sformatf("item %0d of a symbol of %0d bins", items, BINS));
      end else begin
        item_cycle[items] = cycle + 1;
        if (lout_code !== codes[items])
          fail($sformatf("item %0d has code %0d, expected %0d", items, lout_code, codes[items]));
        if (codes[items] == 4'd0 && (lout_data !== 32'd0 || lout_err !== 16'd0))
          fail($sformatf("excluded item %0d carries data 0x%08h error 0x%04h", items, lout_data, lout_err));
        if (codes[items] != 4'd0 && (^lout_data === 1'bx || ^lout_err === 1'bx))
          fail($sformatf("item %0d carries unknown bits: data %h error %h", items, lout_data, lout_err));
      end
      items++;
    end else if (rst_n && lout_valid !== 1'b0 && lout_valid !== 1'b1) begin
      fail("lout_valid unknown");
    end
  end

  // GAIN ACCESS, the level request held until the ack pulse
  task automatic gain_access(input bit write, input int j, input logic [31:0] wdata, output logic [31:0] rdata);
    int unsigned limit;
    @(negedge clk);
    gacc_req = 1'b1;
    gacc_write = write;
    gacc_addr = 10'(j);
    gacc_wdata = wdata;
    limit = cycle + 100;
    do
      @(negedge clk);
    while (gacc_ack !== 1'b1 && cycle < limit);
    if (gacc_ack !== 1'b1)
      fail($sformatf("no gacc_ack for lane bin %0d", j));
    rdata = gacc_rdata;
    gacc_req = 1'b0;
  endtask

  // QUIET LANE
  // With nothing offered but map words, the lane holds nothing and needs no clock.
  task automatic check_quiet(input int cycles, input string what);
    for (int k = 1; k <= cycles; k++) begin
      @(negedge clk);
      if (lane_busy !== 1'b0)
        fail($sformatf("lane_busy is %b in cycle %0d %s, with nothing offered", lane_busy, k, what));
    end
  endtask

  // ONE SYMBOL
  // codes and inputs as symbol 0, its sums, its ramp 2,500 cycles after them, and its items
  task automatic run_symbol(input string what);
    int unsigned limit;
    sums = 0;
    ramp_cycle = 0;
    items = 0;
    input_next = 0;
    input_rest = 1'b0;
    input_done = 1'b0;
    input_on = 1'b1;
    limit = cycle + TIMEOUT_CYCLES;
    while ((items < BINS || !input_done) && cycle < limit)
      @(negedge clk);
    repeat (20)
      @(negedge clk);
    input_on = 1'b0;
    if (!input_done)
      fail($sformatf("%s: input stopped at lane bin %0d", what, input_next));
    if (sums != 1)
      fail($sformatf("%s: %0d sums for one symbol", what, sums));
    if (items != BINS)
      fail($sformatf("%s: %0d items of %0d left the lane", what, items, BINS));
  endtask

  // RESET CHECK
  // Every input handshake stays refused and every output invalid while rst_n is asserted, with
  // each input offered.
  task automatic reset_in_traffic();
    string ports;
    @(negedge clk);
    rst_n = 1'b0;
    input_on = 1'b0;
    lin_valid = 1'b1;
    lin_eos = 1'b0;
    lin_sym = 2'd1;
    lin_j = 10'(EDGE_BINS);
    lin_code = codes[EDGE_BINS];
    gacc_req = 1'b1;
    gacc_write = 1'b0;
    gacc_addr = 10'(EDGE_BINS);
    #1.0;
    for (int k = 0; k < RESET_CYCLES; k++) begin
      ports = "";
      if (mapq_ready !== 1'b0)
        ports = {ports, $sformatf(" mapq_ready %b", mapq_ready)};
      if (lin_ready !== 1'b0)
        ports = {ports, $sformatf(" lin_ready %b", lin_ready)};
      if (lout_valid !== 1'b0)
        ports = {ports, $sformatf(" lout_valid %b", lout_valid)};
      if (sum_valid !== 1'b0)
        ports = {ports, $sformatf(" sum_valid %b", sum_valid)};
      if (gacc_ack !== 1'b0)
        ports = {ports, $sformatf(" gacc_ack %b", gacc_ack)};
      if (ports != "")
        fail($sformatf("cycle %0d of %0d with rst_n asserted:%s", k + 1, RESET_CYCLES, ports));
      @(negedge clk);
      #1.0;
    end
    lin_valid = 1'b0;
    gacc_req = 1'b0;
    rst_n = 1'b1;
  endtask

  // RUN
  initial begin : run
    logic [31:0] data;
    int first_active;
    int last_active;
    int gaps [1:4];
    int active_span;
    int span_bound;
    int ramp_to_last;
    int ramp_bound;

    $display("lane bench, MULTS %0d, lane %0d, %0d active and %0d excluded lane bins", MULTS, LANE, ACTIVE_BINS,
             BINS - ACTIVE_BINS);
    repeat (4)
      @(negedge clk);
    rst_n = 1'b1;
    map_on = 1'b1;
    check_quiet(10, "after the power-on reset");

    // unity gains, read back at both banks
    for (int j = EDGE_BINS; j < BINS - EDGE_BINS; j++)
      gain_access(1'b1, j, 32'h0000_2000, data);
    for (int j = EDGE_BINS; j < EDGE_BINS + 2; j++) begin
      gain_access(1'b0, j, 32'd0, data);
      if (data !== 32'h0000_2000)
        fail($sformatf("gain of lane bin %0d reads 0x%08h, expected 0x00002000", j, data));
    end

    // one symbol, map words in every cycle
    run_symbol("first symbol");

    // schedule
    if (errors == 0) begin
      if (eos_cycle >= ramp_cycle)
        fail($sformatf("the end mark was taken at cycle %0d, not before the ramp at %0d", eos_cycle, ramp_cycle));
      first_active = EDGE_BINS;
      last_active = BINS - EDGE_BINS - 1;
      gaps = '{0, 0, 0, 0};
      for (int j = first_active + 1; j <= last_active; j++)
        gaps[item_cycle[j] - item_cycle[j - 1] > 4 ? 4 : item_cycle[j] - item_cycle[j - 1]]++;
      active_span = item_cycle[last_active] - item_cycle[first_active];
      span_bound = (ACTIVE_BINS - 1) * 12 / MULTS + 2;
      ramp_to_last = item_cycle[BINS - 1] - ramp_cycle;
      ramp_bound = RAMP_TO_BIN + ITEM_LATENCY + (BINS - ACTIVE_BINS) + (ACTIVE_BINS * 12 + MULTS - 1) / MULTS;
      $display("ramp at cycle %0d, %0d cycles after the sums and %0d after the end mark; first item %0d cycles after the ramp",
               ramp_cycle, ramp_cycle - sum_cycle, ramp_cycle - eos_cycle, item_cycle[0] - ramp_cycle);
      $display("gaps between active items: %0d of 1 cycle, %0d of 2, %0d of 3, %0d of 4 or more", gaps[1], gaps[2],
               gaps[3], gaps[4]);
      $display("FIGURE cycles_per_bin %0.3f (%0d cycles over %0d active bins, bound %0d)",
               real'(active_span) / (ACTIVE_BINS - 1), active_span, ACTIVE_BINS - 1, span_bound);
      $display("FIGURE ramp_to_last_item %0d (bound %0d)", ramp_to_last, ramp_bound);
      if (active_span > span_bound)
        fail($sformatf("active items span %0d cycles (%0.3f a bin), bound %0d at 12 / %0d cycles a bin", active_span,
                       real'(active_span) / (ACTIVE_BINS - 1), span_bound, MULTS));
      if (ramp_to_last > ramp_bound)
        fail($sformatf("last item %0d cycles after the ramp, bound %0d", ramp_to_last, ramp_bound));
    end

    // rst_n after normal operation, map words still offered
    repeat (50)
      @(negedge clk);
    reset_in_traffic();
    map_taken = 0;
    check_quiet(10, "after rst_n");

    // the symbol again after the reset, map words at random gaps, so the walker's map queue
    // also takes a word in the cycle that it moves on from its only one
    map_sparse = 1'b1;
    run_symbol("symbol after rst_n, sparse map words");
    repeat (10)
      @(negedge clk);

    if (errors == 0) begin
      $display("LANE BENCH PASS (MULTS %0d)", MULTS);
    end else begin
      $display("LANE BENCH FAIL (MULTS %0d, %0d errors)", MULTS, errors);
      $error("lane bench failed");
    end
    $finish;
  end

  initial begin : watchdog
    #(3.0 * TIMEOUT_CYCLES * CLK_PERIOD);
    $display("LANE BENCH FAIL (MULTS %0d, watchdog after %0d cycles)", MULTS, cycle);
    $error("lane bench watchdog");
    $finish;
  end

endmodule

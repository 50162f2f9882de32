`timescale 1ns/1ps

module power_tb;

  // CLOCKS
  localparam real PCLK_PERIOD = 25.0;
  localparam real TCK_PERIOD = 50.0;
  localparam int  SYMBOL_PERIOD = 2508;

  real  clk_period = 8.333;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic trst_n = 1'b1;

  initial
    forever #(clk_period / 2.0) clk = ~clk;

  initial begin
    #3.1;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  initial begin
    #7.7;
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  int unsigned cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // DUT PORTS
  logic        fft_valid = 1'b0;
  logic        fft_sop = 1'b0;
  logic [11:0] fft_index = 12'd0;
  logic [63:0] fft_data = 64'd0;
  wire         fft_ready;

  wire         dm_valid;
  logic        dm_ready = 1'b0;
  wire         dm_sop;
  wire  [11:0] dm_index;
  wire  [63:0] dm_data;
  wire  [31:0] dm_err;
  wire  [7:0]  dm_map;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = 16'd0;
  logic [31:0] apb_pwdata = 32'd0;
  logic [3:0]  apb_pstrb = 4'd0;
  logic [2:0]  apb_pprot = 3'd0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  logic        tap_tdi = 1'b0;
  logic        tap_tms = 1'b1;
  wire         tap_tdo;

  logic        test_mode = 1'b0;
  logic        test_se = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  wire  [7:0]  scan_out;

  pgt_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .tck         (tck),
    .trst_n      (trst_n),
    .test_mode   (test_mode),
    .test_se     (test_se),
    .fft_valid   (fft_valid),
    .fft_ready   (fft_ready),
    .fft_sop     (fft_sop),
    .fft_index   (fft_index),
    .fft_data    (fft_data),
    .dm_valid    (dm_valid),
    .dm_ready    (dm_ready),
    .dm_sop      (dm_sop),
    .dm_index    (dm_index),
    .dm_data     (dm_data),
    .dm_err      (dm_err),
    .dm_map      (dm_map),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .tap_tdi     (tap_tdi),
    .tap_tms     (tap_tms),
    .tap_tdo     (tap_tdo),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // FAILURES
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0.3f us: %s", $realtime / 1000.0, message);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("POWER BENCH PASS");
    else
      $display("POWER BENCH FAIL (%0d errors)", errors);
    $finish;
    forever
      #1000;
  endtask

  `include "pgt_tb_apb.sv"
  `include "pgt_tb_stream.sv"

  // The stream's demapper pattern chosen by a run (the bench's RxMER runs) is never used here
  function automatic bit mer_ready();
    return 1'b1;
  endfunction

  // ROOT GATES
  // Rising edges of the five root gate outputs in the netlist, lanes 0 to 3 and the top
  wire [4:0] root_clock = {dut.\u_clock_ctrl.u_top_gate.u_cell .GCLK,
                           dut.\u_clock_ctrl.u_lane3_gate.u_cell .GCLK,
                           dut.\u_clock_ctrl.u_lane2_gate.u_cell .GCLK,
                           dut.\u_clock_ctrl.u_lane1_gate.u_cell .GCLK,
                           dut.\u_clock_ctrl.u_lane0_gate.u_cell .GCLK};
  int root_edges [0:4];
  bit counting = 1'b0;

  for (genvar g = 0; g < 5; g++) begin : edge_count
    always @(posedge root_clock[g])
      if (counting)
        root_edges[g]++;
  end

  // WATCHED GATES
  // With WATCHED_GATES defined, watched_gates.svh lists further clock gates of the netlist
  // (WATCHED_COUNT, watched_clock and watched_names). None of them may open in the idle window.
`ifdef WATCHED_GATES
  `include "watched_gates.svh"
  int watched_edges [0:`WATCHED_COUNT - 1];

  for (genvar g = 0; g < `WATCHED_COUNT; g++) begin : watched_edge_count
    always @(posedge watched_clock[g])
      if (counting)
        watched_edges[g]++;
  end
`endif

  // WINDOW
  // The activity of the design is written for exactly window_cycles clk cycles from the current
  // falling edge, and the run ends there: a $dumpoff would add a change to x on every signal.
  string vcd_file;
  int window_cycles;
  int beats_at_start;

  task automatic record_window(input string what);
    for (int g = 0; g < 5; g++)
      root_edges[g] = 0;
`ifdef WATCHED_GATES
    for (int g = 0; g < `WATCHED_COUNT; g++)
      watched_edges[g] = 0;
`endif
    beats_at_start = beats_checked;
    $display("window %s: %0d clk cycles from %0.3f us", what, window_cycles, $realtime / 1000.0);
    $dumpfile(vcd_file);
    $dumpvars(1, power_tb.dut);
    $dumpvars(1, power_tb.dut.u_lane0);
    $dumpvars(1, power_tb.dut.u_lane1);
    $dumpvars(1, power_tb.dut.u_lane2);
    $dumpvars(1, power_tb.dut.u_lane3);
    counting = 1'b1;
    repeat (window_cycles)
      @(negedge clk);
    counting = 1'b0;
    $dumpflush;
    $display("window end at %0.3f us, %0.3f ns long", $realtime / 1000.0, window_cycles * clk_period);
    $display("root gate edges in the window: lane0 %0d lane1 %0d lane2 %0d lane3 %0d top %0d",
             root_edges[0], root_edges[1], root_edges[2], root_edges[3], root_edges[4]);
`ifdef WATCHED_GATES
    for (int g = 0; g < `WATCHED_COUNT; g++)
      $display("watched gate edges in the window: %s %0d", watched_names[g], watched_edges[g]);
`endif
    $display("dm_ beats in the window: %0d, checked in the run: %0d, mismatches: %0d",
             beats_checked - beats_at_start, beats_checked, beat_mismatches);
  endtask

  // COMMON STEPS
  // The resets are pulsed twice, as in the top-level testbench, so that flops behind closed
  // clock gates see a reset edge.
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
    repeat (8)
      @(negedge pclk);
  endtask

  task automatic setup(input logic [31:0] config_value, input bit every_gain);
    logic [31:0] status;
    int          rxmer_select;
    apb_write(CONFIG_ADDR, config_value);
    load_map();
    load_gains(every_gain);
    // MER_CTRL of release 1.1, which the released top does not have
    if ($value$plusargs("rxmer_select=%d", rxmer_select))
      apb_write(16'h0020, rxmer_select);
    apb_write(STATUS_ADDR, 32'h0000_00F0);
    apb_write(CTRL_ADDR, CTRL_LOADED);
    apb_write(CTRL_ADDR, CTRL_LOADED | (case_pattern << 8) | CTRL_ENABLE);
    read_status(status);
    if (!status[ARMED])
      fail($sformatf("arming failed, STATUS 0x%03h", status));
  endtask

  // FULL LOAD
  // One symbol every 2,508 cycles. The window is one whole symbol period, from the first beat of
  // the third symbol, when the input, processing and output of neighbouring symbols overlap.
  task automatic run_workload();
    load_case("workload");
    setup(case_config, 1'b1);
    set_period(SYMBOL_PERIOD);
    expect_output(0, 4);
    start_driver(0, 4);
    while (!(drive_symbol == 2 && drive_beat > symbol_first_beat[2]))
      @(negedge clk);
    record_window("workload");
    if (beats_checked - beats_at_start < 2048)
      fail("fewer than 2,048 dm_ beats in a full-load window");
  endtask

  // IDLE
  // Two symbols, then no symbol: the datapath stays armed, the lanes drain, and APB is left idle
  // through the window. The lost-symbol limit is raised so that it does not disarm the block.
  task automatic run_idle();
    load_case("small");
    setup({16'hFFFF, case_config[15:0]}, 1'b0);
    set_period(SYMBOL_PERIOD);
    expect_output(0, 2);
    start_driver(0, 2);
    wait_driver(4 * SYMBOL_PERIOD);
    wait_output(20000);
    wait_status((1 << ARMED) | (1 << DRAINED), (1 << ARMED) | (1 << DRAINED), 40.0, "armed and drained");
    repeat (200)
      @(negedge clk);
    record_window("idle");
    if (root_edges[0] + root_edges[1] + root_edges[2] + root_edges[3] != 0)
      fail("a lane root gate opened in the idle window");
    if (beats_checked - beats_at_start != 0)
      fail("dm_ beats in the idle window");
`ifdef WATCHED_GATES
    for (int g = 0; g < `WATCHED_COUNT; g++)
      if (watched_edges[g] != 0)
        fail($sformatf("watched gate %s opened in the idle window", watched_names[g]));
`endif
  endtask

  // SHIFT
  // Test mode with the scan enable high and a new random byte on scan_in every clk cycle. The
  // chains are filled first, so that every scan flop holds random data in the window.
  task automatic run_shift();
    int fill_cycles;
    if (!$value$plusargs("fill_cycles=%d", fill_cycles))
      fill_cycles = 16000;
    test_mode = 1'b1;
    trst_n = 1'b0;
    repeat (4)
      @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4)
      @(negedge clk);
    test_se = 1'b1;
    fork
      forever begin
        @(negedge clk);
        scan_in = $urandom();
      end
    join_none
    repeat (fill_cycles)
      @(negedge clk);
    record_window("shift");
    for (int g = 0; g < 5; g++)
      if (root_edges[g] * 5 != window_cycles)
        fail($sformatf("root gate %0d gave %0d edges in %0d shift cycles", g, root_edges[g], window_cycles));
  endtask

  // RUN SELECTION
  string run_name;

  initial begin
    if (!$value$plusargs("run=%s", run_name))
      run_name = "workload";
    if (!$value$plusargs("vcd=%s", vcd_file))
      vcd_file = "power.vcd";
    if (!$value$plusargs("window_cycles=%d", window_cycles))
      window_cycles = SYMBOL_PERIOD;
    void'($urandom(7));
    $display("run %s, clk period %0.3f ns", run_name, clk_period);
    case (run_name)
      "workload": begin
        release_resets();
        run_workload();
      end
      "idle": begin
        release_resets();
        run_idle();
      end
      "shift": begin
        rst_n = 1'b0;
        presetn = 1'b0;
        run_shift();
      end
      default: fail($sformatf("unknown run %s", run_name));
    endcase
    finish_run();
  end

  initial begin : watchdog
    #(3_000_000.0);
    fail($sformatf("watchdog: run %s still going after 3 ms", run_name));
    finish_run();
  end

endmodule

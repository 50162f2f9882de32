`timescale 1ns/1ps

module pgt_tb;

  // CLOCKS AND RESETS
  localparam real PCLK_PERIOD = 25.0;
  localparam real TCK_PERIOD = 50.0;

  real  clk_period = 8.333;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic trst_n = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 8.333;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #3.1;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  initial begin
    #7.7;
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  int unsigned cycle = 0;  // clk rising edges so far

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

  // FAILURE COUNT
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.3f us: %s", $realtime / 1000.0, message);
    else if (errors == 41)
      $display("ERROR further errors are counted, not printed");
  endfunction

  `include "pgt_tb_apb.sv"
  `include "pgt_tb_tap.sv"
  `include "pgt_tb_stream.sv"
  `include "pgt_tb_runs.sv"
  `include "pgt_tb_rxmer.sv"
  `include "pgt_tb_mer_ready.sv"

  // RUN SELECTION
  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    random_seed = 1;
    void'($value$plusargs("seed=%d", random_seed));
    void'($urandom(random_seed));
    $display("run %s, clk period %0.3f ns, seed %0d", test_name, clk_period, random_seed);

    release_resets();
    case (test_name)
      "workload": run_workload();
      "drift":    run_drift();
      "stall":    run_stall();
      "edge":     run_edge();
      "idle":     run_idle();
      "apb":      run_apb();
      "resets":   run_resets();
      "tap":      run_tap();
      "gap":      run_gap();
      "modes":    run_modes();
      "fit":      run_fit();
      "rxmer":    run_rxmer();
      "mer_ready": run_mer_ready();
      "rxmer_mer_ready": begin
        run_rxmer();
        release_resets();
        run_mer_ready();
      end
      default:    fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

  initial begin : watchdog
    real watchdog_us;
    if (!$value$plusargs("watchdog_us=%f", watchdog_us))
      watchdog_us = 30000.0;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
    finish_run();
  end

  // A run ends at its first error, which keeps failing mutant runs well inside the check's time
  // limit under load. +max_errors=N lets it go on to N errors, and 0 to the end.
  initial begin : error_stop
    int max_errors;
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 1;
    if (max_errors > 0) begin
      wait (errors >= max_errors);
      finish_run();
    end
  end

  task automatic finish_run();
    $display("APB accesses: %0d", apb_accesses);
    if (apb_wait_min[0] <= apb_wait_max[0])
      $display("wait states of pclk registers: %0d to %0d", apb_wait_min[0], apb_wait_max[0]);
    if (apb_wait_min[1] <= apb_wait_max[1])
      $display("wait states of clk registers: %0d to %0d", apb_wait_min[1], apb_wait_max[1]);
    if (apb_wait_min[2] <= apb_wait_max[2])
      $display("wait states of memories: %0d to %0d", apb_wait_min[2], apb_wait_max[2]);
    $display("beats checked: %0d, mismatches: %0d", beats_checked, beat_mismatches);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
    forever
      #1000;
  endtask

endmodule

`timescale 1ns/1ps

module reset_x_tb;

  // PORTS
  reg         clk = 1'b0;
  reg         pclk = 1'b0;
  reg         tck = 1'b0;
  reg         rst_n = 1'b0;
  reg         presetn = 1'b0;
  reg         trst_n = 1'b0;
  reg         test_mode = 1'b0;
  reg         test_se = 1'b0;
  reg         fft_valid = 1'b0;
  reg         fft_sop = 1'b0;
  reg  [11:0] fft_index = 12'd0;
  reg  [63:0] fft_data = 64'd0;
  reg         dm_ready = 1'b1;
  reg         apb_psel = 1'b0;
  reg         apb_penable = 1'b0;
  reg         apb_pwrite = 1'b0;
  reg  [15:0] apb_paddr = 16'd0;
  reg  [31:0] apb_pwdata = 32'd0;
  reg  [3:0]  apb_pstrb = 4'hf;
  reg  [2:0]  apb_pprot = 3'd0;
  reg         tap_tdi = 1'b0;
  reg         tap_tms = 1'b1;
  reg  [7:0]  scan_in = 8'd0;

  wire        fft_ready;
  wire        dm_valid;
  wire        dm_sop;
  wire [11:0] dm_index;
  wire [63:0] dm_data;
  wire [31:0] dm_err;
  wire [7:0]  dm_map;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire        tap_tdo;
  wire [7:0]  scan_out;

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

  // CLOCKS
  // Unrelated phases, so that no two clocks share an edge
  initial begin
    #1.7;
    forever #4.1665 clk = ~clk;
  end

  initial begin
    #5.3;
    forever #12.5 pclk = ~pclk;
  end

  initial begin
    #9.1;
    forever #25.0 tck = ~tck;
  end

  // FAULT SELECTION
  // +x_input=NAME leaves that input unknown through reset and after it
  string x_input;
  bit    read_rxmer;

  initial begin
    $timeformat(-9, 3, " ns", 12);
    read_rxmer = $test$plusargs("rxmer");
    if (!$value$plusargs("x_input=%s", x_input))
      x_input = "";
    case (x_input)
      "": ;
      "fft_valid": fft_valid = 1'bx;
      "apb_psel": apb_psel = 1'bx;
      "tap_tms": tap_tms = 1'bx;
      default: begin
        $error("unknown +x_input=%s", x_input);
        $finish;
      end
    endcase
    if (x_input != "")
      $display("fault: %s left unknown", x_input);
  end

  // OUTPUT CHECKS
  // Sampled at every falling clk edge from the second rising tck edge on, while the resets are still
  // asserted. The resets are low from time 0 with no edge, so a flop takes its reset at the first edge
  // of its clock.
  integer samples = 0;
  integer unknown_samples = 0;
  integer valid_beats = 0;
  integer apb_answers = 0;
  reg     checking = 1'b0;
  reg [6:0] reported = 7'd0;

  task automatic expect_known(input integer index, input string name, input bit unknown, input string value);
    if (unknown) begin
      unknown_samples = unknown_samples + 1;
      if (!reported[index]) begin
        reported[index] = 1'b1;
        $display("%t  %s is unknown (%s)", $realtime, name, value);
      end
    end
  endtask

  initial begin
    repeat (2) @(posedge tck);
    checking = 1'b1;
  end

  always @(negedge clk) begin
    if (checking) begin
      samples = samples + 1;
      expect_known(0, "fft_ready", $isunknown(fft_ready), $sformatf("%b", fft_ready));
      expect_known(1, "dm_valid", $isunknown(dm_valid), $sformatf("%b", dm_valid));
      expect_known(2, "dm_sop", $isunknown(dm_sop), $sformatf("%b", dm_sop));
      expect_known(3, "apb_pready", $isunknown(apb_pready), $sformatf("%b", apb_pready));
      expect_known(4, "apb_pslverr", $isunknown(apb_pslverr), $sformatf("%b", apb_pslverr));
      expect_known(5, "tap_tdo", $isunknown(tap_tdo), $sformatf("%b", tap_tdo));
      expect_known(6, "scan_out", $isunknown(scan_out), $sformatf("%b", scan_out));

      if (dm_valid === 1'b1) begin
        valid_beats = valid_beats + 1;
        if ($isunknown({dm_index, dm_data, dm_err, dm_map})) begin
          unknown_samples = unknown_samples + 1;
          $display("%t  dm_ data unknown while dm_valid is 1", $realtime);
        end
      end

      if (rst_n === 1'b0 && (fft_ready !== 1'b0 || dm_valid !== 1'b0)) begin
        unknown_samples = unknown_samples + 1;
        $display("%t  fft_ready %b and dm_valid %b while rst_n is asserted", $realtime, fft_ready, dm_valid);
      end
    end
  end

  // APB MASTER
  // Drives on the falling pclk edge and takes the answer with pready
  reg [31:0] read_data;
  reg        read_error;

  task automatic apb_read(input [15:0] address);
    integer wait_cycles;
    @(negedge pclk);
    apb_psel = (x_input == "apb_psel") ? 1'bx : 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    wait_cycles = 0;
    while (apb_pready !== 1'b1 && wait_cycles < 40) begin
      @(negedge pclk);
      wait_cycles = wait_cycles + 1;
    end
    read_data = apb_prdata;
    read_error = apb_pslverr;
    if (apb_pready === 1'b1) begin
      apb_answers = apb_answers + 1;
      if ($isunknown({read_data, read_error})) begin
        unknown_samples = unknown_samples + 1;
        $display("%t  apb_prdata %h or apb_pslverr %b unknown with apb_pready", $realtime, read_data, read_error);
      end
    end else begin
      $display("%t  no apb_pready for address %h", $realtime, address);
    end
    @(negedge pclk);
    apb_psel = (x_input == "apb_psel") ? 1'bx : 1'b0;
    apb_penable = 1'b0;
  endtask

  // TAP MASTER
  // TMS and TDI change on the falling tck edge, TDO is taken at the rising edge
  reg [31:0] idcode;

  task automatic tap_step(input bit tms);
    @(negedge tck);
    if (x_input != "tap_tms")
      tap_tms = tms;
    @(posedge tck);
  endtask

  task automatic tap_read_idcode;
    integer i;
    tap_step(1'b0);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    for (i = 0; i < 32; i = i + 1) begin
      @(negedge tck);
      if (x_input != "tap_tms")
        tap_tms = (i == 31);
      @(posedge tck);
      idcode[i] = tap_tdo;
    end
    tap_step(1'b1);
    tap_step(1'b0);
  endtask

  // SEQUENCE
  integer failures = 0;

  initial begin
    #201.3 rst_n = 1'b1;
  end

  initial begin
    #213.9 presetn = 1'b1;
  end

  initial begin
    #226.4 trst_n = 1'b1;
  end

  initial begin
    #240;
    fork
      begin
        apb_read(16'h0000);
        if (read_data !== 32'h5047_5431) begin
          failures = failures + 1;
          $display("ID reads %h", read_data);
        end
        apb_read(16'h0004);
        if (read_data !== 32'h0100_2034) begin
          failures = failures + 1;
          $display("CONFIG reads %h", read_data);
        end
        apb_read(16'h000C);
        if (read_data[4] !== 1'b1 || read_data[3:2] !== 2'b00 || read_data[0] !== 1'b0) begin
          failures = failures + 1;
          $display("STATUS reads %h, not as after a core reset", read_data);
        end

        // RxMER registers of release 1.1: all clear after a core reset
        if (read_rxmer)
          for (int address = 16'h0020; address <= 16'h0028; address = address + 4) begin
            apb_read(address);
            if (read_data !== 32'd0 || read_error !== 1'b0) begin
              failures = failures + 1;
              $display("register %h reads %h with pslverr %b, not 0 after a core reset", address[15:0], read_data,
                       read_error);
            end
          end
      end
      begin
        tap_read_idcode;
        if (idcode !== 32'h1504_7001) begin
          failures = failures + 1;
          $display("IDCODE shifts out as %h", idcode);
        end
      end
      begin
        repeat (40) @(negedge clk);
        fft_valid = (x_input == "fft_valid") ? 1'bx : 1'b1;
        fft_sop = 1'b1;
        repeat (4) @(negedge clk);
        fft_valid = (x_input == "fft_valid") ? 1'bx : 1'b0;
        fft_sop = 1'b0;
      end
    join
    repeat (300) @(negedge clk);

    $display("checked %0d clk samples, %0d APB answers, %0d dm_ beats", samples, apb_answers, valid_beats);
    if (unknown_samples != 0 || failures != 0 || apb_answers != (read_rxmer ? 6 : 3)) begin
      $display("RESET X FAIL: %0d unknown samples, %0d wrong values", unknown_samples, failures);
      $error("reset check failed");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule

// TAP MASTER
localparam logic [3:0] IR_EXTEST = 4'b0000;
localparam logic [3:0] IR_IDCODE = 4'b0001;
localparam logic [3:0] IR_SAMPLE = 4'b0010;
localparam logic [3:0] IR_MBIST_RUN = 4'b1000;
localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
localparam logic [3:0] IR_BYPASS = 4'b1111;

localparam logic [31:0] IDCODE_VALUE = 32'h1504_7001;
localparam logic [16:0] ALL_SRAMS = 17'h1FFFF;

bit tap_at_reset = 1'b1;          // in Test-Logic-Reset

always @(negedge trst_n)
  tap_at_reset = 1'b1;

// TMS and TDI change on the falling tck edge; TDO is sampled 1 ns before the rising edge
task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
  @(negedge tck);
  tap_tms = tms;
  tap_tdi = tdi;
  if (!tms)
    tap_at_reset = 1'b0;
  #(TCK_PERIOD / 2.0 - 1.0);
  tdo = tap_tdo;
endtask

task automatic tap_idle(input int count);
  bit tdo;
  repeat (count)
    tap_step(1'b0, 1'b0, tdo);
endtask

// five TMS ones, then Run-Test/Idle
task automatic tap_reset_by_tms();
  bit tdo;
  repeat (5)
    tap_step(1'b1, 1'b0, tdo);
  tap_step(1'b0, 1'b0, tdo);
endtask

// One process shifts, from Run-Test/Idle back to Run-Test/Idle; bit 0 goes first.
bit          tap_request = 1'b0;
bit          tap_answered = 1'b0;
bit          tap_request_instruction;
int          tap_request_length;
logic [63:0] tap_request_data;
logic [63:0] tap_answer_data;
event        tap_shift_end;       // 1 ns before the tck edge into Exit1, a period before the one into Update

initial begin : tap_master
  forever begin
    bit tdo;
    wait (tap_request);
    tap_answer_data = 64'd0;
    if (tap_at_reset)
      tap_step(1'b0, 1'b0, tdo);        // Run-Test/Idle
    tap_step(1'b1, 1'b0, tdo);          // Select-DR-Scan
    if (tap_request_instruction)
      tap_step(1'b1, 1'b0, tdo);        // Select-IR-Scan
    tap_step(1'b0, 1'b0, tdo);          // Capture
    tap_step(1'b0, 1'b0, tdo);          // Shift
    for (int i = 0; i < tap_request_length; i++) begin
      tap_step(i == tap_request_length - 1, tap_request_data[i], tdo);
      tap_answer_data[i] = tdo;
    end
    -> tap_shift_end;
    tap_step(1'b1, 1'b0, tdo);          // Update
    tap_step(1'b0, 1'b0, tdo);          // Run-Test/Idle
    tap_answered = 1'b1;
    wait (!tap_request);
    tap_answered = 1'b0;
  end
end

task automatic tap_shift(input bit instruction, input int length, input logic [63:0] data_in,
                         output logic [63:0] data_out);
  tap_request_instruction = instruction;
  tap_request_length = length;
  tap_request_data = data_in;
  tap_request = 1'b1;
  wait (tap_answered);
  data_out = tap_answer_data;
  tap_request = 1'b0;
  wait (!tap_answered);
endtask

task automatic tap_instruction(input logic [3:0] instruction, output logic [3:0] captured);
  logic [63:0] data_out;
  tap_shift(1'b1, 4, {60'd0, instruction}, data_out);
  captured = data_out[3:0];
endtask

task automatic tap_load(input logic [3:0] instruction);
  logic [3:0] captured;
  tap_instruction(instruction, captured);
  if (captured !== 4'b0001)
    fail($sformatf("IR capture 0b%04b, expected 0b0001", captured));
endtask

task automatic tap_data(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
  tap_shift(1'b0, length, data_in, data_out);
endtask

task automatic tap_read_idcode(input string what);
  logic [63:0] data_out;
  tap_data(32, 64'd0, data_out);
  if (data_out[31:0] !== IDCODE_VALUE)
    fail($sformatf("%s: IDCODE 0x%08h, expected 0x%08h", what, data_out[31:0], IDCODE_VALUE));
endtask

// a data register that behaves as BYPASS: one stage, captures 0
task automatic tap_expect_bypass(input logic [3:0] instruction);
  logic [63:0] pattern;
  logic [63:0] data_out;
  pattern = 64'h0000_0000_B5C3_9E2D;
  tap_load(instruction);
  tap_data(33, pattern, data_out);
  if (data_out[0] !== 1'b0 || data_out[32:1] !== pattern[31:0])
    fail($sformatf("IR 0b%04b: data register is not a bypass stage (out 0x%09h for in 0x%08h)",
                   instruction, data_out[32:0], pattern[31:0]));
endtask

task automatic mbist_status(output logic [35:0] status);
  logic [63:0] data_out;
  tap_load(IR_MBIST_STATUS);
  tap_data(36, 64'd0, data_out);
  status = data_out[35:0];
endtask

task automatic mbist_start();
  logic [63:0] data_out;
  tap_load(IR_MBIST_RUN);
  tap_data(1, 64'd1, data_out);
endtask

// polls MBIST_STATUS until busy falls
task automatic mbist_wait(input real timeout_us, output logic [35:0] status);
  realtime limit;
  limit = $realtime + timeout_us * 1000.0;
  tap_load(IR_MBIST_STATUS);
  forever begin
    logic [63:0] data_out;
    tap_data(36, 64'd0, data_out);
    status = data_out[35:0];
    if (!status[34])
      break;
    if ($realtime > limit) begin
      fail($sformatf("MBIST still busy after %0.0f us (status 0x%09h)", timeout_us, status));
      break;
    end
    tap_idle(20);
  end
endtask

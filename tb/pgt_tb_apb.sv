// APB MASTER
localparam logic [15:0] ID_ADDR = 16'h0000;
localparam logic [15:0] CONFIG_ADDR = 16'h0004;
localparam logic [15:0] CTRL_ADDR = 16'h0008;
localparam logic [15:0] STATUS_ADDR = 16'h000C;
localparam logic [15:0] FIT_ZERO_ADDR = 16'h0010;
localparam logic [15:0] SYMBOLS_ADDR = 16'h0014;
localparam logic [15:0] LAST_RAMP_ADDR = 16'h0018;
localparam logic [15:0] INDEX_ERRORS_ADDR = 16'h001C;
localparam logic [15:0] MER_CTRL_ADDR = 16'h0020;
localparam logic [15:0] MER_SUM_ADDR = 16'h0024;
localparam logic [15:0] MER_BINS_ADDR = 16'h0028;
localparam logic [15:0] MAP_ADDR = 16'h1000;
localparam logic [15:0] GAIN_ADDR = 16'h4000;

localparam logic [31:0] ID_VALUE = 32'h5047_5431;
localparam logic [31:0] CONFIG_RESET = 32'h0100_2034;

localparam int ARMED = 0;
localparam int DRAINED = 1;
localparam int MAP_LOADED = 2;
localparam int GAINS_LOADED = 3;
localparam int CORE_RESET = 4;
localparam int GAP_LOST = 5;
localparam int ARM_REFUSED = 6;
localparam int ACCESS_REFUSED = 7;
localparam int MBIST_BUSY = 8;

localparam logic [31:0] CTRL_ENABLE = 32'h0000_0001;
localparam logic [31:0] CTRL_LOADED = 32'h0003_0000;

localparam int APB_WAIT_LIMIT = 40;

bit apb_busy = 1'b0;               // one access at a time across processes
bit apb_check_latency = 1'b1;      // wait-state ranges of the register table
int apb_accesses = 0;
int apb_wait_min [0:2] = '{99, 99, 99};
int apb_wait_max [0:2] = '{0, 0, 0};

// 0 pclk register, 1 clk register, 2 SRAM, 3 not listed
function automatic int address_kind(logic [15:0] address);
  if (address == ID_ADDR || address == CONFIG_ADDR)
    return 0;
  if (address >= CTRL_ADDR && address <= MER_BINS_ADDR && address[1:0] == 2'b00)
    return 1;
  if (address >= 16'h1000 && address <= 16'h17FC && address[1:0] == 2'b00)
    return 2;
  if (address >= 16'h4000 && address <= 16'h7FFC && address[1:0] == 2'b00)
    return 2;
  return 3;
endfunction

// One process owns the bus, so that its code exists once. Like a real master it drives 2 ns after
// the rising pclk edge and samples 1 ns before the next one; presetn low cuts the access (aborted).
// In capture mode the pclk flops run on clk, and so does the master (apb_on_clk).
bit          apb_request = 1'b0;
bit          apb_answered = 1'b0;
bit          apb_request_write;
logic [15:0] apb_request_address;
logic [31:0] apb_request_data;
logic [3:0]  apb_request_strobes;
logic [31:0] apb_answer_data;
bit          apb_answer_error;
bit          apb_answer_aborted;
int          apb_answer_waits;
bit          apb_on_clk = 1'b0;
realtime     apb_end_time = -1.0;      // when the last access left the bus

task automatic apb_edge();
  if (apb_on_clk)
    @(posedge clk);
  else
    @(posedge pclk);
  #2.0;
endtask

initial begin : apb_master
  forever begin
    wait (apb_request);
    apb_answer_aborted = 1'b0;
    apb_answer_waits = 0;

    // back to back when the request follows the end of the last access at once
    if ($realtime != apb_end_time)
      apb_edge();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = apb_request_write;
    apb_paddr = apb_request_address;
    apb_pwdata = apb_request_write ? apb_request_data : 32'hDEAD_BEEF;
    apb_pstrb = apb_request_write ? apb_request_strobes : 4'd0;
    apb_pprot = 3'b010;

    apb_edge();
    apb_penable = 1'b1;
    forever begin
      #((apb_on_clk ? clk_period : PCLK_PERIOD) - 3.0);
      if (!presetn) begin
        apb_answer_aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1)
        break;
      apb_answer_waits++;
      if (apb_answer_waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB %s 0x%04h: no pready after %0d cycles", apb_request_write ? "write" : "read",
                       apb_request_address, apb_answer_waits));
        apb_answer_aborted = 1'b1;
        break;
      end
      apb_edge();
    end
    apb_answer_data = apb_prdata;
    apb_answer_error = apb_pslverr;

    apb_edge();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_accesses++;
    check_apb_answer();
    apb_end_time = $realtime;
    apb_answered = 1'b1;
    wait (!apb_request);
    apb_answered = 1'b0;
  end
end

function automatic void check_apb_answer();
  if (apb_answer_aborted)
    return;
  if (apb_answer_error === 1'bx || (!apb_request_write && ^apb_answer_data === 1'bx))
    fail($sformatf("APB %s 0x%04h: unknown prdata or pslverr", apb_request_write ? "write" : "read",
                   apb_request_address));
  if (!apb_answer_error && !apb_on_clk && address_kind(apb_request_address) < 3) begin
    if (apb_answer_waits < apb_wait_min[address_kind(apb_request_address)])
      apb_wait_min[address_kind(apb_request_address)] = apb_answer_waits;
    if (apb_answer_waits > apb_wait_max[address_kind(apb_request_address)])
      apb_wait_max[address_kind(apb_request_address)] = apb_answer_waits;
  end
  if (!apb_answer_error && apb_check_latency) begin
    case (address_kind(apb_request_address))
      0: if (apb_answer_waits != 0)
           fail($sformatf("APB 0x%04h (pclk register): %0d wait states, expected none", apb_request_address,
                          apb_answer_waits));
      1: if (apb_answer_waits < 4 || apb_answer_waits > 8)
           fail($sformatf("APB 0x%04h (clk register): %0d wait states, expected 4 to 8", apb_request_address,
                          apb_answer_waits));
      2: if (apb_answer_waits < 5 || apb_answer_waits > 10)
           fail($sformatf("APB 0x%04h (SRAM): %0d wait states, expected 5 to 10", apb_request_address,
                          apb_answer_waits));
      default: ;
    endcase
  end
endfunction

task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            input logic [3:0] strobes, output logic [31:0] rdata, output bit error,
                            output int waits, output bit aborted);
  while (apb_busy)
    @(negedge pclk);
  apb_busy = 1'b1;
  apb_request_write = write;
  apb_request_address = address;
  apb_request_data = wdata;
  apb_request_strobes = strobes;
  apb_request = 1'b1;
  wait (apb_answered);
  rdata = apb_answer_data;
  error = apb_answer_error;
  waits = apb_answer_waits;
  aborted = apb_answer_aborted;
  apb_request = 1'b0;
  wait (!apb_answered);
  apb_busy = 1'b0;
endtask

task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
  logic [31:0] rdata;
  bit error;
  bit aborted;
  int waits;
  apb_transfer(1'b1, address, data, 4'hF, rdata, error, waits, aborted);
  if (aborted || error)
    fail($sformatf("APB write 0x%04h = 0x%08h: pslverr %0b aborted %0b", address, data, error, aborted));
endtask

task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
  bit error;
  bit aborted;
  int waits;
  apb_transfer(1'b0, address, 32'd0, 4'h0, data, error, waits, aborted);
  if (aborted || error)
    fail($sformatf("APB read 0x%04h: pslverr %0b aborted %0b", address, error, aborted));
endtask

task automatic apb_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                          input string what);
  logic [31:0] data;
  apb_read(address, data);
  if ((data & mask) !== (expected & mask))
    fail($sformatf("%s (0x%04h): read 0x%08h, expected 0x%08h under mask 0x%08h",
                   what, address, data, expected, mask));
endtask

// access that must end with pslverr
task automatic apb_expect_error(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                                input logic [3:0] strobes, input string what, output logic [31:0] rdata,
                                output int waits);
  bit error;
  bit aborted;
  apb_transfer(write, address, wdata, strobes, rdata, error, waits, aborted);
  if (aborted || !error)
    fail($sformatf("%s: %s 0x%04h ended without pslverr", what, write ? "write" : "read", address));
endtask

task automatic read_status(output logic [31:0] status);
  apb_read(STATUS_ADDR, status);
endtask

task automatic expect_status_bit(input int position, input bit value, input string what);
  logic [31:0] status;
  read_status(status);
  if (status[position] !== value)
    fail($sformatf("%s: STATUS 0x%03h, bit %0d is %0b, expected %0b", what, status, position,
                   status[position], value));
endtask

// polls STATUS until (status & mask) == value
task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input real timeout_us,
                           input string what);
  logic [31:0] status;
  realtime limit;
  limit = $realtime + timeout_us * 1000.0;
  forever begin
    read_status(status);
    if ((status & mask) == value)
      break;
    if ($realtime > limit) begin
      fail($sformatf("%s: STATUS 0x%03h after %0.1f us, wanted 0x%03h under mask 0x%03h",
                     what, status, timeout_us, value, mask));
      break;
    end
    repeat (8) @(negedge pclk);
  end
endtask

task automatic clear_status();
  apb_write(STATUS_ADDR, 32'h0000_00F0);
endtask

// arming with the loaded bits declared; checks that it was accepted
int unsigned arm_cycle;            // clk cycle before the arming write starts

task automatic arm(input int pattern);
  logic [31:0] status;
  logic [31:0] ctrl;
  apb_write(CTRL_ADDR, CTRL_LOADED);
  arm_cycle = cycle;
  apb_write(CTRL_ADDR, CTRL_LOADED | (pattern << 8) | CTRL_ENABLE);
  read_status(status);
  if (status[ARM_REFUSED])
    fail($sformatf("arming refused, STATUS 0x%03h", status));
  apb_read(CTRL_ADDR, ctrl);
  if (!ctrl[0])
    fail($sformatf("CTRL.enable reads 0 after arming (CTRL 0x%08h)", ctrl));
endtask

// a refused arming sets arm_refused and leaves enable at 0
task automatic expect_arm_refused(input string what);
  logic [31:0] status;
  logic [31:0] ctrl;
  apb_write(STATUS_ADDR, 32'h0000_0040);
  apb_write(CTRL_ADDR, CTRL_ENABLE);
  read_status(status);
  if (!status[ARM_REFUSED])
    fail($sformatf("%s: arming accepted, STATUS 0x%03h", what, status));
  if (status[ARMED])
    fail($sformatf("%s: STATUS.armed set after a refused arming", what));
  apb_read(CTRL_ADDR, ctrl);
  if (ctrl[0])
    fail($sformatf("%s: CTRL.enable reads 1 after a refused arming", what));
  apb_write(STATUS_ADDR, 32'h0000_0040);
endtask

task automatic disarm_and_drain(input real timeout_us, output bit drained);
  int errors_before;
  errors_before = errors;
  apb_write(CTRL_ADDR, 32'd0);
  wait_status((1 << ARMED) | (1 << DRAINED), (1 << DRAINED), timeout_us, "disarm and drain");
  drained = errors == errors_before;
endtask

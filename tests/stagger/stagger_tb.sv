`timescale 1ns/1ps

module stagger_tb;

  localparam real PERIOD = 8.333;
  localparam integer GUARD = 5;
  localparam integer SYNC_EDGES = 2;   // from the edge that takes test_se to the earliest that registers it

  // DESIGN
  reg        clk = 1'b0;
  reg        rst_n = 1'b0;
  reg        test_mode = 1'b1;
  reg        test_se = 1'b0;
  reg  [3:0] lane_wake = 4'd0;
  reg  [3:0] lane_busy = 4'd0;
  reg  [3:0] gain_access = 4'd0;
  reg        mbist_run = 1'b0;

  wire       scan_enable;
  wire       top_clk;
  wire [3:0] lane_clk;
  wire [3:0] lane_clock_on;

  pgt_clock_ctrl dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .test_se       (test_se),
    .lane_wake     (lane_wake),
    .lane_busy     (lane_busy),
    .gain_access   (gain_access),
    .mbist_run     (mbist_run),
    .scan_enable   (scan_enable),
    .top_clk       (top_clk),
    .lane_clk      (lane_clk),
    .lane_clock_on (lane_clock_on)
  );

  initial begin
    #3.1;
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  // GROUPS
  // Index g is lane g for 0 to 3 and the top for 4, as in the gate enables
  wire [4:0] group_clk = {top_clk, lane_clk};
  wire [4:0] group_gate = {dut.u_top_gate.enable, dut.u_lane3_gate.enable, dut.u_lane2_gate.enable,
                           dut.u_lane1_gate.enable, dut.u_lane0_gate.enable};
  wire [4:0] group_test_enable = {dut.u_top_gate.u_cell.SCE, dut.u_lane3_gate.u_cell.SCE,
                                  dut.u_lane2_gate.u_cell.SCE, dut.u_lane1_gate.u_cell.SCE,
                                  dut.u_lane0_gate.u_cell.SCE};

  function automatic string group_name(input integer g);
    group_name = (g == 4) ? "top" : $sformatf("lane%0d", g);
  endfunction

  // shift order lane3, lane2, lane1, lane0, top
  function automatic integer slot_group(input integer slot);
    slot_group = (slot == 4) ? 4 : 3 - slot;
  endfunction

  // FAILURE LOG
  integer failures = 0;

  task automatic fail(input string message);
    failures = failures + 1;
    if (failures <= 20)
      $display("%t  %s", $realtime, message);
  endtask

  // GATED EDGES
  // Every gated rising edge is noted with its time and matched to the clk edge after the clk edge has settled
  realtime clk_rise_time = 0.0;
  reg [4:0] rose = 5'd0;
  realtime  rose_time [0:4];
  integer   clk_edges = 0;

  always @(posedge clk) begin
    clk_rise_time = $realtime;
    clk_edges = clk_edges + 1;
  end

  genvar g;
  generate
    for (g = 0; g < 5; g = g + 1) begin : edge_note
      always @(posedge group_clk[g]) begin
        if (rose[g])
          fail($sformatf("%s has two rising edges in one clk cycle", group_name(g)));
        rose[g] = 1'b1;
        rose_time[g] = $realtime;
      end
    end
  endgenerate

  // SCAN ENABLE CHANGES
  // The register may change only at a clk edge, and from that edge on every root gate must be closed
  reg se_before_edge = 1'b0;

  always @(negedge clk) se_before_edge = scan_enable;

  always @(scan_enable) begin
    if (rst_n === 1'b1 && (clk !== 1'b1 || $realtime != clk_rise_time))
      fail($sformatf("scan enable changed to %b away from a clk rising edge", scan_enable));
  end

  // LATENCY
  // The tester changes test_se between clk edges, so the next edge takes it into the synchronizer
  integer taken_edge = 0;
  integer last_top_shift = 0;

  always @(test_se) taken_edge = clk_edges + 1;

  task automatic check_latency(input reg value);
    integer edges;
    edges = clk_edges - taken_edge;
    if (value && edges != SYNC_EDGES)
      fail($sformatf("scan enable rose %0d clk edges after the edge that took test_se, %0d expected", edges,
                     SYNC_EDGES));
    if (!value && (edges < SYNC_EDGES || last_top_shift >= taken_edge + SYNC_EDGES))
      fail($sformatf("scan enable fell %0d clk edges after the edge that took test_se, not at the first top edge %0d or more after it",
                     edges, SYNC_EDGES));
  endtask

  // EDGE CHECKS
  integer guard_left = 0;
  integer phase = 0;            // counter slot of the next edge, 0 for lane3 after a guard
  integer shift_count [0:4];
  integer shift_edges = 0;
  integer capture_edges = 0;
  integer guards = 0;
  integer rounds = 0;
  integer shift_phases = 0;
  integer whole_phases = 0;
  reg     checking = 1'b0;
  reg     in_shift = 1'b0;

  task automatic close_shift_phase;
    integer i;
    reg equal;
    equal = 1'b1;
    for (i = 0; i < 5; i = i + 1)
      if (shift_count[i] != shift_count[4])
        equal = 1'b0;
    shift_phases = shift_phases + 1;
    if (equal && phase == 0) begin
      whole_phases = whole_phases + 1;
      rounds = rounds + shift_count[4];
    end else begin
      fail($sformatf("shift rounds not whole: lane3 %0d, lane2 %0d, lane1 %0d, lane0 %0d, top %0d shift edges",
                     shift_count[3], shift_count[2], shift_count[1], shift_count[0], shift_count[4]));
    end
    for (i = 0; i < 5; i = i + 1)
      shift_count[i] = 0;
    in_shift = 1'b0;
  endtask

  task automatic check_edge;
    integer i;
    reg [4:0] pulses;
    reg       se_after;

    pulses = rose;
    rose = 5'd0;
    for (i = 0; i < 5; i = i + 1)
      if (pulses[i] && rose_time[i] != clk_rise_time)
        fail($sformatf("%s rose away from a clk edge", group_name(i)));

    if (group_test_enable !== 5'd0)
      fail($sformatf("root gate test enables %b, not tied low", group_test_enable));

    if (guard_left > 0) begin
      // guard after a change of the scan enable
      guard_left = guard_left - 1;
      if (pulses != 5'd0)
        fail($sformatf("gated edges %b inside the scan enable guard", pulses));
    end else if (se_before_edge) begin
      // shift
      shift_edges = shift_edges + 1;
      in_shift = 1'b1;
      if (pulses != (5'd1 << slot_group(phase)))
        fail($sformatf("shift edge pulses %b, slot of %s expected", pulses, group_name(slot_group(phase))));
      for (i = 0; i < 5; i = i + 1)
        if (pulses[i])
          shift_count[i] = shift_count[i] + 1;
      phase = (phase + 1) % 5;
    end else begin
      // capture
      capture_edges = capture_edges + 1;
      if (pulses != 5'b11111)
        fail($sformatf("capture edge pulses %b, all five expected", pulses));
      phase = (phase + 1) % 5;
    end

    se_after = scan_enable;
    if (se_after !== se_before_edge) begin
      check_latency(se_after);
      guards = guards + 1;
      if (in_shift)
        close_shift_phase;
      if (group_gate !== 5'd0)
        fail($sformatf("scan enable changed to %b with gate enables %b open", se_after, group_gate));
      guard_left = GUARD;
      phase = 0;
    end
    if (se_before_edge && pulses[4])
      last_top_shift = clk_edges;
  endtask

  always @(posedge clk) begin
    #(PERIOD / 4.0);
    if (checking)
      check_edge;
    else
      rose = 5'd0;
  end

  // TESTER
  // test_se changes at the falling clk edge before the edge of the wanted counter slot, as a tester
  // places it from its own earlier edges
  reg [4:0] rise_slots = 5'd0;
  reg [4:0] fall_slots = 5'd0;
  integer   rise_slot;
  integer   fall_slot;

  task automatic settle;
    @(negedge clk);
    while (scan_enable !== test_se || guard_left != 0)
      @(negedge clk);
  endtask

  task automatic place(input reg value, input integer rounds_before, input integer slot);
    settle;
    repeat (5 * rounds_before) @(negedge clk);
    while (guard_left != 0 || phase != slot)
      @(negedge clk);
    test_se = value;
    if (value)
      rise_slots[slot] = 1'b1;
    else
      fall_slots[slot] = 1'b1;
  endtask

  // a design that never settles ends the run
  initial begin
    #50000;
    $display("STAGGER FAIL: watchdog, test_se %b, scan enable %b", test_se, scan_enable);
    $error("stagger check hung");
    $finish;
  end

  initial begin
    integer i;
    for (i = 0; i < 5; i = i + 1)
      shift_count[i] = 0;
    $timeformat(-9, 3, " ns", 12);

    // the first edge after reset still has the reset gate enables
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    checking = 1'b1;

    for (rise_slot = 0; rise_slot < 5; rise_slot = rise_slot + 1) begin
      for (fall_slot = 0; fall_slot < 5; fall_slot = fall_slot + 1) begin
        place(1'b1, (rise_slot + fall_slot) % 2, rise_slot);
        place(1'b0, (rise_slot + 2 * fall_slot) % 3, fall_slot);
      end
    end

    settle;
    repeat (10) @(negedge clk);
    checking = 1'b0;

    $display("%0d shift phases (%0d whole, %0d rounds), %0d shift edges, %0d capture edges, %0d guards",
             shift_phases, whole_phases, rounds, shift_edges, capture_edges, guards);
    $display("test_se rose at slots %b and fell at slots %b (lane3 in bit 0)", rise_slots, fall_slots);
    if (failures != 0 || shift_phases != 25 || guards != 50 || rise_slots != 5'b11111 || fall_slots != 5'b11111) begin
      $display("STAGGER FAIL: %0d failures", failures);
      $error("stagger check failed");
    end else begin
      $display("STAGGER PASS");
    end
    $finish;
  end

endmodule

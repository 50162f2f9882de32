// Per-symbol sum of squared slicer error over the selected data bins, taken at the demapper link.
module pgt_rxmer (
  input             clk,
  input             rst_n,
  input             test_se,

  // demapper link, as driven by the output merge
  input             dm_valid,
  input             dm_ready,
  input             dm_sop,
  input      [11:1] dm_index,
  input      [31:0] dm_err,
  input      [7:0]  dm_map,

  input      [3:0]  select,            // 0: off, 1 to 12: data order
  output reg [27:0] result_sum,
  output reg [12:0] result_count,
  output reg [3:0]  result_select,
  output reg [3:0]  result_tag,
  output reg        result_valid,
  output            result_copy        // high in the cycle before each result copy
);

  genvar g;

  // BEAT SELECTION
  reg  [3:0] symbol_select;
  reg  [3:0] last_select;              // selection of the symbol whose last beat was taken

  wire       take = dm_valid & dm_ready;
  wire       last = &dm_index;
  wire [3:0] beat_select = dm_sop ? select : symbol_select;
  wire [1:0] hit;

  // BIN ENERGIES
  // A square is 1 or 0 modulo 4, so the two low bits of a bin's energy need no adder.
  wire [31:0] energy;

  generate
    for (g = 0; g < 2; g = g + 1) begin : g_energy
      wire signed [7:0]  error_i = dm_err[16*g +: 8];
      wire signed [7:0]  error_q = dm_err[16*g + 8 +: 8];
      /* verilator lint_off UNUSEDSIGNAL */
      wire signed [15:0] square_i = error_i * error_i;
      wire signed [15:0] square_q = error_q * error_q;
      /* verilator lint_on UNUSEDSIGNAL */

      assign hit[g] = (dm_map[4*g +: 4] == beat_select) & (beat_select != 4'd0);
      assign energy[16*g +: 16] = {{1'b0, square_i[14:2]} + {1'b0, square_q[14:2]},
                                   error_i[0] & error_q[0], error_i[0] ^ error_q[0]};
    end
  endgenerate

  // PIPELINE AND ACCUMULATOR
  // Every stage loads on each edge of the gated clock. dm_ready arrives late, so the hits of a
  // taken beat are registered and mask the energies in stage 2 rather than at the squares. The
  // gate stays open while a beat is in a stage, so the last beat is added and copied with no beat
  // behind it.
  reg  [31:0] stage1_energy;
  reg  [1:0]  stage1_hit;
  reg         stage1_valid;
  reg         stage1_first;
  reg         stage1_last;

  reg  [16:0] stage2_sum;
  reg  [1:0]  stage2_count;
  reg         stage2_valid;
  reg         stage2_first;
  reg         stage2_last;

  reg  [27:0] acc_sum;
  reg  [12:0] acc_count;

  wire        acc_clk;
  wire        acc_enable = take | stage1_valid | stage2_valid;

  pgt_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (acc_enable),
    .test_enable (test_se),
    .gated_clk   (acc_clk)
  );

  wire [16:0] beat_sum = {1'b0, stage1_energy[15:0] & {16{stage1_hit[0]}}}
                        + {1'b0, stage1_energy[31:16] & {16{stage1_hit[1]}}};
  wire [27:0] sum_next = (acc_sum & {28{~stage2_first}}) + {11'd0, stage2_sum};
  wire [12:0] count_next = (acc_count & {13{~stage2_first}}) + {11'd0, stage2_count};

  always @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_energy <= 32'd0;
      stage1_hit <= 2'd0;
      stage1_valid <= 1'b0;
      stage1_first <= 1'b0;
      stage1_last <= 1'b0;
      stage2_sum <= 17'd0;
      stage2_count <= 2'd0;
      stage2_valid <= 1'b0;
      stage2_first <= 1'b0;
      stage2_last <= 1'b0;
      acc_sum <= 28'd0;
      acc_count <= 13'd0;
    end else begin
      stage1_energy <= energy;
      stage1_hit <= hit & {2{take}};
      stage1_valid <= take;
      stage1_first <= take & dm_sop;
      stage1_last <= take & last;

      stage2_sum <= beat_sum;
      stage2_count <= {1'b0, stage1_hit[0]} + {1'b0, stage1_hit[1]};
      stage2_valid <= stage1_valid;
      stage2_first <= stage1_first;
      stage2_last <= stage1_last;

      acc_sum <= sum_next;
      acc_count <= count_next;
    end
  end

  // SELECTION REGISTERS
  // Each loads through a gate of its own instead of hold multiplexers. The last beat's copy of the
  // selection is needed because the next dm_sop can be taken before the result copy.
  wire symbol_clk;
  wire last_clk;

  pgt_clock_gate u_symbol_gate (
    .clk         (clk),
    .enable      (take & dm_sop),
    .test_enable (test_se),
    .gated_clk   (symbol_clk)
  );

  pgt_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (take & last),
    .test_enable (test_se),
    .gated_clk   (last_clk)
  );

  always @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_select <= 4'd0;
    end else begin
      symbol_select <= select;
    end
  end

  always @(posedge last_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_select <= 4'd0;
    end else begin
      last_select <= symbol_select;
    end
  end

  // RESULT
  // The tag counts copies, so the result register itself is the counter.
  wire result_clk;

  assign result_copy = stage2_last;

  pgt_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (stage2_last),
    .test_enable (test_se),
    .gated_clk   (result_clk)
  );

  always @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_sum <= 28'd0;
      result_count <= 13'd0;
      result_select <= 4'd0;
      result_tag <= 4'd0;
      result_valid <= 1'b0;
    end else begin
      result_sum <= sum_next;
      result_count <= count_next;
      result_select <= last_select;
      result_tag <= result_tag + 4'd1;
      result_valid <= 1'b1;
    end
  end

endmodule

// Bilinear match lanes: quarter-sample interpolation of both references and the SAD per candidate.
// Each window read brings two rows of nine pixels a reference. Every row is filtered horizontally
// once, and the bottom row of a read is kept for the next read of the candidate, so the vertical
// filters give two output rows a cycle: the kept row with the top row, and the top row with the
// bottom row. Absolute differences go through an adder tree into an accumulator over the five reads.
module mvr_bilinear
  import mvr_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             prev_valid,
  input  logic [TAG_W-1:0] prev_tag,
  input  logic [71:0]      prev_top,
  input  logic [71:0]      prev_bot,
  input  logic             next_valid,
  input  logic [TAG_W-1:0] next_tag,
  input  logic [71:0]      next_top,
  input  logic [71:0]      next_bot,

  output logic             sad_valid,
  output logic [4:0]       sad_index,
  output logic [SAD_W-1:0] sad_value
);

  if (LANES != 16) begin : g_lanes_check
    $fatal(1, "mvr_bilinear supports LANES = 16 only");
  end

  localparam int PREV = 0;
  localparam int NEXT = 1;
  localparam logic [2:0] LAST_STEP = 3'd4;

  // horizontal filter: (4 - f) a + f b as three terms
  function automatic logic [9:0] horizontal(input logic [1:0] f, input logic [7:0] a, input logic [7:0] b);
    logic [9:0] term0;
    logic [9:0] term1;
    logic [9:0] term2;
    term0 = (f == 2'd3) ? {1'b0, b, 1'b0} : {1'b0, a, 1'b0};
    term1 = f[0] ? {2'b00, a} : f[1] ? {1'b0, b, 1'b0} : {1'b0, a, 1'b0};
    term2 = f[0] ? {2'b00, b} : 10'd0;
    return term0 + term1 + term2;
  endfunction

  // vertical filter with rounding: ((4 - f) u + f l + 8) >> 4
  function automatic logic [7:0] vertical(input logic [1:0] f, input logic [9:0] u, input logic [9:0] l);
    logic [11:0] term0;
    logic [11:0] term1;
    logic [11:0] term2;
    logic [11:0] sum;
    term0 = (f == 2'd3) ? {1'b0, l, 1'b0} : {1'b0, u, 1'b0};
    term1 = f[0] ? {2'b00, u} : f[1] ? {1'b0, l, 1'b0} : {1'b0, u, 1'b0};
    term2 = f[0] ? {2'b00, l} : 12'd0;
    sum = term0 + term1 + term2 + 12'd8;
    return sum[11:4];
  endfunction

  function automatic logic [7:0] distance(input logic [7:0] a, input logic [7:0] b);
    return (a >= b) ? a - b : b - a;
  endfunction

  logic        in_valid;
  logic [2:0]  in_step;
  logic [4:0]  in_index;
  logic [1:0]  in_fx [2];
  logic [1:0]  in_fy [2];
  logic [71:0] in_top [2];
  logic [71:0] in_bot [2];

  logic [5:1]  valid_q;
  logic        lane_en;
  logic        lane_clk;

  logic [9:0]  top_q [2][8];
  logic [9:0]  bot_q [2][8];
  logic [9:0]  keep_q [2][8];
  logic [1:0]  fy_q [2][8];
  logic [7:0]  upper_q [2][8];
  logic [7:0]  lower_q [2][8];
  logic [7:0]  upper_diff_q [8];
  logic [7:0]  lower_diff_q [8];
  logic [9:0]  quad_q [4];
  logic [11:0] step_sum_q;
  logic [2:0]  step_q [5];
  logic [4:0]  index_q [5];

  // read fields
  assign in_valid = prev_valid & (prev_tag[TAG_KIND] == KIND_BILINEAR);
  assign in_step = prev_tag[TAG_STEP_LSB +: 3];
  assign in_index = prev_tag[TAG_INDEX_LSB +: 5];
  assign in_fx[PREV] = prev_tag[TAG_FX_PREV_LSB +: 2];
  assign in_fy[PREV] = prev_tag[TAG_FY_PREV_LSB +: 2];
  assign in_fx[NEXT] = next_tag[TAG_FX_NEXT_LSB +: 2];
  assign in_fy[NEXT] = next_tag[TAG_FY_NEXT_LSB +: 2];
  assign in_top[PREV] = prev_top;
  assign in_bot[PREV] = prev_bot;
  assign in_top[NEXT] = next_top;
  assign in_bot[NEXT] = next_bot;

  // pipeline valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      sad_valid <= 1'b0;
    end else begin
      valid_q <= {valid_q[4:1], in_valid};
      sad_valid <= valid_q[5] & (step_q[4] == LAST_STEP);
    end
  end

  // lanes run while a read is in the pipeline
  assign lane_en = in_valid | (|valid_q) | !rst_n;

  mvr_clock_gate u_gate (
    .clk     (clk),
    .en      (lane_en),
    .test_en (scan_en),
    .gclk    (lane_clk)
  );

  // step and candidate along the pipeline
  always_ff @(posedge lane_clk) begin
    step_q[0] <= in_step;
    index_q[0] <= in_index;
    for (int stage = 1; stage < 5; stage++) begin
      step_q[stage] <= step_q[stage-1];
      index_q[stage] <= index_q[stage-1];
    end
  end

  // horizontal filters, the bottom row kept for the next read, and a copy of the vertical
  // fraction for each lane to keep its fanout low
  for (genvar reference = 0; reference < 2; reference++) begin : g_reference
    always_ff @(posedge lane_clk) begin
      for (int lane = 0; lane < 8; lane++) begin
        fy_q[reference][lane] <= in_fy[reference];
        top_q[reference][lane] <= horizontal(in_fx[reference], in_top[reference][8*lane +: 8], in_top[reference][8*lane+8 +: 8]);
        bot_q[reference][lane] <= horizontal(in_fx[reference], in_bot[reference][8*lane +: 8], in_bot[reference][8*lane+8 +: 8]);
        keep_q[reference][lane] <= bot_q[reference][lane];
      end
    end

    // vertical filters: kept row over top row, top row over bottom row
    always_ff @(posedge lane_clk) begin
      for (int lane = 0; lane < 8; lane++) begin
        upper_q[reference][lane] <= vertical(fy_q[reference][lane], keep_q[reference][lane], top_q[reference][lane]);
        lower_q[reference][lane] <= vertical(fy_q[reference][lane], top_q[reference][lane], bot_q[reference][lane]);
      end
    end
  end

  // absolute differences
  // The first read has no kept row and the last read's bottom row is past the block, so those
  // output rows are zeroed.
  always_ff @(posedge lane_clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      upper_diff_q[lane] <= (step_q[1] != 3'd0) ? distance(upper_q[PREV][lane], upper_q[NEXT][lane]) : 8'd0;
      lower_diff_q[lane] <= (step_q[1] != LAST_STEP) ? distance(lower_q[PREV][lane], lower_q[NEXT][lane]) : 8'd0;
    end
  end

  // adder tree
  always_ff @(posedge lane_clk) begin
    quad_q[0] <= 10'(upper_diff_q[0]) + 10'(upper_diff_q[1]) + 10'(upper_diff_q[2]) + 10'(upper_diff_q[3]);
    quad_q[1] <= 10'(upper_diff_q[4]) + 10'(upper_diff_q[5]) + 10'(upper_diff_q[6]) + 10'(upper_diff_q[7]);
    quad_q[2] <= 10'(lower_diff_q[0]) + 10'(lower_diff_q[1]) + 10'(lower_diff_q[2]) + 10'(lower_diff_q[3]);
    quad_q[3] <= 10'(lower_diff_q[4]) + 10'(lower_diff_q[5]) + 10'(lower_diff_q[6]) + 10'(lower_diff_q[7]);
    step_sum_q <= 12'(quad_q[0]) + 12'(quad_q[1]) + 12'(quad_q[2]) + 12'(quad_q[3]);
  end

  // accumulator over the five reads
  always_ff @(posedge lane_clk) begin
    sad_value <= ((step_q[4] == 3'd0) ? '0 : sad_value) + SAD_W'(step_sum_q);
    sad_index <= index_q[4];
  end

  // both windows are read together, five reads a candidate in consecutive cycles
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((prev_valid == next_valid) !== 1'b0)
        else $error("window reads out of step");
      assert ((!prev_valid || prev_tag[TAG_W-1:TAG_INDEX_LSB] == next_tag[TAG_W-1:TAG_INDEX_LSB]) !== 1'b0)
        else $error("window read tags differ");
      assert ((!in_valid || prev_tag[TAG_STEP_LSB +: 4] <= 4'(LAST_STEP)) !== 1'b0)
        else $error("bilinear step out of range");
      assert ((!in_valid || in_step == 3'd0 || (valid_q[1] && step_q[0] == in_step - 3'd1 && index_q[0] == in_index)) !== 1'b0)
        else $error("bilinear reads not consecutive");
    end
  end

endmodule

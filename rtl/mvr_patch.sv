// Patch buffer, 12 by 12 pixels of each reference around the bilinear winner
module mvr_patch
  import mvr_pkg::*;
(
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

  output logic [1151:0]    patch_prev,
  output logic [1151:0]    patch_next,
  output logic             patch_done
);

  localparam int ROW_BITS = 96;
  localparam int LAST_STEP = 11;

  logic       prev_store;
  logic       next_store;
  logic [3:0] prev_step;
  logic [3:0] next_step;
  logic       gate_enable;
  logic       gclk;

  // patch reads only
  assign prev_store = prev_valid && prev_tag[TAG_KIND] == KIND_PATCH;
  assign next_store = next_valid && next_tag[TAG_KIND] == KIND_PATCH;
  assign prev_step = prev_tag[TAG_STEP_LSB +: 4];
  assign next_step = next_tag[TAG_STEP_LSB +: 4];

  assign gate_enable = prev_store || next_store || !rst_n;

  mvr_clock_gate u_gate (
    .clk     (clk),
    .en      (gate_enable),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // Step s writes rows 2 floor(s/2) and +1: even steps columns 0 to 7, odd steps 8 to 11
  always_ff @(posedge gclk) begin
    for (int pair = 0; pair < 6; pair++) begin
      if (prev_store && prev_step == 4'(2 * pair)) begin
        patch_prev[ROW_BITS * (2 * pair) +: 64] <= prev_top[63:0];
        patch_prev[ROW_BITS * (2 * pair + 1) +: 64] <= prev_bot[63:0];
      end
      if (prev_store && prev_step == 4'(2 * pair + 1)) begin
        patch_prev[ROW_BITS * (2 * pair) + 64 +: 32] <= prev_top[31:0];
        patch_prev[ROW_BITS * (2 * pair + 1) + 64 +: 32] <= prev_bot[31:0];
      end
      if (next_store && next_step == 4'(2 * pair)) begin
        patch_next[ROW_BITS * (2 * pair) +: 64] <= next_top[63:0];
        patch_next[ROW_BITS * (2 * pair + 1) +: 64] <= next_bot[63:0];
      end
      if (next_store && next_step == 4'(2 * pair + 1)) begin
        patch_next[ROW_BITS * (2 * pair) + 64 +: 32] <= next_top[31:0];
        patch_next[ROW_BITS * (2 * pair + 1) + 64 +: 32] <= next_bot[31:0];
      end
    end
  end

  // on the free clock, so the pulse can end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      patch_done <= 1'b0;
    end else begin
      patch_done <= prev_store && next_store && prev_step == 4'(LAST_STEP);
    end
  end

  // both windows are read by the same command
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((prev_store == next_store) !== 1'b0)
        else $error("mvr_patch: patch reads of the two references are not paired");
      assert ((!prev_store || prev_step == next_step) !== 1'b0)
        else $error("mvr_patch: patch steps of the two references differ");
      assert ((!prev_store || prev_step <= 4'(LAST_STEP)) !== 1'b0)
        else $error("mvr_patch: patch step out of range");
    end
  end

endmodule

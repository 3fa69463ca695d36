// Best-match select, occlusion class and vector output
//
// Bilinear results arrive in candidate order, get their penalty added and
// the lowest score wins, the lowest index among equals. Bicubic results
// arrive in position order and the lowest SAD wins. The refined word goes
// to the candidate unit and into a two-word output queue.
module mvr_select
  import mvr_pkg::*;
#(
  parameter int LANES = 16,
  localparam int NCAND = (LANES == 16) ? 24 : 12
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [7:0]               cfg_width,
  input  logic [7:0]               cfg_height,
  input  logic [7:0]               cfg_occ_threshold,
  input  logic [12:0]              cfg_unreliable,
  input  logic                     frame_open,

  input  logic                     sad_valid,
  input  logic [4:0]               sad_index,
  input  logic [SAD_W-1:0]         sad_value,
  input  logic [NCAND*PEN_W-1:0]   pen_table,
  output logic                     bl_valid,
  output logic [4:0]               bl_index,

  input  logic                     res_valid,
  input  logic [3:0]               res_index,
  input  logic [SAD_W-1:0]         res_sad,
  input  logic signed [VX_W-1:0]   win_vx,
  input  logic signed [VY_W-1:0]   win_vy,

  output logic                     final_valid,
  output logic [31:0]              final_word,
  output logic                     frame_end,
  output logic                     out_space,

  output logic [31:0]              vec_tdata,
  output logic                     vec_tvalid,
  output logic                     vec_tlast,
  output logic                     vec_tuser,
  input  logic                     vec_tready
);

  localparam int SCORE_W = SAD_W + 1;
  localparam int COST_MAX = 8191;

  if (LANES != 16 && LANES != 8) begin : g_lanes_check
    $error("mvr_select: LANES must be 16 or 8");
  end

  // bilinear score

  logic               score_in_valid;
  logic [4:0]         score_in_index;
  logic [SAD_W-1:0]   score_in_sad;
  logic [PEN_W-1:0]   score_in_pen;
  logic               score_valid;
  logic [4:0]         score_index;
  logic [SCORE_W-1:0] score;
  logic [SCORE_W-1:0] best_score;
  logic [4:0]         best_index;
  logic               score_wins;
  logic [PEN_W-1:0]   penalties [NCAND];

  for (genvar i = 0; i < NCAND; i++) begin : g_penalties
    assign penalties[i] = pen_table[i*PEN_W +: PEN_W];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      score_in_valid <= 1'b0;
      score_valid <= 1'b0;
    end else begin
      score_in_valid <= sad_valid;
      score_valid <= score_in_valid;
    end
  end

  // The penalty is read in every cycle, so the read is guarded for any value of sad_index.
  always_ff @(posedge clk) begin
    score_in_index <= sad_index;
    score_in_sad <= sad_value;
    score_in_pen <= (sad_index < 5'(NCAND)) ? penalties[sad_index] : '0;
    score_index <= score_in_index;
    score <= SCORE_W'(score_in_sad) + SCORE_W'(score_in_pen);
  end

  // Results come in index order, so a strict compare keeps the lowest index.
  assign score_wins = (score_index == 5'd0) || (score < best_score);

  always_ff @(posedge clk) begin
    if (score_valid && score_wins) begin
      best_score <= score;
      best_index <= score_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bl_valid <= 1'b0;
    end else begin
      bl_valid <= score_valid && (score_index == 5'(NCAND - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (score_valid) begin
      bl_index <= score_wins ? score_index : best_index;
    end
  end

  // bicubic minimum

  logic             pos_wins;
  logic [SAD_W-1:0] best_sad;
  logic [3:0]       best_pos;
  logic             refined;

  assign pos_wins = (res_index == 4'd0) || (res_sad < best_sad);

  always_ff @(posedge clk) begin
    if (res_valid && pos_wins) begin
      best_sad <= res_sad;
      best_pos <= res_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refined <= 1'b0;
    end else begin
      refined <= res_valid && (res_index == 4'(LANES - 1));
    end
  end

  // block position

  logic [7:0] pos_x;
  logic [7:0] pos_y;
  logic       row_last;
  logic       frame_last;

  // The position moves once a block, so its end flags may follow it a cycle late.
  always_ff @(posedge clk) begin
    row_last <= pos_x == cfg_width - 8'd1;
    frame_last <= (pos_x == cfg_width - 8'd1) && (pos_y == cfg_height - 8'd1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_open) begin
      pos_x <= '0;
      pos_y <= '0;
    end else if (refined) begin
      if (row_last) begin
        pos_x <= '0;
        pos_y <= pos_y + 8'd1;
      end else begin
        pos_x <= pos_x + 8'd1;
      end
    end
  end

  // occlusion margins

  // The left vector and the winner are stable long before the refined
  // position is known, so the class compares are prepared here and the
  // final stage only picks one by the horizontal offset.
  logic signed [VX_W-1:0] left_vx;
  logic signed [VX_W:0]   left_minus_win;
  logic signed [VX_W:0]   win_minus_left;
  logic signed [VX_W+1:0] cover_margin;
  logic signed [VX_W+1:0] uncover_margin;

  always_ff @(posedge clk) begin
    left_minus_win <= (VX_W+1)'(left_vx) - (VX_W+1)'(win_vx);
    win_minus_left <= (VX_W+1)'(win_vx) - (VX_W+1)'(left_vx);
    cover_margin <= (VX_W+2)'(left_minus_win) - (VX_W+2)'({1'b0, cfg_occ_threshold});
    uncover_margin <= (VX_W+2)'(win_minus_left) - (VX_W+2)'({1'b0, cfg_occ_threshold});
  end

  // refined word

  logic signed [2:0]      offset_x;
  logic signed [2:0]      offset_y;
  logic signed [VX_W-1:0] out_vx;
  logic signed [VY_W-1:0] out_vy;
  logic [12:0]            out_cost;
  logic                   covering;
  logic                   uncovering;
  logic [1:0]             out_class;
  logic                   out_last;
  logic                   out_user;

  if (LANES == 16) begin : g_offset16
    assign offset_x = $signed({1'b0, best_pos[3:2]}) - 3'sd1;
    assign offset_y = $signed({1'b0, best_pos[1:0]}) - 3'sd1;
  end else begin : g_offset8
    assign offset_x = $signed({1'b0, best_pos[2:1]}) - 3'sd1;
    assign offset_y = $signed({2'b0, best_pos[0]});
  end

  assign out_vx = win_vx + VX_W'(offset_x);
  assign out_vy = win_vy + VY_W'(offset_y);
  assign out_cost = best_sad[13] ? 13'(COST_MAX) : best_sad[12:0];

  // covering: L.vx - vx > threshold, uncovering: vx - L.vx > threshold
  assign covering = (pos_x != 8'd0) && (cover_margin > (VX_W+2)'(offset_x));
  assign uncovering = (pos_x != 8'd0) && (uncover_margin > -(VX_W+2)'(offset_x));

  always_comb begin
    if (out_cost > cfg_unreliable) begin
      out_class = 2'd3;
    end else if (covering) begin
      out_class = 2'd1;
    end else if (uncovering) begin
      out_class = 2'd2;
    end else begin
      out_class = 2'd0;
    end
  end

  assign out_last = row_last;
  assign out_user = (pos_x == 8'd0) && (pos_y == 8'd0);

  logic final_last;
  logic final_user;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
      frame_end <= 1'b0;
    end else begin
      final_valid <= refined;
      frame_end <= refined && frame_last;
    end
  end

  always_ff @(posedge clk) begin
    if (refined) begin
      final_word <= {out_cost, out_class, out_vy, out_vx};
      final_last <= out_last;
      final_user <= out_user;
      left_vx <= out_vx;
    end
  end

  // output queue

  logic        head_free;
  logic [31:0] spare_data;
  logic        spare_last;
  logic        spare_user;
  logic        spare_valid;

  assign head_free = !vec_tvalid || vec_tready;
  assign out_space = !spare_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vec_tvalid <= 1'b0;
    end else if (head_free) begin
      vec_tvalid <= spare_valid || final_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free && (spare_valid || final_valid)) begin
      vec_tdata <= spare_valid ? spare_data : final_word;
    end
  end

  // The stream flags are control outputs, so they leave reset known.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vec_tlast <= 1'b0;
      vec_tuser <= 1'b0;
    end else if (head_free && (spare_valid || final_valid)) begin
      vec_tlast <= spare_valid ? spare_last : final_last;
      vec_tuser <= spare_valid ? spare_user : final_user;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else if (head_free) begin
      spare_valid <= spare_valid && final_valid;
    end else if (final_valid) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (final_valid && (spare_valid || !head_free)) begin
      spare_data <= final_word;
      spare_last <= final_last;
      spare_user <= final_user;
    end
  end

  // The sequencer starts a refinement only with a free word, so a push
  // never meets a full queue. Only a definite violation fires, so an
  // unreset block stays quiet in a four-state simulation.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((final_valid && spare_valid && !head_free) !== 1'b1)
        else $error("mvr_select: refined word pushed into a full output queue");
    end
  end

endmodule

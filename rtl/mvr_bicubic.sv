// Bicubic refinement lanes
//
// Scores the quarter-sample positions around the bilinear winner with the separable 4-tap
// filter, from the two patches alone. Positions go in passes by horizontal offset (two passes
// per offset at 8 lanes, one for each half of the columns). In a pass the horizontal filters
// write one filtered row of each reference a cycle into a 12-row buffer, and the vertical
// filters sweep every vertical offset of the pass from it, one output row a cycle, into the SAD
// of each position. The next pass refills the buffer while the last vertical offset still
// reads it, so the vertical filters never wait after the first five rows.
module mvr_bicubic
  import mvr_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   start,
  input  logic signed [VX_W-1:0] win_vx,
  input  logic signed [VY_W-1:0] win_vy,
  input  logic [1151:0]          patch_prev,
  input  logic [1151:0]          patch_next,

  output logic                   res_valid,
  output logic [3:0]             res_index,
  output logic [SAD_W-1:0]       res_sad,
  output logic                   busy
);

  localparam int SAMPLES = LANES / 2;
  localparam int HALVES = 8 / SAMPLES;
  localparam int PERIOD_BITS = (LANES == 16) ? 5 : 4;
  localparam int PASS_BITS = 7 - PERIOD_BITS;
  localparam int SPAN = SAMPLES + 3;
  localparam int ROWS = 12;
  localparam int PREV = 0;
  localparam int NEXT = 1;

  // e = d - dmin of the first vertical offset of a pass, next and previous
  localparam int NEXT_Y_FIRST = (LANES == 16) ? 0 : 1;
  localparam int PREV_Y_FIRST = (LANES == 16) ? 3 : 2;

  // Vertical reads start when filtered row 4 is written, because a vertical offset can need
  // rows 1 to 4 for its first line. The same spacing keeps each refill behind the last reads.
  localparam logic [6:0] LINE_LEAD = 7'd6;
  localparam logic [6:0] SUM_LEAD = 7'd5;

  if (LANES != 16 && LANES != 8) begin : g_lanes_check
    $fatal(1, "mvr_bicubic: LANES must be 16 or 8");
  end

  typedef struct packed {
    logic        [14:0] centre;
    logic signed [13:0] outer;
  } filter_parts_t;

  // Phase decoded once per sample group, so that each copy drives only one sample's taps.
  typedef struct packed {
    logic wide;
    logic even;
    logic through;
  } phase_t;

  function automatic phase_t decode_phase(input logic [1:0] phase);
    phase_t result;
    result.wide = phase[0];
    result.even = phase == 2'd2;
    result.through = phase == 2'd0;
    return result;
  endfunction

  // Taps in filter order. Phase 3 mirrors phase 1, so its callers hand over the taps reversed.
  // Phase 0 sums 64 times tap 1, so it rounds back to that tap unchanged.
  function automatic filter_parts_t filter_parts(
    input phase_t     phase,
    input logic [7:0] tap0,
    input logic [7:0] tap1,
    input logic [7:0] tap2,
    input logic [7:0] tap3
  );
    filter_parts_t parts;

    // 64 t1, 54 t1, or 36 t1 + 32 t2
    parts.centre = 15'({tap1, 5'd0});
    parts.centre = parts.centre + (phase.through ? 15'({tap1, 5'd0}) : phase.wide ? 15'({tap1, 4'd0}) : 15'({tap2, 5'd0}));
    parts.centre = parts.centre + (phase.through ? 15'd0 : 15'({tap1, 2'd0}));
    parts.centre = parts.centre + (phase.wide ? 15'({tap1, 1'd0}) : 15'd0);

    // 16 t2 - 4 t0 - 2 t3, or 4 t2 - 4 t0 - 4 t3, with the rounding constant
    parts.outer = 14'd32;
    parts.outer = parts.outer + (phase.wide ? 14'({tap2, 4'd0}) : phase.even ? 14'({tap2, 2'd0}) : 14'd0);
    parts.outer = parts.outer - (phase.through ? 14'd0 : 14'({tap0, 2'd0}));
    parts.outer = parts.outer - (phase.wide ? 14'({tap3, 1'd0}) : phase.even ? 14'({tap3, 2'd0}) : 14'd0);
    return parts;
  endfunction

  // (sum + 32) >>> 6, clipped to 0..255
  function automatic logic [7:0] filter_round(input filter_parts_t parts);
    logic signed [15:0] sum;
    sum = $signed({1'b0, parts.centre}) + 16'($signed(parts.outer));
    if (sum[15]) begin
      return 8'd0;
    end else if (sum[14]) begin
      return 8'd255;
    end
    return sum[13:6];
  endfunction

  logic gclk;
  logic gate_enable;

  assign gate_enable = start || busy || !rst_n;

  mvr_clock_gate u_gate (
    .clk     (clk),
    .en      (gate_enable),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // Phase of the lowest displacement of each reference (w - 1 next, -w - 2 previous). Only
  // these bits matter, as the patch origin already holds the integer part.
  logic [1:0] low_next_x;
  logic [1:0] low_prev_x;
  logic [1:0] low_next_y;
  logic [1:0] low_prev_y;

  always_ff @(posedge gclk) begin
    if (start) begin
      low_next_x <= win_vx[1:0] - 2'd1;
      low_prev_x <= ~win_vx[1:0] - 2'd1;
      low_next_y <= win_vy[1:0] - 2'd1;
      low_prev_y <= ~win_vy[1:0] - 2'd1;
    end
  end

  // schedule counters
  logic       row_run;
  logic [6:0] row_count;
  logic       line_run;
  logic [6:0] line_count;
  logic       sum_run;
  logic [6:0] sum_count;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      row_run <= 1'b0;
      row_count <= '0;
      line_run <= 1'b0;
      line_count <= '0;
      sum_run <= 1'b0;
      sum_count <= '0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (res_valid && res_index == 4'(LANES - 1)) begin
        busy <= 1'b0;
      end

      if (start) begin
        row_run <= 1'b1;
        row_count <= '0;
      end else if (row_run) begin
        row_run <= row_count != '1;
        row_count <= row_count + 7'd1;
      end

      if (row_run && row_count == LINE_LEAD) begin
        line_run <= 1'b1;
        line_count <= '0;
      end else if (line_run) begin
        line_run <= line_count != '1;
        line_count <= line_count + 7'd1;
      end

      if (line_run && line_count == SUM_LEAD) begin
        sum_run <= 1'b1;
        sum_count <= '0;
      end else if (sum_run) begin
        sum_run <= sum_count != '1;
        sum_count <= sum_count + 7'd1;
      end
    end
  end

  // Horizontal pass, stage 0: row and column offsets of the pass

  logic [PASS_BITS-1:0]   row_pass;
  logic [1:0]             row_group;
  logic [2:0]             next_x_sum;
  logic [2:0]             prev_x_sum;
  logic [PERIOD_BITS-1:0] row_in_pass;

  assign row_pass = row_count[6:PERIOD_BITS];
  assign row_in_pass = row_count[PERIOD_BITS-1:0];
  assign row_group = 2'(row_pass >> (HALVES - 1));
  assign next_x_sum = 3'(low_next_x) + 3'(row_group);
  assign prev_x_sum = 3'(low_prev_x) + 3'(2'd3 - row_group);

  logic       h1_valid;
  logic [3:0] h1_row;
  logic       h1_shift [2];
  logic [1:0] h1_phase [2];

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      h1_valid <= 1'b0;
    end else begin
      h1_valid <= row_run && row_in_pass < PERIOD_BITS'(ROWS);
    end
  end

  always_ff @(posedge gclk) begin
    h1_row <= row_in_pass[3:0];
    h1_shift[PREV] <= prev_x_sum[2];
    h1_shift[NEXT] <= next_x_sum[2];
    h1_phase[PREV] <= prev_x_sum[1:0];
    h1_phase[NEXT] <= next_x_sum[1:0];
  end

  // stage 1: patch row and its columns

  // h1_row runs past the last patch row between passes, where h1_valid is low. Those reads
  // return zero, so that no read of the patch is left undefined.
  logic [95:0] patch_rows [2][ROWS];
  logic [95:0] row_data [2];
  logic [7:0]  row_pixels [2][12];

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      patch_rows[PREV][row] = patch_prev[96 * row +: 96];
      patch_rows[NEXT][row] = patch_next[96 * row +: 96];
    end
    for (int frame = 0; frame < 2; frame++) begin
      row_data[frame] = (h1_row < 4'(ROWS)) ? patch_rows[frame][h1_row] : '0;
      for (int column = 0; column < 12; column++) begin
        row_pixels[frame][column] = row_data[frame][8 * column +: 8];
      end
    end
  end

  logic       h2_valid;
  logic [3:0] h2_row;
  phase_t     h2_phase [2][SAMPLES];
  logic       h2_reversed [2][SAMPLES];
  logic [7:0] h2_taps [2][SPAN];

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      h2_valid <= 1'b0;
    end else begin
      h2_valid <= h1_valid;
    end
  end

  always_ff @(posedge gclk) begin
    h2_row <= h1_row;
    for (int frame = 0; frame < 2; frame++) begin
      for (int i = 0; i < SAMPLES; i++) begin
        h2_phase[frame][i] <= decode_phase(h1_phase[frame]);
        h2_reversed[frame][i] <= h1_phase[frame] == 2'd3;
      end
    end
  end

  // taps of the pass, one column on where the phase sum carries
  if (HALVES == 1) begin : g_whole_taps
    always_ff @(posedge gclk) begin
      for (int frame = 0; frame < 2; frame++) begin
        for (int k = 0; k < SPAN; k++) begin
          h2_taps[frame][k] <= row_pixels[frame][4'(h1_shift[frame]) + 4'(k)];
        end
      end
    end
  end else begin : g_half_taps
    logic h1_half;

    always_ff @(posedge gclk) begin
      h1_half <= row_pass[0];
    end

    always_ff @(posedge gclk) begin
      for (int frame = 0; frame < 2; frame++) begin
        for (int k = 0; k < SPAN; k++) begin
          if (h1_half) begin
            h2_taps[frame][k] <= row_pixels[frame][4'(SAMPLES) + 4'(h1_shift[frame]) + 4'(k)];
          end else begin
            h2_taps[frame][k] <= row_pixels[frame][4'(h1_shift[frame]) + 4'(k)];
          end
        end
      end
    end
  end

  // stage 2: horizontal filter sums

  logic          h3_valid;
  logic [3:0]    h3_row;
  filter_parts_t h3_parts [2][SAMPLES];

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      h3_valid <= 1'b0;
    end else begin
      h3_valid <= h2_valid;
    end
  end

  always_ff @(posedge gclk) begin
    h3_row <= h2_row;
    for (int frame = 0; frame < 2; frame++) begin
      for (int i = 0; i < SAMPLES; i++) begin
        if (h2_reversed[frame][i]) begin
          h3_parts[frame][i] <= filter_parts(h2_phase[frame][i], h2_taps[frame][i + 3], h2_taps[frame][i + 2],
                                             h2_taps[frame][i + 1], h2_taps[frame][i]);
        end else begin
          h3_parts[frame][i] <= filter_parts(h2_phase[frame][i], h2_taps[frame][i], h2_taps[frame][i + 1],
                                             h2_taps[frame][i + 2], h2_taps[frame][i + 3]);
        end
      end
    end
  end

  // stage 3: round into the row buffer

  logic [7:0] filtered [2][ROWS][SAMPLES];

  always_ff @(posedge gclk) begin
    if (h3_valid) begin
      for (int frame = 0; frame < 2; frame++) begin
        for (int i = 0; i < SAMPLES; i++) begin
          filtered[frame][h3_row][i] <= filter_round(h3_parts[frame][i]);
        end
      end
    end
  end

  // Vertical pass, stage 0: rows and phase of the position

  logic [PERIOD_BITS-4:0] line_offset;
  logic [2:0]             line_in_position;
  logic [2:0]             next_y_sum;
  logic [2:0]             prev_y_sum;

  assign line_offset = line_count[PERIOD_BITS-1:3];
  assign line_in_position = line_count[2:0];
  assign next_y_sum = 3'(low_next_y) + 3'(NEXT_Y_FIRST) + 3'(line_offset);
  assign prev_y_sum = 3'(low_prev_y) + 3'(PREV_Y_FIRST) - 3'(line_offset);

  // Phase 3 takes its four rows in reverse order, picked here rather than at the filter.
  logic [3:0] v1_row [2][4];
  logic [1:0] v1_phase [2];

  always_ff @(posedge gclk) begin
    for (int k = 0; k < 4; k++) begin
      v1_row[PREV][k] <= 4'(line_in_position) + 4'(prev_y_sum[2]) + ((prev_y_sum[1:0] == 2'd3) ? 4'(3 - k) : 4'(k));
      v1_row[NEXT][k] <= 4'(line_in_position) + 4'(next_y_sum[2]) + ((next_y_sum[1:0] == 2'd3) ? 4'(3 - k) : 4'(k));
    end
    v1_phase[PREV] <= prev_y_sum[1:0];
    v1_phase[NEXT] <= next_y_sum[1:0];
  end

  // stage 1: four buffer rows

  phase_t     v2_phase [2][SAMPLES];
  logic [7:0] v2_taps [2][4][SAMPLES];

  // A row index is at most 11 by its sum, but the register holding it has four bits, so the
  // read is guarded to give every index a defined value.
  always_ff @(posedge gclk) begin
    for (int frame = 0; frame < 2; frame++) begin
      for (int i = 0; i < SAMPLES; i++) begin
        v2_phase[frame][i] <= decode_phase(v1_phase[frame]);
      end
      for (int k = 0; k < 4; k++) begin
        if (v1_row[frame][k] < 4'(ROWS)) begin
          v2_taps[frame][k] <= filtered[frame][v1_row[frame][k]];
        end else begin
          v2_taps[frame][k] <= '{default: '0};
        end
      end
    end
  end

  // stage 2: vertical filter sums

  filter_parts_t v3_parts [2][SAMPLES];

  always_ff @(posedge gclk) begin
    for (int frame = 0; frame < 2; frame++) begin
      for (int i = 0; i < SAMPLES; i++) begin
        v3_parts[frame][i] <= filter_parts(v2_phase[frame][i], v2_taps[frame][0][i], v2_taps[frame][1][i],
                                           v2_taps[frame][2][i], v2_taps[frame][3][i]);
      end
    end
  end

  // stage 3: round

  logic [7:0] v4_samples [2][SAMPLES];

  always_ff @(posedge gclk) begin
    for (int frame = 0; frame < 2; frame++) begin
      for (int i = 0; i < SAMPLES; i++) begin
        v4_samples[frame][i] <= filter_round(v3_parts[frame][i]);
      end
    end
  end

  // stage 4: absolute differences

  logic [7:0] v5_differences [SAMPLES];

  always_ff @(posedge gclk) begin
    for (int i = 0; i < SAMPLES; i++) begin
      if (v4_samples[PREV][i] > v4_samples[NEXT][i]) begin
        v5_differences[i] <= v4_samples[PREV][i] - v4_samples[NEXT][i];
      end else begin
        v5_differences[i] <= v4_samples[NEXT][i] - v4_samples[PREV][i];
      end
    end
  end

  // stage 5: sum of the line

  logic [10:0] line_sad;

  always_ff @(posedge gclk) begin
    logic [10:0] total;
    total = '0;
    for (int i = 0; i < SAMPLES; i++) begin
      total = total + 11'(v5_differences[i]);
    end
    line_sad <= total;
  end

  // stage 6: SAD per position

  logic [PASS_BITS-1:0]   sum_pass;
  logic                   sum_first_line;
  logic                   sum_last_line;

  assign sum_pass = sum_count[6:PERIOD_BITS];
  assign sum_first_line = sum_count[2:0] == 3'd0;
  assign sum_last_line = sum_run && sum_count[2:0] == 3'd7 && (HALVES == 1 || sum_pass[0]);

  if (HALVES == 1) begin : g_whole_lines
    always_ff @(posedge gclk) begin
      if (sum_first_line) begin
        res_sad <= SAD_W'(line_sad);
      end else begin
        res_sad <= res_sad + SAD_W'(line_sad);
      end
    end
  end else begin : g_half_lines
    // The left halves of both positions of a pass come before their right halves, so the
    // other position's partial sum waits in a second register.
    logic [SAD_W-1:0] waiting_sad;

    always_ff @(posedge gclk) begin
      if (sum_first_line) begin
        res_sad <= (sum_pass[0] ? waiting_sad : '0) + SAD_W'(line_sad);
        waiting_sad <= res_sad;
      end else begin
        res_sad <= res_sad + SAD_W'(line_sad);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_index <= '0;
    end else begin
      res_valid <= sum_last_line;
      if (start) begin
        res_index <= '0;
      end else if (res_valid) begin
        res_index <= res_index + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((!(start && busy)) !== 1'b0)
        else $error("mvr_bicubic: start while busy");
    end
  end

endmodule

// Candidate generator of the 3D recursive search
//
// Field words are registered at the port and written a cycle later into three
// rotating previous-field memories, and the refined words overwrite the
// current-field row memory in place. A window of three words from the row
// above, from field row y and from field row y+1 slides one column a block,
// so each block costs one read a memory, and it is filled one block ahead of
// the set on offer. The set is built from it in one cycle, while the left
// candidate and its updates wait for the refined word of the block to the
// left.
module mvr_candidates
  import mvr_pkg::*;
#(
  parameter int LANES = 16,
  localparam int NSET = (LANES == 16) ? 20 : 8,
  localparam int NDEP = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic [7:0]                 cfg_width,
  input  logic [7:0]                 cfg_height,
  input  logic [7:0]                 cfg_pen_zero,
  input  logic [7:0]                 cfg_pen_spatial,
  input  logic [7:0]                 cfg_pen_temporal,
  input  logic [7:0]                 cfg_pen_update,
  input  logic [7:0]                 cfg_occ_penalty,
  input  logic [15:0]                cfg_seed,

  input  logic                       frame_open,

  input  logic [31:0]                s_tdata,
  input  logic                       s_tvalid,
  input  logic                       s_tlast,
  input  logic                       s_tuser,
  output logic                       s_tready,

  output logic                       err_tlast,
  output logic                       err_tuser,
  output logic                       err_drop,

  output logic                       set_valid,
  input  logic                       set_take,
  output logic [NSET-1:0][VX_W-1:0]  set_vx,
  output logic [NSET-1:0][VY_W-1:0]  set_vy,
  output logic [NSET-1:0][PEN_W-1:0] set_pen,

  input  logic                       final_valid,
  input  logic [31:0]                final_word,

  output logic                       dep_valid,
  output logic [NDEP-1:0][VX_W-1:0]  dep_vx,
  output logic [NDEP-1:0][VY_W-1:0]  dep_vy,
  output logic [NDEP-1:0][PEN_W-1:0] dep_pen
);

  if (LANES != 16 && LANES != 8) begin : g_lanes_check
    $error("mvr_candidates: LANES must be 16 or 8");
  end

  // updates drawn a block: those of the set, then three of L
  localparam int NDRAW_SET = (LANES == 16) ? 10 : 3;
  localparam int NDRAW = NDRAW_SET + NDEP - 1;
  localparam logic [15:0] LFSR_TAPS = 16'hB400;

  // window memories and positions
  localparam int ABOVE = 0;
  localparam int ROW0 = 1;
  localparam int ROW1 = 2;
  localparam int LEFT = 0;
  localparam int CENTRE = 1;
  localparam int RIGHT = 2;

  // candidate kinds
  localparam int ZERO = 0;
  localparam int SPATIAL = 1;
  localparam int TEMPORAL = 2;
  localparam int UPDATE = 3;

  typedef struct packed {
    logic                   occluded;
    logic signed [VY_W-1:0] vy;
    logic signed [VX_W-1:0] vx;
  } field_word_t;

  typedef struct packed {
    logic signed [3:0] dx;
    logic signed [3:0] dy;
  } update_t;

  // Candidate table. Each entry is memory * 3 + position of its base word
  // (-1 for the zero vector), its kind, and its draw number (-1 for none).
  function automatic int base_of(int index);
    int base_16 [20] = '{-1, 1, 0, 2, 4, 3, 5, 7, 6, 8, 1, 1, 0, 2, 4, 4, 7, 8, 6, 2};
    int base_8 [8] = '{-1, 1, 2, 4, 7, 1, 4, 7};
    return (LANES == 16) ? base_16[index] : base_8[index];
  endfunction

  function automatic int kind_of(int index);
    int kind_16 [20] = '{ZERO, SPATIAL, SPATIAL, SPATIAL, TEMPORAL, TEMPORAL, TEMPORAL, TEMPORAL,
                         TEMPORAL, TEMPORAL, UPDATE, UPDATE, UPDATE, UPDATE, UPDATE, UPDATE,
                         UPDATE, UPDATE, UPDATE, UPDATE};
    int kind_8 [8] = '{ZERO, SPATIAL, SPATIAL, TEMPORAL, TEMPORAL, UPDATE, UPDATE, UPDATE};
    return (LANES == 16) ? kind_16[index] : kind_8[index];
  endfunction

  function automatic int draw_of(int index);
    return (kind_of(index) == UPDATE) ? index - (NSET - NDRAW_SET) : -1;
  endfunction

  function automatic field_word_t unpack_word(logic [31:0] word);
    field_word_t result;
    result.vx = word[8:0];
    result.vy = word[16:9];
    result.occluded = word[18:17] != 2'd0;
    return result;
  endfunction

  function automatic update_t update_of(logic [3:0] index);
    update_t result;
    result.dx = 4'sd0;
    result.dy = 4'sd0;
    case (index)
      4'd0:  result.dx = 4'sd1;
      4'd1:  result.dx = -4'sd1;
      4'd2:  result.dy = 4'sd1;
      4'd3:  result.dy = -4'sd1;
      4'd4:  result.dx = 4'sd2;
      4'd5:  result.dx = -4'sd2;
      4'd6:  result.dy = 4'sd2;
      4'd7:  result.dy = -4'sd2;
      4'd8:  begin result.dx = 4'sd1;  result.dy = 4'sd1;  end
      4'd9:  begin result.dx = -4'sd1; result.dy = -4'sd1; end
      4'd10: begin result.dx = 4'sd1;  result.dy = -4'sd1; end
      4'd11: begin result.dx = -4'sd1; result.dy = 4'sd1;  end
      4'd12: result.dx = 4'sd4;
      4'd13: result.dx = -4'sd4;
      4'd14: result.dy = 4'sd4;
      default: result.dy = -4'sd4;
    endcase
    return result;
  endfunction

  // The limit compares run beside the adder, against limits moved by the
  // update, to keep the left candidate's path short.
  function automatic logic signed [9:0] clamp_add(logic signed [9:0] base, logic signed [3:0] delta,
                                                  logic signed [9:0] limit);
    logic signed [10:0] wide_base;
    logic signed [10:0] wide_delta;
    logic signed [10:0] wide_limit;
    logic signed [10:0] sum;
    wide_base = 11'(base);
    wide_delta = 11'(delta);
    wide_limit = 11'(limit);
    sum = wide_base + wide_delta;
    if (wide_base > wide_limit - wide_delta) begin
      return limit;
    end else if (wide_base < -wide_limit - wide_delta) begin
      return -limit;
    end else begin
      return sum[9:0];
    end
  endfunction

  function automatic logic signed [VX_W-1:0] clamp_vx(logic signed [VX_W-1:0] base, logic signed [3:0] delta);
    logic signed [9:0] result;
    result = clamp_add(10'(base), delta, 10'(VX_LIMIT));
    return result[VX_W-1:0];
  endfunction

  function automatic logic signed [VY_W-1:0] clamp_vy(logic signed [VY_W-1:0] base, logic signed [3:0] delta);
    logic signed [9:0] result;
    result = clamp_add(10'(base), delta, 10'(VY_LIMIT));
    return result[VY_W-1:0];
  endfunction

  function automatic logic [1:0] next_memory(logic [1:0] memory);
    return (memory == 2'd2) ? 2'd0 : memory + 2'd1;
  endfunction

  logic [7:0] last_col;
  logic [7:0] last_row;

  assign last_col = cfg_width - 8'd1;
  assign last_row = cfg_height - 8'd1;

  // memories
  logic        above_ce;
  logic        above_we;
  logic [7:0]  above_addr;
  logic [31:0] above_wdata;
  logic [31:0] above_rdata;
  logic [2:0]  field_ce;
  logic [2:0]  field_we;
  logic [7:0]  field_addr [3];
  logic [31:0] field_wdata;
  logic [31:0] field_rdata [3];
  logic [31:0] above_read_q;
  logic [31:0] field_read_q [3];
  logic [31:0] row0_read;
  logic [31:0] row1_read;

  // field stream
  logic        port_valid;
  logic [18:0] port_data;
  logic        port_last;
  logic        port_user;
  logic        stream_wait;
  logic        stream_active;
  logic [7:0]  stream_col;
  logic [7:0]  stream_row;
  logic [1:0]  stream_memory;
  logic        stream_col_last;
  logic        stream_col_near;
  logic        port_word;
  logic        row_end;
  logic [1:0]  flight;
  logic [1:0]  flight_rows;
  logic        room;
  logic [2:0]  stream_ahead;
  logic        stream_last;
  logic        stream_done;
  logic        read_advance;
  logic        ready_next;

  // generator position and window stage
  logic        gen_open;
  logic [7:0]  gen_x;
  logic [7:0]  gen_y;
  logic [1:0]  gen_memory;
  logic        gen_ready;
  logic        field_ok;
  logic        above_ok;
  logic        start;
  logic        win_busy;
  logic [7:0]  win_x;
  logic [7:0]  win_y;
  logic        win_last;
  logic [1:0]  win_memory0;
  logic [1:0]  win_memory1;
  logic        win_read_above;
  logic        win_read_row1;
  logic [1:0]  read_count;
  logic [7:0]  read_addr;
  logic        read_centre;
  logic        read_issue;
  logic [2:0]  pipe_valid;
  logic [2:0]  pipe_centre;
  logic        win_full;
  logic        compute;
  field_word_t window [3][3];

  // draws
  logic [15:0] lfsr;
  logic [3:0]  draw_index [NDRAW];
  logic [15:0] draw_state;
  logic [3:0]  draw_next [NDRAW];
  logic [15:0] lfsr_next;

  // set on offer
  logic [NSET-1:0][VX_W-1:0]  cand_vx;
  logic [NSET-1:0][VY_W-1:0]  cand_vy;
  logic [NSET-1:0][PEN_W-1:0] cand_pen;
  logic                       offer_left;
  update_t                    offer_update [NDEP-1];

  // dependent candidates
  logic [7:0]  final_x;
  logic [7:0]  final_y;
  logic [1:0]  outstanding;
  field_word_t left_word;
  logic        dep_wait;
  update_t     taken_update [NDEP-1];
  logic        dep_now_take;
  logic        dep_now_final;
  logic        dep_load;
  logic        dep_left;
  field_word_t dep_base;
  update_t     dep_update [NDEP];
  logic [PEN_W-1:0] dep_occ_pen;

  // field stream

  // port stage
  // s_tready is low throughout reset, so the valid register needs no reset of its own.
  always_ff @(posedge clk) begin
    port_valid <= s_tvalid && s_tready;
  end

  always_ff @(posedge clk) begin
    if (s_tready) begin
      port_data <= s_tdata[18:0];
      port_last <= s_tlast;
      port_user <= s_tuser;
    end
  end

  assign stream_col_last = stream_col == last_col;
  assign stream_col_near = stream_col + 8'd1 == last_col;
  assign port_word = port_valid && (stream_active || port_user);
  assign row_end = port_word && stream_col_last;

  // A row may go only into the memory that the generator's row no longer reads, so the stream
  // may run at most three rows ahead of the generator's read row. A beat is seen only in the
  // cycle after it moves, so s_tready counts the word in the port stage and a word in every
  // cycle that s_tready is high, and stays high only if the word after those has room. When
  // the source sent nothing, that costs one low cycle at a row end or before the frame's last word.
  assign flight = 2'(port_word) + 2'(s_tready);

  always_comb begin
    case (flight)
      2'd0:    flight_rows = 2'd0;
      2'd1:    flight_rows = 2'(stream_col_last);
      default: flight_rows = (last_col == 8'd0) ? 2'd2 : 2'(stream_col_last || stream_col_near);
    endcase
    case (flight_rows)
      2'd0:    room = !stream_done && (stream_ahead < 3'd3);
      2'd1:    room = !stream_done && !stream_last && (stream_ahead < 3'd2);
      default: room = (stream_ahead == 3'd0) && (9'(stream_row) + 9'd2 < 9'(cfg_height));
    endcase
  end

  assign ready_next = frame_open || ((stream_wait || stream_active) && room);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_tready <= 1'b0;
    end else begin
      s_tready <= ready_next;
    end
  end

  // The last block of a row frees its field memory for row y+3.
  assign read_advance = compute && win_last;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_open) begin
      stream_ahead <= '0;
      stream_last <= cfg_height == 8'd1;
      stream_done <= 1'b0;
    end else begin
      stream_ahead <= stream_ahead + 3'(row_end) - 3'(read_advance);
      if (row_end) begin
        stream_last <= stream_row + 8'd2 == cfg_height;
        stream_done <= stream_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_open) begin
      stream_wait <= rst_n;
      stream_active <= 1'b0;
      stream_col <= '0;
      stream_row <= '0;
      stream_memory <= '0;
    end else if (port_word) begin
      stream_wait <= 1'b0;
      stream_active <= 1'b1;
      if (stream_col_last) begin
        stream_col <= '0;
        stream_row <= stream_row + 8'd1;
        stream_memory <= next_memory(stream_memory);
      end else begin
        stream_col <= stream_col + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_tlast <= 1'b0;
      err_tuser <= 1'b0;
      err_drop <= 1'b0;
    end else begin
      err_tlast <= port_word && (port_last != stream_col_last);
      err_tuser <= port_valid && stream_active && port_user;
      err_drop <= port_valid && !stream_active && !port_user;
    end
  end

  // generator position

  // Field rows y and y+1 complete, and the row above written up to x+1.
  assign field_ok = (gen_y == last_row) ? (stream_row == cfg_height)
                                        : (9'(stream_row) >= 9'(gen_y) + 9'd2);
  assign above_ok = (gen_y == 8'd0)
                 || (final_y == gen_y)
                 || ((final_y + 8'd1 == gen_y) && (9'(final_x) > 9'(gen_x) + 9'd1));

  always_ff @(posedge clk) begin
    if (!rst_n || frame_open) begin
      gen_ready <= 1'b0;
    end else begin
      gen_ready <= field_ok && above_ok;
    end
  end

  assign start = gen_open && !win_busy && gen_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_open) begin
      gen_open <= rst_n;
      gen_x <= '0;
      gen_y <= '0;
      gen_memory <= '0;
    end else if (start) begin
      if (gen_x == last_col) begin
        gen_x <= '0;
        gen_y <= gen_y + 8'd1;
        gen_memory <= next_memory(gen_memory);
        gen_open <= gen_y != last_row;
      end else begin
        gen_x <= gen_x + 8'd1;
      end
    end
  end

  // window stage

  always_ff @(posedge clk) begin
    if (!rst_n || frame_open) begin
      win_busy <= 1'b0;
      win_x <= '0;
      win_y <= '0;
      win_last <= 1'b0;
      win_memory0 <= '0;
      win_memory1 <= '0;
      win_read_above <= 1'b0;
      win_read_row1 <= 1'b0;
      read_count <= '0;
      read_addr <= '0;
      read_centre <= 1'b0;
      pipe_valid <= '0;
      pipe_centre <= '0;
    end else begin
      pipe_valid <= {pipe_valid[1:0], read_issue};
      pipe_centre <= {pipe_centre[1:0], read_centre};
      if (start) begin
        win_busy <= 1'b1;
        win_x <= gen_x;
        win_y <= gen_y;
        win_last <= gen_x == last_col;
        win_memory0 <= gen_memory;
        win_memory1 <= next_memory(gen_memory);
        win_read_above <= gen_y != 8'd0;
        win_read_row1 <= gen_y != last_row;
        read_centre <= gen_x == 8'd0;
        if (gen_x == 8'd0) begin
          read_count <= (last_col == 8'd0) ? 2'd1 : 2'd2;
          read_addr <= '0;
        end else begin
          read_count <= (gen_x == last_col) ? 2'd0 : 2'd1;
          read_addr <= gen_x + 8'd1;
        end
      end else begin
        if (read_issue) begin
          read_count <= read_count - 2'd1;
          read_addr <= read_addr + 8'd1;
          read_centre <= 1'b0;
        end
        if (compute) begin
          win_busy <= 1'b0;
        end
      end
    end
  end

  // The row-above memory takes the refined word in the cycle it arrives, so
  // a read of it waits one cycle.
  assign read_issue = (read_count != 2'd0) && !(final_valid && win_read_above);
  assign win_full = win_busy && (read_count == 2'd0) && (pipe_valid == 3'd0);
  assign compute = win_full && !set_valid;

  always_comb begin
    case (win_memory0)
      2'd0:    row0_read = field_read_q[0];
      2'd1:    row0_read = field_read_q[1];
      default: row0_read = field_read_q[2];
    endcase
    case (win_memory1)
      2'd0:    row1_read = field_read_q[0];
      2'd1:    row1_read = field_read_q[1];
      default: row1_read = field_read_q[2];
    endcase
  end

  // Slide one column at each block, shift in zeros for absent words, and
  // fill from the read registers.
  always_ff @(posedge clk) begin
    if (start) begin
      for (int memory = 0; memory < 3; memory++) begin
        window[memory][LEFT] <= (gen_x == 8'd0) ? '0 : window[memory][CENTRE];
        window[memory][CENTRE] <= (gen_x == 8'd0) ? '0 : window[memory][RIGHT];
        window[memory][RIGHT] <= '0;
      end
    end else if (pipe_valid[2]) begin
      if (pipe_centre[2]) begin
        if (win_read_above) begin
          window[ABOVE][CENTRE] <= unpack_word(above_read_q);
        end
        window[ROW0][CENTRE] <= unpack_word(row0_read);
        if (win_read_row1) begin
          window[ROW1][CENTRE] <= unpack_word(row1_read);
        end
      end else begin
        if (win_read_above) begin
          window[ABOVE][RIGHT] <= unpack_word(above_read_q);
        end
        window[ROW0][RIGHT] <= unpack_word(row0_read);
        if (win_read_row1) begin
          window[ROW1][RIGHT] <= unpack_word(row1_read);
        end
      end
    end
  end

  // memory ports

  always_comb begin
    above_ce = final_valid || (read_issue && win_read_above);
    above_we = final_valid;
    above_addr = final_valid ? final_x : read_addr;
    above_wdata = {13'd0, final_word[18:0]};
    field_wdata = {13'd0, port_data};
    for (int memory = 0; memory < 3; memory++) begin
      field_we[memory] = port_word && (stream_memory == 2'(memory));
      field_ce[memory] = field_we[memory]
                      || (read_issue && ((win_memory0 == 2'(memory))
                                      || (win_read_row1 && (win_memory1 == 2'(memory)))));
      field_addr[memory] = field_we[memory] ? stream_col : read_addr;
    end
  end

  mvr_sram_256x32 u_above (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .ce      (above_ce),
    .we      (above_we),
    .addr    (above_addr),
    .wdata   (above_wdata),
    .rdata   (above_rdata)
  );

  mvr_sram_256x32 u_field0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .ce      (field_ce[0]),
    .we      (field_we[0]),
    .addr    (field_addr[0]),
    .wdata   (field_wdata),
    .rdata   (field_rdata[0])
  );

  mvr_sram_256x32 u_field1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .ce      (field_ce[1]),
    .we      (field_we[1]),
    .addr    (field_addr[1]),
    .wdata   (field_wdata),
    .rdata   (field_rdata[1])
  );

  mvr_sram_256x32 u_field2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .ce      (field_ce[2]),
    .we      (field_we[2]),
    .addr    (field_addr[2]),
    .wdata   (field_wdata),
    .rdata   (field_rdata[2])
  );

  // read registers at the macros
  always_ff @(posedge clk) begin
    above_read_q <= above_rdata;
    for (int memory = 0; memory < 3; memory++) begin
      field_read_q[memory] <= field_rdata[memory];
    end
  end

  // update draws

  // The register holds the next block's draws, taken from SEED at the frame
  // start and from the state after the last draw at each set.
  always_comb begin
    draw_state = frame_open ? cfg_seed : lfsr;
    for (int draw = 0; draw < NDRAW; draw++) begin
      draw_next[draw] = draw_state[3:0];
      draw_state = (draw_state >> 1) ^ (draw_state[0] ? LFSR_TAPS : 16'h0000);
    end
    lfsr_next = draw_state;
  end

  always_ff @(posedge clk) begin
    if (frame_open || compute) begin
      lfsr <= lfsr_next;
      draw_index <= draw_next;
    end
  end

  // candidate set

  for (genvar index = 0; index < NSET; index++) begin : g_set
    localparam int BASE = base_of(index);
    localparam int KIND = kind_of(index);
    localparam int DRAW = draw_of(index);

    field_word_t      base;
    update_t          update;
    logic [PEN_W-1:0] kind_pen;

    if (BASE < 0) begin : g_zero
      assign base = '0;
    end else begin : g_word
      assign base = window[BASE / 3][BASE % 3];
    end

    if (DRAW < 0) begin : g_plain
      assign update = '0;
    end else begin : g_update
      assign update = update_of(draw_index[DRAW]);
    end

    always_comb begin
      case (KIND)
        ZERO:     kind_pen = PEN_W'(cfg_pen_zero);
        SPATIAL:  kind_pen = PEN_W'(cfg_pen_spatial);
        TEMPORAL: kind_pen = PEN_W'(cfg_pen_temporal);
        default:  kind_pen = PEN_W'(cfg_pen_update);
      endcase
      cand_vx[index] = clamp_vx(base.vx, update.dx);
      cand_vy[index] = clamp_vy(base.vy, update.dy);
      cand_pen[index] = kind_pen + (base.occluded ? PEN_W'(cfg_occ_penalty) : PEN_W'(0));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_open) begin
      set_valid <= 1'b0;
    end else if (compute) begin
      set_valid <= 1'b1;
    end else if (set_take) begin
      set_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (compute) begin
      set_vx <= cand_vx;
      set_vy <= cand_vy;
      set_pen <= cand_pen;
      for (int draw = 0; draw < NDEP - 1; draw++) begin
        offer_update[draw] <= update_of(draw_index[NDRAW_SET + draw]);
      end
    end
    if (set_take) begin
      taken_update <= offer_update;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_open) begin
      offer_left <= 1'b0;
    end else if (compute) begin
      offer_left <= win_x != 8'd0;
    end
  end

  // dependent candidates

  // Refined words come in raster order, so the count of taken sets not yet
  // refined tells whether the left word of a taken set is in. At a row start
  // the last block of the row above can still be open behind it.
  always_ff @(posedge clk) begin
    if (!rst_n || frame_open) begin
      final_x <= '0;
      final_y <= '0;
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 2'(set_take) - 2'(final_valid);
      if (final_valid) begin
        if (final_x == last_col) begin
          final_x <= '0;
          final_y <= final_y + 8'd1;
        end else begin
          final_x <= final_x + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (final_valid) begin
      left_word <= unpack_word(final_word);
    end
  end

  assign dep_now_take = set_take && (!offer_left || (outstanding == 2'd0) || ((outstanding == 2'd1) && final_valid));
  assign dep_now_final = dep_wait && final_valid && (outstanding == 2'd2);
  assign dep_load = dep_now_take || dep_now_final;
  assign dep_left = dep_wait || offer_left;
  assign dep_base = final_valid ? unpack_word(final_word) : left_word;

  always_comb begin
    dep_update[0] = '0;
    for (int draw = 0; draw < NDEP - 1; draw++) begin
      dep_update[draw + 1] = dep_wait ? taken_update[draw] : offer_update[draw];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_open) begin
      dep_wait <= 1'b0;
      dep_valid <= 1'b0;
    end else begin
      dep_wait <= (set_take && !dep_now_take) || (dep_wait && !dep_now_final);
      dep_valid <= dep_load || (dep_valid && !set_take);
    end
  end

  assign dep_occ_pen = (dep_left && dep_base.occluded) ? PEN_W'(cfg_occ_penalty) : PEN_W'(0);

  always_ff @(posedge clk) begin
    if (dep_load) begin
      for (int index = 0; index < NDEP; index++) begin
        if (dep_left) begin
          dep_vx[index] <= clamp_vx(dep_base.vx, dep_update[index].dx);
          dep_vy[index] <= clamp_vy(dep_base.vy, dep_update[index].dy);
        end else begin
          dep_vx[index] <= VX_W'(dep_update[index].dx);
          dep_vy[index] <= VY_W'(dep_update[index].dy);
        end
        dep_pen[index] <= PEN_W'((index == 0) ? cfg_pen_spatial : cfg_pen_update) + dep_occ_pen;
      end
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((!set_take || set_valid) !== 1'b0)
        else $error("mvr_candidates: set taken while none is valid");
      assert ((!set_take || !dep_wait) !== 1'b0)
        else $error("mvr_candidates: set taken before the last set's dependent candidates");
      assert ((!set_take || outstanding != 2'd3) !== 1'b0)
        else $error("mvr_candidates: more than three sets taken and not refined");
      assert ((!final_valid || outstanding != 2'd0) !== 1'b0)
        else $error("mvr_candidates: refined word with no taken set");
      for (int memory = 0; memory < 3; memory++) begin
        assert ((!(field_we[memory] && read_issue && ((win_memory0 == 2'(memory))
                                                   || (win_read_row1 && (win_memory1 == 2'(memory)))))) !== 1'b0)
          else $error("mvr_candidates: field row written into a memory being read");
      end
      assert ((!port_word || (!stream_done && (stream_ahead < 3'd3))) !== 1'b0)
        else $error("mvr_candidates: field word in the port stage finds no free memory");
      assert ((!frame_open || (!port_valid && !s_tready)) !== 1'b0)
        else $error("mvr_candidates: frame opened with a field beat in flight");
      assert ((!(read_issue && win_read_above)
               || ((final_y + 8'd1 == win_y) && (final_x > read_addr))
               || ((final_y == win_y) && (final_x <= read_addr))) !== 1'b0)
        else $error("mvr_candidates: row-above word read before it is written or after it is overwritten");
    end
  end

endmodule

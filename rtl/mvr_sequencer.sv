// Frame and block schedule, window port arbitration and read commands
//
// Each block takes its independent candidates from the candidate unit, reads
// them from both windows once its strips are complete, then reads the
// dependent candidates, looks up the bilinear winner, loads the patch and
// releases its oldest strip. The next block's independent reads overlap the
// refinement. Refill writes take the window port whenever no read holds it,
// and get one cycle between two candidates while a write waits.
module mvr_sequencer
  import mvr_pkg::*;
#(
  parameter int LANES = 16,
  localparam int NIND = 20,
  localparam int NDEP = 4,
  localparam int NCAND = NIND + NDEP
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [7:0]             cfg_width,
  input  logic [7:0]             cfg_height,

  // frame control
  output logic                   boundary,
  input  logic                   boundary_done,
  output logic                   frame_open,
  input  logic                   frame_end,
  output logic                   frame_busy,
  input  logic [2:0]             err_drop,
  output logic                   err_dropped,

  // window fetch
  input  logic                   prev_wr_req,
  input  logic                   next_wr_req,
  output logic                   prev_wr_grant,
  output logic                   next_wr_grant,
  input  logic [7:0]             prev_fetch_row,
  input  logic [7:0]             prev_strips_done,
  input  logic [7:0]             next_fetch_row,
  input  logic [7:0]             next_strips_done,
  output logic                   strip_release,
  output logic                   row_release,

  // window read command, both references
  output logic                   rd_en,
  output logic [5:0]             prev_rd_row,
  output logic [3:0]             prev_rd_slot,
  output logic [2:0]             prev_rd_shift,
  output logic [5:0]             next_rd_row,
  output logic [3:0]             next_rd_slot,
  output logic [2:0]             next_rd_shift,
  output logic [TAG_W-1:0]       rd_tag,

  // candidates
  input  logic                   set_valid,
  output logic                   set_take,
  input  logic [NIND*VX_W-1:0]   set_vx,
  input  logic [NIND*VY_W-1:0]   set_vy,
  input  logic [NIND*PEN_W-1:0]  set_pen,
  input  logic                   dep_valid,
  input  logic [NDEP*VX_W-1:0]   dep_vx,
  input  logic [NDEP*VY_W-1:0]   dep_vy,
  input  logic [NDEP*PEN_W-1:0]  dep_pen,

  // select
  output logic [NCAND*PEN_W-1:0] pen_table,
  input  logic                   bl_valid,
  input  logic [4:0]             bl_index,
  input  logic                   final_valid,
  input  logic                   out_space,

  // patch and refinement
  input  logic                   patch_done,
  input  logic                   bicubic_busy,
  output logic                   bicubic_start,
  output logic signed [VX_W-1:0] win_vx,
  output logic signed [VY_W-1:0] win_vy
);

  if (LANES != 16) begin : g_lanes_check
    $error("mvr_sequencer: only LANES = 16 is supported (five reads a candidate, 24 candidates)");
  end

  localparam logic [4:0] LEFT = 5'(NIND);
  localparam logic [4:0] LAST_IND = 5'(NIND - 1);
  localparam logic [4:0] LAST_DEP = 5'(NCAND - 1);
  localparam logic [3:0] BILINEAR_LAST_STEP = 4'd4;
  localparam logic [3:0] PATCH_LAST_STEP = 4'd11;
  localparam logic [7:0] WINDOW_STRIPS = 8'd15;

  typedef enum logic [2:0] {
    S_START,
    S_BOUNDARY,
    S_TAKE,
    S_IND,
    S_DEP,
    S_WINNER,
    S_PATCH,
    S_END
  } state_t;

  // One read of both references. Columns and rows come from a single adder
  // each: the sum carries the slot in bits 8:5 (the block's first slot is
  // folded into the constant), the shift in 4:2 and the fraction in 1:0.
  typedef struct packed {
    logic [5:0] prev_row;
    logic [3:0] prev_slot;
    logic [2:0] prev_shift;
    logic [1:0] prev_fx;
    logic [1:0] prev_fy;
    logic [5:0] next_row;
    logic [3:0] next_slot;
    logic [2:0] next_shift;
    logic [1:0] next_fx;
    logic [1:0] next_fy;
  } address_t;

  // Bilinear: column 56 + floor(d/4), row 28 + floor(d/4), d = +v next, -v previous.
  // Patch: one column and row left of the lowest bicubic tap, from d - 1 next and d - 2 previous.
  // Negation is ~v + 1, with the 1 taken into the constant.
  function automatic address_t address(
    input logic [VX_W-1:0] vx,
    input logic [VY_W-1:0] vy,
    input logic            patch,
    input logic [3:0]      slot_bilinear,
    input logic [3:0]      slot_patch
  );
    logic [8:0] next_column;
    logic [8:0] prev_column;
    logic [7:0] next_line;
    logic [7:0] prev_line;
    address_t   result;
    if (patch) begin
      next_column = {slot_patch, 5'd27} + vx;
      prev_column = {slot_patch, 5'd27} + ~vx;
      next_line = 8'd107 + vy;
      prev_line = 8'd107 + ~vy;
    end else begin
      next_column = {slot_bilinear, 5'd0} + vx;
      prev_column = {slot_bilinear, 5'd1} + ~vx;
      next_line = 8'd112 + vy;
      prev_line = 8'd113 + ~vy;
    end
    result.prev_row = prev_line[7:2];
    result.prev_slot = prev_column[8:5];
    result.prev_shift = prev_column[4:2];
    result.prev_fx = prev_column[1:0];
    result.prev_fy = prev_line[1:0];
    result.next_row = next_line[7:2];
    result.next_slot = next_column[8:5];
    result.next_shift = next_column[4:2];
    result.next_fx = next_column[1:0];
    result.next_fy = next_line[1:0];
    return result;
  endfunction

  state_t state;

  // block being read
  logic [7:0] block_x;
  logic [7:0] block_y;
  logic       first_block;
  logic [7:0] take_x;
  logic [7:0] take_y;
  logic       row_end;
  logic       frame_last;
  logic [7:0] strips_need;
  logic       strips_ok;
  logic [3:0] slot_bilinear;
  logic [3:0] slot_patch;

  // candidates of the block
  logic [VX_W-1:0]  table_vx [NCAND];
  logic [VY_W-1:0]  table_vy [NCAND];
  logic [PEN_W-1:0] table_pen [NCAND];

  // read command register
  logic       cmd_patch;
  logic [3:0] cmd_step;
  logic [4:0] cmd_index;
  address_t   cmd;
  logic       cmd_last;
  logic       cmd_free;

  // address preparation
  logic            source_valid;
  logic            source_patch;
  logic [4:0]      source_index;
  logic [VX_W-1:0] source_vx;
  logic [VY_W-1:0] source_vy;
  logic            ready_valid;
  logic            ready_patch;
  logic [4:0]      ready_index;
  address_t        ready;
  logic [4:0]      fill_index;
  logic            fill;
  logic            lookup;
  logic [4:0]      lookup_index;
  logic [4:0]      table_index;
  logic            advance;

  // winner and refinement
  logic       winner_seen;
  logic [4:0] winner_index;
  logic       refine_pending;
  logic       patch_ready;
  logic       release_row;

  // port
  logic       load_ready;
  logic       load_left;
  logic       load;
  logic       left_issued;
  logic       loop_hold;
  logic       write_slot;
  logic       write_turn;
  address_t   left;

  assign row_end = (block_x == cfg_width - 8'd1);
  assign frame_last = row_end && (block_y == cfg_height - 8'd1);

  // frame and block states

  assign boundary = (state == S_START);
  assign frame_open = (state == S_BOUNDARY) && boundary_done;
  assign set_take = (state == S_TAKE) && set_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_START;
    end else begin
      case (state)
        S_START: begin
          state <= S_BOUNDARY;
        end
        S_BOUNDARY: begin
          if (boundary_done) begin
            state <= S_TAKE;
          end
        end
        S_TAKE: begin
          if (set_valid) begin
            state <= S_IND;
          end
        end
        S_IND: begin
          if (load_ready && ready_index == LAST_IND) begin
            state <= S_DEP;
          end
        end
        S_DEP: begin
          if (load_ready && ready_index == LAST_DEP) begin
            state <= S_WINNER;
          end
        end
        S_WINNER: begin
          if (lookup) begin
            state <= S_PATCH;
          end
        end
        S_PATCH: begin
          if (load_ready) begin
            state <= frame_last ? S_END : S_TAKE;
          end
        end
        default: begin
          if (frame_end) begin
            state <= S_START;
          end
        end
      endcase
    end
  end

  always_comb begin
    if (first_block) begin
      take_x = '0;
      take_y = '0;
    end else if (row_end) begin
      take_x = '0;
      take_y = block_y + 8'd1;
    end else begin
      take_x = block_x + 8'd1;
      take_y = block_y;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_end) begin
      frame_busy <= 1'b0;
    end else if (frame_open) begin
      frame_busy <= 1'b1;
    end
  end

  // dropped beats of any stream
  assign err_dropped = |err_drop;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_open) begin
      first_block <= 1'b1;
      block_x <= '0;
      block_y <= '0;
    end else if (set_take) begin
      first_block <= 1'b0;
      block_x <= take_x;
      block_y <= take_y;
    end
  end

  // Constants of the block's first slot, which is x mod 16: 224 + 32x for
  // bilinear columns and 219 + 32x for the patch.
  always_ff @(posedge clk) begin
    if (set_take) begin
      slot_bilinear <= take_x[3:0] + 4'd7;
      slot_patch <= take_x[3:0] + 4'd6;
      strips_need <= take_x + WINDOW_STRIPS;
    end
  end

  // Both windows hold strips x to x+14 of the block's row. The flag is
  // cleared at the take and valid from the second cycle after it.
  always_ff @(posedge clk) begin
    if (!rst_n || set_take) begin
      strips_ok <= 1'b0;
    end else begin
      strips_ok <= (prev_fetch_row == block_y) && (prev_strips_done >= strips_need)
                && (next_fetch_row == block_y) && (next_strips_done >= strips_need);
    end
  end

  // candidate table

  always_ff @(posedge clk) begin
    if (set_take) begin
      for (int i = 0; i < NIND; i++) begin
        table_vx[i] <= set_vx[i*VX_W +: VX_W];
        table_vy[i] <= set_vy[i*VY_W +: VY_W];
        table_pen[i] <= set_pen[i*PEN_W +: PEN_W];
      end
    end
    if (load_left) begin
      for (int i = 0; i < NDEP; i++) begin
        table_vx[NIND+i] <= dep_vx[i*VX_W +: VX_W];
        table_vy[NIND+i] <= dep_vy[i*VY_W +: VY_W];
        table_pen[NIND+i] <= dep_pen[i*PEN_W +: PEN_W];
      end
    end
  end

  for (genvar i = 0; i < NCAND; i++) begin : g_pen
    assign pen_table[i*PEN_W +: PEN_W] = table_pen[i];
  end

  // address preparation

  // Two stages, a table read and the address adders, keep the command
  // register one burst ahead. The left candidate skips them (below).
  assign lookup_index = winner_seen ? winner_index : bl_index;
  assign lookup = (state == S_WINNER) && (bl_valid || winner_seen) && !refine_pending;
  assign fill = ((state == S_IND) && fill_index <= LAST_IND)
             || ((state == S_DEP) && left_issued && fill_index <= LAST_DEP);
  assign advance = !ready_valid || load_ready;
  assign table_index = lookup ? lookup_index : fill_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_valid <= 1'b0;
      ready_valid <= 1'b0;
    end else begin
      if (lookup || (fill && (!source_valid || advance))) begin
        source_valid <= 1'b1;
      end else if (advance) begin
        source_valid <= 1'b0;
      end
      if (advance) begin
        ready_valid <= source_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || set_take) begin
      fill_index <= '0;
    end else if (load_left) begin
      fill_index <= LEFT + 5'd1;
    end else if (fill && (!source_valid || advance)) begin
      fill_index <= fill_index + 5'd1;
    end
  end

  // Indexes stay below 24 by the schedule. The reads are guarded all the same, so that
  // every index of five bits reads a defined value.
  always_ff @(posedge clk) begin
    if (lookup || (fill && (!source_valid || advance))) begin
      source_vx <= (table_index < 5'(NCAND)) ? table_vx[table_index] : '0;
      source_vy <= (table_index < 5'(NCAND)) ? table_vy[table_index] : '0;
      source_patch <= lookup;
      source_index <= table_index;
    end
    if (advance && source_valid) begin
      ready <= address(source_vx, source_vy, source_patch, slot_bilinear, slot_patch);
      ready_patch <= source_patch;
      ready_index <= source_index;
    end
  end

  // read bursts

  assign cmd_last = cmd_patch ? (cmd_step == PATCH_LAST_STEP) : (cmd_step == BILINEAR_LAST_STEP);
  assign cmd_free = !rd_en || cmd_last;

  // Independent reads wait for the block's strips. Dependent reads start
  // with the left candidate straight from the candidate unit's registers,
  // the one path of the recursive loop that may not wait for preparation.
  assign load_left = (state == S_DEP) && !left_issued && dep_valid && cmd_free;
  assign load_ready = cmd_free && ready_valid && (
                        ((state == S_IND) && strips_ok && !write_turn)
                     || ((state == S_DEP) && left_issued && !write_turn)
                     || (state == S_PATCH));
  assign load = load_left || load_ready;

  // A pending refill write takes one cycle between two candidates, so that a slow source keeps
  // streaming while a block's reads run. The dependent candidates give writes their turn only
  // after the left read, which the loop hold-off below keeps clear of writes.
  assign write_turn = ((state == S_IND) || ((state == S_DEP) && left_issued))
                   && (prev_wr_req || next_wr_req) && !write_slot;
  assign left = address(dep_vx[VX_W-1:0], dep_vy[VY_W-1:0], 1'b0, slot_bilinear, slot_patch);

  always_ff @(posedge clk) begin
    if (!rst_n || set_take) begin
      left_issued <= 1'b0;
    end else if (load_left) begin
      left_issued <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
    end else begin
      rd_en <= load || (rd_en && !cmd_last);
    end
  end

  always_ff @(posedge clk) begin
    if (load_left) begin
      cmd <= left;
      cmd_patch <= 1'b0;
      cmd_index <= LEFT;
      cmd_step <= '0;
    end else if (load_ready) begin
      cmd <= ready;
      cmd_patch <= ready_patch;
      cmd_index <= ready_index;
      cmd_step <= '0;
    end else if (rd_en) begin
      cmd_step <= cmd_step + 4'd1;
      // A patch row pair is read as strips s, s+1 then s+1, s+2.
      if (!cmd_patch || cmd_step[0]) begin
        cmd.prev_row <= cmd.prev_row + 6'd2;
        cmd.next_row <= cmd.next_row + 6'd2;
      end
      if (cmd_patch) begin
        cmd.prev_slot <= cmd_step[0] ? cmd.prev_slot - 4'd1 : cmd.prev_slot + 4'd1;
        cmd.next_slot <= cmd_step[0] ? cmd.next_slot - 4'd1 : cmd.next_slot + 4'd1;
      end
    end
  end

  assign prev_rd_row = cmd.prev_row;
  assign prev_rd_slot = cmd.prev_slot;
  assign prev_rd_shift = cmd.prev_shift;
  assign next_rd_row = cmd.next_row;
  assign next_rd_slot = cmd.next_slot;
  assign next_rd_shift = cmd.next_shift;

  always_comb begin
    rd_tag = '0;
    rd_tag[TAG_KIND] = cmd_patch ? KIND_PATCH : KIND_BILINEAR;
    rd_tag[TAG_STEP_LSB +: 4] = cmd_step;
    rd_tag[TAG_INDEX_LSB +: 5] = cmd_index;
    rd_tag[TAG_FX_PREV_LSB +: 2] = cmd.prev_fx;
    rd_tag[TAG_FY_PREV_LSB +: 2] = cmd.prev_fy;
    rd_tag[TAG_FX_NEXT_LSB +: 2] = cmd.next_fx;
    rd_tag[TAG_FY_NEXT_LSB +: 2] = cmd.next_fy;
  end

  // refill writes

  // From the cycle after the previous block's refined word is known until
  // the left read is in the command register, writes stay off the port, but
  // only once every independent read is out: a late strip must not stop the
  // loop. The first block of a row has no left neighbour to wait for.
  assign loop_hold = (state == S_DEP) && !left_issued && cmd_free && (block_x != 8'd0)
                  && (final_valid || !refine_pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
    end else begin
      write_slot <= !(load || (rd_en && !cmd_last)) && !loop_hold;
    end
  end

  assign prev_wr_grant = prev_wr_req && write_slot;
  assign next_wr_grant = next_wr_req && write_slot;

  // winner and patch

  always_ff @(posedge clk) begin
    if (!rst_n || lookup) begin
      winner_seen <= 1'b0;
    end else if (bl_valid) begin
      winner_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (bl_valid) begin
      winner_index <= bl_index;
    end
    if (lookup) begin
      win_vx <= (lookup_index < 5'(NCAND)) ? table_vx[lookup_index] : '0;
      win_vy <= (lookup_index < 5'(NCAND)) ? table_vy[lookup_index] : '0;
      release_row <= row_end;
    end
  end

  // The patch and the winner belong to one block from its lookup until its
  // refined word, so the next lookup waits for that word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refine_pending <= 1'b0;
    end else if (lookup) begin
      refine_pending <= 1'b1;
    end else if (final_valid) begin
      refine_pending <= 1'b0;
    end
  end

  // The oldest strip is free once the last patch read is in the command
  // register: a write granted from the next cycle reaches the banks after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strip_release <= 1'b0;
      row_release <= 1'b0;
    end else begin
      strip_release <= rd_en && cmd_patch && cmd_last && !release_row;
      row_release <= rd_en && cmd_patch && cmd_last && release_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      patch_ready <= 1'b0;
      bicubic_start <= 1'b0;
    end else begin
      bicubic_start <= patch_ready && !bicubic_busy && out_space && !bicubic_start;
      if (patch_done) begin
        patch_ready <= 1'b1;
      end else if (bicubic_start) begin
        patch_ready <= 1'b0;
      end
    end
  end

  // recursive loop bound

  // The loop opens in the cycle the previous block's refined word is registered, or later, once
  // the block in the same row has its strips and its independent reads out, and loop_count counts
  // the cycles since. The left read's data is in the read registers at the macros three cycles
  // after the read is in the command register, so six cycles, SRAM read included, leave the
  // command register until count 2. No refill write may be granted from count 1 until then.
  localparam logic [2:0] LOOP_CYCLES = 3'd6;
  localparam logic [2:0] READ_LATENCY = 3'd3;
  localparam logic [2:0] LEFT_LATE = LOOP_CYCLES - READ_LATENCY;

  logic [2:0] loop_count;
  logic       loop_open;
  logic       left_in_cmd;

  assign left_in_cmd = rd_en && !cmd_patch && (cmd_index == LEFT) && (cmd_step == 4'd0);
  assign loop_open = loop_hold || (loop_count != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || left_in_cmd) begin
      loop_count <= '0;
    end else if (loop_open && loop_count != 3'd7) begin
      loop_count <= loop_count + 3'd1;
    end
  end

  // Only a definite violation fires, so an unreset block stays quiet in a four-state simulation.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((left_in_cmd && loop_count >= LEFT_LATE) !== 1'b1)
        else $error("mvr_sequencer: left candidate read data registered more than six cycles after the loop opened");
      assert ((!left_in_cmd && loop_count >= LEFT_LATE) !== 1'b1)
        else $error("mvr_sequencer: left candidate not read within six cycles of the loop opening");
      assert ((loop_count != 3'd0 && (prev_wr_grant || next_wr_grant)) !== 1'b1)
        else $error("mvr_sequencer: refill write granted inside the recursive loop");
      assert ((rd_en && (prev_wr_grant || next_wr_grant)) !== 1'b1)
        else $error("mvr_sequencer: write granted during a read");
      assert ((load_ready && state == S_IND && !strips_ok) !== 1'b1)
        else $error("mvr_sequencer: independent read before its strips are complete");
    end
  end

endmodule

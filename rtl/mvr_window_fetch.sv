// Luma stream into the search window of one reference.
// Beats are counted into strips and block rows whatever tlast and tuser say. An even row is held
// and written with the odd row below it as one request, and a one-beat skid register keeps the
// registered tready at one beat a cycle while requests are granted at once. A strip starts only
// while a slot is free, and the next block row only after the sequencer releases the row.
module mvr_window_fetch (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] s_tdata,
  input  logic        s_tvalid,
  input  logic        s_tlast,
  input  logic        s_tuser,
  output logic        s_tready,

  input  logic [7:0]  cfg_width,
  input  logic [7:0]  cfg_height,
  input  logic        frame_open,
  input  logic        strip_release,
  input  logic        row_release,

  output logic        wr_req,
  output logic [3:0]  wr_slot,
  output logic [4:0]  wr_pair,
  output logic [63:0] wr_even,
  output logic [63:0] wr_odd,
  input  logic        wr_grant,

  output logic [7:0]  fetch_row,
  output logic [7:0]  strips_done,
  output logic        frame_done,

  output logic        err_tlast,
  output logic        err_tuser,
  output logic        err_drop
);

  typedef enum logic [1:0] {
    IDLE,
    SEEK,
    RUN,
    DONE
  } state_t;

  localparam logic [4:0] SLOTS = 5'd16;

  state_t      state_q;
  state_t      state_next;
  logic        skid_valid_q;
  logic        skid_last_q;
  logic        skid_user_q;
  logic [63:0] skid_data_q;
  logic [5:0]  beat_q;
  logic [7:0]  strip_q;
  logic [4:0]  credit_q;
  logic        fetched_q;

  logic        head_valid;
  logic        head_last;
  logic        head_user;
  logic [63:0] head_data;
  logic        pair_free;
  logic        strip_start;
  logic        strip_end;
  logic        last_strip;
  logic        last_row;
  logic        room;
  logic        take;
  logic        drop;
  logic        row_written;
  logic        row_step;
  logic        fetched_next;
  logic        skid_next;
  logic        pair_done;

  // head of the stream: the skid beat first
  assign head_valid = skid_valid_q | (s_tvalid & s_tready);
  assign head_last = skid_valid_q ? skid_last_q : s_tlast;
  assign head_user = skid_valid_q ? skid_user_q : s_tuser;
  assign head_data = skid_valid_q ? skid_data_q : s_tdata;

  // position checks
  assign strip_start = beat_q == 6'd0;
  assign strip_end = beat_q == 6'd63;
  assign last_strip = strip_q == cfg_width + 8'd13;
  assign last_row = fetch_row == cfg_height - 8'd1;

  // The even register frees in the cycle its request is granted.
  assign pair_free = !wr_req | wr_grant;
  assign room = !fetched_q & (beat_q[0] | pair_free) & (!strip_start | credit_q != 5'd0);

  assign take = head_valid & room & ((state_q == RUN) | ((state_q == SEEK) & head_user));
  assign drop = head_valid & (state_q == SEEK) & !head_user;

  // row and frame ends
  assign row_written = fetched_q & !wr_req;
  assign row_step = (state_q == RUN) & row_written & !last_row & row_release;
  assign pair_done = wr_req & wr_grant & (wr_pair == 5'd31);

  always_comb begin
    state_next = state_q;
    if (frame_open) begin
      state_next = SEEK;
    end else if ((state_q == SEEK) & take) begin
      state_next = RUN;
    end else if ((state_q == RUN) & row_written & last_row) begin
      state_next = DONE;
    end
  end

  // ready once the skid is empty, while the row still has beats to take
  assign skid_next = head_valid & !take & !drop;
  assign fetched_next = frame_open ? 1'b0
                      : row_step ? 1'b0
                      : fetched_q | (take & strip_end & last_strip);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_tready <= 1'b0;
    end else begin
      s_tready <= (state_next != IDLE) & !fetched_next & !skid_next;
    end
  end

  // skid register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid_q <= 1'b0;
    end else begin
      skid_valid_q <= skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid_q) begin
      skid_data_q <= s_tdata;
      skid_last_q <= s_tlast;
      skid_user_q <= s_tuser;
    end
  end

  // frame, row and strip counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      beat_q <= '0;
      strip_q <= '0;
      fetch_row <= '0;
      credit_q <= SLOTS;
      strips_done <= '0;
      fetched_q <= 1'b0;
    end else begin
      state_q <= state_next;
      fetched_q <= fetched_next;
      if (frame_open | row_step) begin
        beat_q <= '0;
        strip_q <= '0;
        credit_q <= SLOTS;
        strips_done <= '0;
        fetch_row <= frame_open ? 8'd0 : fetch_row + 8'd1;
      end else begin
        if (take) begin
          beat_q <= beat_q + 6'd1;
        end
        if (take & strip_end) begin
          strip_q <= strip_q + 8'd1;
        end
        credit_q <= credit_q + 5'(strip_release) - 5'(take & strip_start);
        if (pair_done) begin
          strips_done <= strips_done + 8'd1;
        end
      end
    end
  end

  // row pair request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_req <= 1'b0;
    end else begin
      wr_req <= (take & beat_q[0]) | (wr_req & !wr_grant);
    end
  end

  always_ff @(posedge clk) begin
    if (!beat_q[0] & pair_free) begin
      wr_even <= head_data;
    end
    if (beat_q[0]) begin
      wr_odd <= head_data;
      wr_slot <= strip_q[3:0];
      wr_pair <= beat_q[5:1];
    end
  end

  assign frame_done = state_q == DONE;

  // stream errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_tlast <= 1'b0;
      err_tuser <= 1'b0;
      err_drop <= 1'b0;
    end else begin
      err_tlast <= take & (head_last != strip_end);
      err_tuser <= take & head_user & (state_q == RUN);
      err_drop <= drop;
    end
  end

  // sequencer handshakes
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!frame_open || state_q == IDLE || state_q == DONE)
        else $error("frame opened while a frame is fetched");
      assert (!row_release || state_q != RUN || row_written)
        else $error("row released before it was written");
      assert (!strip_release || credit_q < SLOTS || (take & strip_start))
        else $error("strip released with every slot free");
      assert (!wr_grant || wr_req)
        else $error("write granted without a request");
    end
  end

endmodule

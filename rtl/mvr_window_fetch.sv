// Luma stream into the search window of one reference.
// The port loads only a one-beat port stage, which feeds a four-beat input buffer, and s_tready is
// computed from registers alone as if a beat moves whenever it is high. The registered beat drops
// beats before the frame's tuser beat, and the port closes after the frame's last beat. Behind the
// buffer, beats are counted into strips and block rows whatever tlast and tuser say, an even row is
// held and written with the odd row below it as one request, a strip starts only while a slot is
// free, and the next block row only after the sequencer releases the row.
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
    RUN,
    DONE
  } state_t;

  typedef struct packed {
    logic        user;
    logic        last;
    logic [63:0] data;
  } beat_t;

  localparam logic [4:0] SLOTS = 5'd16;

  // port stage
  logic        port_valid_q;
  beat_t       port_beat_q;

  // input buffer
  beat_t       entry_q [4];
  logic [2:0]  count_q;
  logic [1:0]  write_q;
  logic [1:0]  read_q;
  logic        open_q;
  logic        seek_q;
  logic        store;
  logic        drop;
  logic        frame_tail;
  logic [5:0]  port_place;
  logic [5:0]  stage_place;
  logic        final_place;
  logic        final_store;
  logic        open_next;
  logic [2:0]  count_next;
  logic        ready_next;

  // counting
  state_t      state_q;
  state_t      state_next;
  logic [5:0]  beat_q;
  logic [7:0]  strip_q;
  logic [4:0]  credit_q;
  logic        fetched_q;
  logic        first_q;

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
  logic        row_written;
  logic        row_step;
  logic        fetched_next;
  logic        pair_done;

  // port stage
  // The data registers load in every cycle with s_tready high, because whether a beat moved is
  // known only in the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= s_tvalid & s_tready;
    end
  end

  always_ff @(posedge clk) begin
    if (s_tready) begin
      port_beat_q <= '{user: s_tuser, last: s_tlast, data: s_tdata};
    end
  end

  // input buffer
  // A beat before the tuser beat of an open frame is accepted and dropped.
  assign store = port_valid_q & (!seek_q | port_beat_q.user);
  assign drop = port_valid_q & seek_q & !port_beat_q.user;

  // The buffered beats come right after the counted position and the port stage's beat after
  // them, so the frame's last beat is known by its place once the count is in the last strip.
  assign frame_tail = last_row & last_strip & !fetched_q & (state_q == RUN);
  assign stage_place = beat_q + 6'(count_q);
  assign port_place = stage_place + 6'(store);
  assign final_store = store & frame_tail & (stage_place == 6'd63);
  assign final_place = frame_tail & (port_place == 6'd63);

  assign open_next = frame_open | (open_q & !final_store);

  // Ready counts the beat that may move now, so the port stage always finds room. It drops for a
  // cycle after the place of the frame's last beat was offered, and returns if that beat did not
  // move.
  assign count_next = count_q + 3'(store) - 3'(take);
  assign ready_next = (frame_open | (open_q & !final_store))
                    & !(s_tready & final_place)
                    & (count_next + 3'(s_tready) <= 3'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_tready <= 1'b0;
    end else begin
      s_tready <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      write_q <= '0;
      read_q <= '0;
      open_q <= 1'b0;
      seek_q <= 1'b0;
    end else begin
      count_q <= count_next;
      write_q <= write_q + 2'(store);
      read_q <= read_q + 2'(take);
      open_q <= open_next;
      if (frame_open) begin
        seek_q <= 1'b1;
      end else if (port_valid_q & port_beat_q.user) begin
        seek_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      entry_q[write_q] <= port_beat_q;
    end
  end

  assign head_valid = count_q != 3'd0;
  assign head_last = entry_q[read_q].last;
  assign head_user = entry_q[read_q].user;
  assign head_data = entry_q[read_q].data;

  // position checks
  assign strip_start = beat_q == 6'd0;
  assign strip_end = beat_q == 6'd63;
  assign last_strip = strip_q == cfg_width + 8'd13;
  assign last_row = fetch_row == cfg_height - 8'd1;

  // The even register frees in the cycle its request is granted.
  assign pair_free = !wr_req | wr_grant;
  assign room = !fetched_q & (beat_q[0] | pair_free) & (!strip_start | credit_q != 5'd0);
  assign take = head_valid & room & (state_q == RUN);

  // row and frame ends
  assign row_written = fetched_q & !wr_req;
  assign row_step = (state_q == RUN) & row_written & !last_row & row_release;
  assign pair_done = wr_req & wr_grant & (wr_pair == 5'd31);

  always_comb begin
    state_next = state_q;
    if (frame_open) begin
      state_next = RUN;
    end else if ((state_q == RUN) & row_written & last_row) begin
      state_next = DONE;
    end
  end

  assign fetched_next = frame_open ? 1'b0
                      : row_step ? 1'b0
                      : fetched_q | (take & strip_end & last_strip);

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
      first_q <= 1'b0;
    end else begin
      state_q <= state_next;
      fetched_q <= fetched_next;
      if (frame_open) begin
        first_q <= 1'b1;
      end else if (take) begin
        first_q <= 1'b0;
      end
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
      err_tuser <= take & head_user & !first_q;
      err_drop <= drop;
    end
  end

  // sequencer handshakes
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((!frame_open || ((state_q == IDLE || state_q == DONE) && count_q == 3'd0 && !port_valid_q)) !== 1'b0)
        else $error("frame opened while a frame is fetched");
      assert ((!row_release || state_q != RUN || row_written) !== 1'b0)
        else $error("row released before it was written");
      assert ((!strip_release || credit_q < SLOTS || (take & strip_start)) !== 1'b0)
        else $error("strip released with every slot free");
      assert ((!wr_grant || wr_req) !== 1'b0)
        else $error("write granted without a request");
      assert ((!(s_tready && count_q + 3'(port_valid_q) > 3'd3)) !== 1'b0)
        else $error("input buffer full while the port is ready");
      assert ((!(port_valid_q && count_q == 3'd4)) !== 1'b0)
        else $error("port stage beat finds the input buffer full");
    end
  end

endmodule

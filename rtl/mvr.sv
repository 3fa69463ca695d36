// Motion vector refiner, top level
module mvr
  import mvr_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic [63:0] prev_tdata,
  input  logic        prev_tvalid,
  input  logic        prev_tlast,
  input  logic        prev_tuser,
  output logic        prev_tready,

  input  logic [63:0] next_tdata,
  input  logic        next_tvalid,
  input  logic        next_tlast,
  input  logic        next_tuser,
  output logic        next_tready,

  input  logic [31:0] field_tdata,
  input  logic        field_tvalid,
  input  logic        field_tlast,
  input  logic        field_tuser,
  output logic        field_tready,

  output logic [31:0] vec_tdata,
  output logic        vec_tvalid,
  output logic        vec_tlast,
  output logic        vec_tuser,
  input  logic        vec_tready,

  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  input  logic        scan_en,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out
);

  localparam int NIND = 20;
  localparam int NDEP = 4;
  localparam int NCAND = NIND + NDEP;

  // The chains are stitched in the layout.
  assign scan_out = '0;

  // resets
  logic clk_rst_n;
  logic pclk_rst_n;

  mvr_reset_sync u_rst_clk (
    .clk       (clk),
    .scan_en   (scan_en),
    .rst_in_n  (rst_n),
    .rst_out_n (clk_rst_n)
  );

  mvr_reset_sync u_rst_pclk (
    .clk       (pclk),
    .scan_en   (scan_en),
    .rst_in_n  (presetn),
    .rst_out_n (pclk_rst_n)
  );

  // set in use
  logic [7:0]  cfg_width;
  logic [7:0]  cfg_height;
  logic [7:0]  cfg_pen_zero;
  logic [7:0]  cfg_pen_spatial;
  logic [7:0]  cfg_pen_temporal;
  logic [7:0]  cfg_pen_update;
  logic [7:0]  cfg_occ_penalty;
  logic [7:0]  cfg_occ_threshold;
  logic [12:0] cfg_unreliable;
  logic [15:0] cfg_seed;

  // frame control
  logic boundary;
  logic boundary_done;
  logic frame_open;
  logic frame_end;
  logic frame_busy;

  // events
  logic prev_err_tlast;
  logic prev_err_tuser;
  logic prev_err_drop;
  logic next_err_tlast;
  logic next_err_tuser;
  logic next_err_drop;
  logic field_err_tlast;
  logic field_err_tuser;
  logic field_err_drop;
  logic err_dropped;

  // window writes
  logic        prev_wr_req;
  logic [3:0]  prev_wr_slot;
  logic [4:0]  prev_wr_pair;
  logic [63:0] prev_wr_even;
  logic [63:0] prev_wr_odd;
  logic        prev_wr_grant;
  logic [7:0]  prev_fetch_row;
  logic [7:0]  prev_strips_done;
  logic        next_wr_req;
  logic [3:0]  next_wr_slot;
  logic [4:0]  next_wr_pair;
  logic [63:0] next_wr_even;
  logic [63:0] next_wr_odd;
  logic        next_wr_grant;
  logic [7:0]  next_fetch_row;
  logic [7:0]  next_strips_done;
  logic        strip_release;
  logic        row_release;

  // window reads
  logic             rd_en;
  logic [5:0]       prev_rd_row;
  logic [3:0]       prev_rd_slot;
  logic [2:0]       prev_rd_shift;
  logic [5:0]       next_rd_row;
  logic [3:0]       next_rd_slot;
  logic [2:0]       next_rd_shift;
  logic [TAG_W-1:0] rd_tag;
  logic             prev_out_valid;
  logic [TAG_W-1:0] prev_out_tag;
  logic [71:0]      prev_out_top;
  logic [71:0]      prev_out_bot;
  logic             next_out_valid;
  logic [TAG_W-1:0] next_out_tag;
  logic [71:0]      next_out_top;
  logic [71:0]      next_out_bot;

  // candidates
  logic                   set_valid;
  logic                   set_take;
  logic [NIND*VX_W-1:0]   set_vx;
  logic [NIND*VY_W-1:0]   set_vy;
  logic [NIND*PEN_W-1:0]  set_pen;
  logic                   dep_valid;
  logic [NDEP*VX_W-1:0]   dep_vx;
  logic [NDEP*VY_W-1:0]   dep_vy;
  logic [NDEP*PEN_W-1:0]  dep_pen;
  logic [NCAND*PEN_W-1:0] pen_table;

  // scores
  logic             sad_valid;
  logic [4:0]       sad_index;
  logic [SAD_W-1:0] sad_value;
  logic             bl_valid;
  logic [4:0]       bl_index;
  logic [1151:0]    patch_prev;
  logic [1151:0]    patch_next;
  logic             patch_done;
  logic             bicubic_start;
  logic             bicubic_busy;
  logic [VX_W-1:0]  win_vx;
  logic [VY_W-1:0]  win_vy;
  logic             res_valid;
  logic [3:0]       res_index;
  logic [SAD_W-1:0] res_sad;
  logic             final_valid;
  logic [31:0]      final_word;
  logic             out_space;

  // registers

  mvr_apb_regs u_regs (
    .pclk              (pclk),
    .presetn           (pclk_rst_n),
    .paddr             (paddr),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .irq               (irq),
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .scan_en           (scan_en),
    .boundary          (boundary),
    .boundary_done     (boundary_done),
    .cfg_width         (cfg_width),
    .cfg_height        (cfg_height),
    .cfg_pen_zero      (cfg_pen_zero),
    .cfg_pen_spatial   (cfg_pen_spatial),
    .cfg_pen_temporal  (cfg_pen_temporal),
    .cfg_pen_update    (cfg_pen_update),
    .cfg_occ_penalty   (cfg_occ_penalty),
    .cfg_occ_threshold (cfg_occ_threshold),
    .cfg_unreliable    (cfg_unreliable),
    .cfg_seed          (cfg_seed),
    .evt_frame_done    (frame_end),
    .frame_busy        (frame_busy),
    .evt_error         ({err_dropped, field_err_tuser, next_err_tuser, prev_err_tuser,
                         field_err_tlast, next_err_tlast, prev_err_tlast})
  );

  // window fetch

  mvr_window_fetch u_fetch_prev (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .s_tdata       (prev_tdata),
    .s_tvalid      (prev_tvalid),
    .s_tlast       (prev_tlast),
    .s_tuser       (prev_tuser),
    .s_tready      (prev_tready),
    .cfg_width     (cfg_width),
    .cfg_height    (cfg_height),
    .frame_open    (frame_open),
    .strip_release (strip_release),
    .row_release   (row_release),
    .wr_req        (prev_wr_req),
    .wr_slot       (prev_wr_slot),
    .wr_pair       (prev_wr_pair),
    .wr_even       (prev_wr_even),
    .wr_odd        (prev_wr_odd),
    .wr_grant      (prev_wr_grant),
    .fetch_row     (prev_fetch_row),
    .strips_done   (prev_strips_done),
    .frame_done    (),
    .err_tlast     (prev_err_tlast),
    .err_tuser     (prev_err_tuser),
    .err_drop      (prev_err_drop)
  );

  mvr_window_fetch u_fetch_next (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .s_tdata       (next_tdata),
    .s_tvalid      (next_tvalid),
    .s_tlast       (next_tlast),
    .s_tuser       (next_tuser),
    .s_tready      (next_tready),
    .cfg_width     (cfg_width),
    .cfg_height    (cfg_height),
    .frame_open    (frame_open),
    .strip_release (strip_release),
    .row_release   (row_release),
    .wr_req        (next_wr_req),
    .wr_slot       (next_wr_slot),
    .wr_pair       (next_wr_pair),
    .wr_even       (next_wr_even),
    .wr_odd        (next_wr_odd),
    .wr_grant      (next_wr_grant),
    .fetch_row     (next_fetch_row),
    .strips_done   (next_strips_done),
    .frame_done    (),
    .err_tlast     (next_err_tlast),
    .err_tuser     (next_err_tuser),
    .err_drop      (next_err_drop)
  );

  // window banks and alignment

  mvr_window_read u_win_prev (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .scan_en   (scan_en),
    .wr_en     (prev_wr_grant),
    .wr_slot   (prev_wr_slot),
    .wr_pair   (prev_wr_pair),
    .wr_even   (prev_wr_even),
    .wr_odd    (prev_wr_odd),
    .rd_en     (rd_en),
    .rd_row    (prev_rd_row),
    .rd_slot   (prev_rd_slot),
    .rd_shift  (prev_rd_shift),
    .rd_tag    (rd_tag),
    .out_valid (prev_out_valid),
    .out_tag   (prev_out_tag),
    .out_top   (prev_out_top),
    .out_bot   (prev_out_bot)
  );

  mvr_window_read u_win_next (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .scan_en   (scan_en),
    .wr_en     (next_wr_grant),
    .wr_slot   (next_wr_slot),
    .wr_pair   (next_wr_pair),
    .wr_even   (next_wr_even),
    .wr_odd    (next_wr_odd),
    .rd_en     (rd_en),
    .rd_row    (next_rd_row),
    .rd_slot   (next_rd_slot),
    .rd_shift  (next_rd_shift),
    .rd_tag    (rd_tag),
    .out_valid (next_out_valid),
    .out_tag   (next_out_tag),
    .out_top   (next_out_top),
    .out_bot   (next_out_bot)
  );

  // matching

  mvr_bilinear #(
    .LANES (LANES)
  ) u_bilinear (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .scan_en    (scan_en),
    .prev_valid (prev_out_valid),
    .prev_tag   (prev_out_tag),
    .prev_top   (prev_out_top),
    .prev_bot   (prev_out_bot),
    .next_valid (next_out_valid),
    .next_tag   (next_out_tag),
    .next_top   (next_out_top),
    .next_bot   (next_out_bot),
    .sad_valid  (sad_valid),
    .sad_index  (sad_index),
    .sad_value  (sad_value)
  );

  mvr_patch u_patch (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .scan_en    (scan_en),
    .prev_valid (prev_out_valid),
    .prev_tag   (prev_out_tag),
    .prev_top   (prev_out_top),
    .prev_bot   (prev_out_bot),
    .next_valid (next_out_valid),
    .next_tag   (next_out_tag),
    .next_top   (next_out_top),
    .next_bot   (next_out_bot),
    .patch_prev (patch_prev),
    .patch_next (patch_next),
    .patch_done (patch_done)
  );

  mvr_bicubic #(
    .LANES (LANES)
  ) u_bicubic (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .scan_en    (scan_en),
    .start      (bicubic_start),
    .win_vx     (win_vx),
    .win_vy     (win_vy),
    .patch_prev (patch_prev),
    .patch_next (patch_next),
    .res_valid  (res_valid),
    .res_index  (res_index),
    .res_sad    (res_sad),
    .busy       (bicubic_busy)
  );

  // candidates

  mvr_candidates #(
    .LANES (LANES)
  ) u_cand (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .scan_en          (scan_en),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .cfg_pen_zero     (cfg_pen_zero),
    .cfg_pen_spatial  (cfg_pen_spatial),
    .cfg_pen_temporal (cfg_pen_temporal),
    .cfg_pen_update   (cfg_pen_update),
    .cfg_occ_penalty  (cfg_occ_penalty),
    .cfg_seed         (cfg_seed),
    .frame_open       (frame_open),
    .s_tdata          (field_tdata),
    .s_tvalid         (field_tvalid),
    .s_tlast          (field_tlast),
    .s_tuser          (field_tuser),
    .s_tready         (field_tready),
    .err_tlast        (field_err_tlast),
    .err_tuser        (field_err_tuser),
    .err_drop         (field_err_drop),
    .set_valid        (set_valid),
    .set_take         (set_take),
    .set_vx           (set_vx),
    .set_vy           (set_vy),
    .set_pen          (set_pen),
    .final_valid      (final_valid),
    .final_word       (final_word),
    .dep_valid        (dep_valid),
    .dep_vx           (dep_vx),
    .dep_vy           (dep_vy),
    .dep_pen          (dep_pen)
  );

  // schedule

  mvr_sequencer #(
    .LANES (LANES)
  ) u_seq (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .boundary         (boundary),
    .boundary_done    (boundary_done),
    .frame_open       (frame_open),
    .frame_end        (frame_end),
    .frame_busy       (frame_busy),
    .err_drop         ({field_err_drop, next_err_drop, prev_err_drop}),
    .err_dropped      (err_dropped),
    .prev_wr_req      (prev_wr_req),
    .next_wr_req      (next_wr_req),
    .prev_wr_grant    (prev_wr_grant),
    .next_wr_grant    (next_wr_grant),
    .prev_fetch_row   (prev_fetch_row),
    .prev_strips_done (prev_strips_done),
    .next_fetch_row   (next_fetch_row),
    .next_strips_done (next_strips_done),
    .strip_release    (strip_release),
    .row_release      (row_release),
    .rd_en            (rd_en),
    .prev_rd_row      (prev_rd_row),
    .prev_rd_slot     (prev_rd_slot),
    .prev_rd_shift    (prev_rd_shift),
    .next_rd_row      (next_rd_row),
    .next_rd_slot     (next_rd_slot),
    .next_rd_shift    (next_rd_shift),
    .rd_tag           (rd_tag),
    .set_valid        (set_valid),
    .set_take         (set_take),
    .set_vx           (set_vx),
    .set_vy           (set_vy),
    .set_pen          (set_pen),
    .dep_valid        (dep_valid),
    .dep_vx           (dep_vx),
    .dep_vy           (dep_vy),
    .dep_pen          (dep_pen),
    .pen_table        (pen_table),
    .bl_valid         (bl_valid),
    .bl_index         (bl_index),
    .final_valid      (final_valid),
    .out_space        (out_space),
    .patch_done       (patch_done),
    .bicubic_busy     (bicubic_busy),
    .bicubic_start    (bicubic_start),
    .win_vx           (win_vx),
    .win_vy           (win_vy)
  );

  // select and output

  mvr_select #(
    .LANES (LANES)
  ) u_select (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .cfg_width         (cfg_width),
    .cfg_height        (cfg_height),
    .cfg_occ_threshold (cfg_occ_threshold),
    .cfg_unreliable    (cfg_unreliable),
    .frame_open        (frame_open),
    .sad_valid         (sad_valid),
    .sad_index         (sad_index),
    .sad_value         (sad_value),
    .pen_table         (pen_table),
    .bl_valid          (bl_valid),
    .bl_index          (bl_index),
    .res_valid         (res_valid),
    .res_index         (res_index),
    .res_sad           (res_sad),
    .win_vx            (win_vx),
    .win_vy            (win_vy),
    .final_valid       (final_valid),
    .final_word        (final_word),
    .frame_end         (frame_end),
    .out_space         (out_space),
    .vec_tdata         (vec_tdata),
    .vec_tvalid        (vec_tvalid),
    .vec_tlast         (vec_tlast),
    .vec_tuser         (vec_tuser),
    .vec_tready        (vec_tready)
  );

endmodule

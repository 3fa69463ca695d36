// Search window of one reference, held in four banks by row parity and slot parity.
// A read of two neighbouring rows in two neighbouring slots therefore touches every bank once.
// The read data is registered at the macros, swapped back into row and column order, and shifted
// to the column offset of the read.
module mvr_window_read
  import mvr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             wr_en,
  input  logic [3:0]       wr_slot,
  input  logic [4:0]       wr_pair,
  input  logic [63:0]      wr_even,
  input  logic [63:0]      wr_odd,

  input  logic             rd_en,
  input  logic [5:0]       rd_row,
  input  logic [3:0]       rd_slot,
  input  logic [2:0]       rd_shift,
  input  logic [TAG_W-1:0] rd_tag,

  output logic             out_valid,
  output logic [TAG_W-1:0] out_tag,
  output logic [71:0]      out_top,
  output logic [71:0]      out_bot
);

  logic [4:0]       even_pair;
  logic [2:0]       even_word;
  logic [3:0]       bank_ce;
  logic [7:0]       bank_addr [4];
  logic [63:0]      bank_wdata [4];
  logic [63:0]      bank_rdata [4];

  logic [2:0]       valid_q;
  logic [TAG_W-1:0] tag_q [3];
  logic [4:0]       align_q [3];
  logic [63:0]      read_q [4];

  logic             top_odd;
  logic             left_odd;
  logic [127:0]     top_row;
  logic [127:0]     bot_row;

  // bank addresses
  // Even-row banks hold row rd_row or rd_row + 1, whichever is even, and even-slot banks hold
  // rd_slot or rd_slot + 1 the same way, so each bank needs one of two fixed addresses.
  assign even_pair = 5'((rd_row + 6'd1) >> 1);
  assign even_word = 3'((rd_slot + 4'd1) >> 1);

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    localparam bit ROW_ODD = bank >= 2;
    localparam bit SLOT_ODD = bank % 2 == 1;

    assign bank_ce[bank] = rd_en | (wr_en & (wr_slot[0] == SLOT_ODD));
    assign bank_addr[bank] = wr_en ? {wr_pair, wr_slot[3:1]}
                                   : {ROW_ODD ? rd_row[5:1] : even_pair,
                                      SLOT_ODD ? rd_slot[3:1] : even_word};
    assign bank_wdata[bank] = ROW_ODD ? wr_odd : wr_even;

    mvr_sram_256x64 u_bank (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .ce      (bank_ce[bank]),
      .we      (wr_en),
      .addr    (bank_addr[bank]),
      .wdata   (bank_wdata[bank]),
      .rdata   (bank_rdata[bank])
    );
  end

  // read pipeline control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      out_valid <= 1'b0;
    end else begin
      valid_q <= {valid_q[1:0], rd_en};
      out_valid <= valid_q[2];
    end
  end

  // Each stage loads only behind a read, so that the stages hold, unclocked,
  // while the window port writes or idles.
  always_ff @(posedge clk) begin
    if (rd_en) begin
      tag_q[0] <= rd_tag;
      align_q[0] <= {rd_row[0], rd_slot[0], rd_shift};
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q[0]) begin
      tag_q[1] <= tag_q[0];
      align_q[1] <= align_q[0];
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q[1]) begin
      tag_q[2] <= tag_q[1];
      align_q[2] <= align_q[1];
    end
  end

  // read registers at the macros
  always_ff @(posedge clk) begin
    if (valid_q[1]) begin
      for (int bank = 0; bank < 4; bank++) begin
        read_q[bank] <= bank_rdata[bank];
      end
    end
  end

  // swap banks into row and column order
  assign top_odd = align_q[2][4];
  assign left_odd = align_q[2][3];

  always_comb begin
    case ({top_odd, left_odd})
      2'b00: begin
        top_row = {read_q[1], read_q[0]};
        bot_row = {read_q[3], read_q[2]};
      end
      2'b01: begin
        top_row = {read_q[0], read_q[1]};
        bot_row = {read_q[2], read_q[3]};
      end
      2'b10: begin
        top_row = {read_q[3], read_q[2]};
        bot_row = {read_q[1], read_q[0]};
      end
      default: begin
        top_row = {read_q[2], read_q[3]};
        bot_row = {read_q[0], read_q[1]};
      end
    endcase
  end

  // alignment shifter
  always_ff @(posedge clk) begin
    if (valid_q[2]) begin
      out_tag <= tag_q[2];
      out_top <= top_row[{1'b0, align_q[2][2:0], 3'b000} +: 72];
      out_bot <= bot_row[{1'b0, align_q[2][2:0], 3'b000} +: 72];
    end
  end

  // write and read share the port
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((!(wr_en && rd_en)) !== 1'b0)
        else $error("window write and read in one cycle");
      assert ((!(rd_en && rd_row == 6'd63)) !== 1'b0)
        else $error("window read below row 63");
    end
  end

endmodule

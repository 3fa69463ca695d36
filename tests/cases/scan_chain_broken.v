// mvr ports around 17 scan chains of three flops each, with the link into
// the second flop of chain 5 tied low, for the scan shift check
module mvr (
  input         clk,
  input         rst_n,
  input         pclk,
  input         presetn,
  input  [63:0] prev_tdata,
  input         prev_tvalid,
  input         prev_tlast,
  input         prev_tuser,
  output        prev_tready,
  input  [63:0] next_tdata,
  input         next_tvalid,
  input         next_tlast,
  input         next_tuser,
  output        next_tready,
  input  [31:0] field_tdata,
  input         field_tvalid,
  input         field_tlast,
  input         field_tuser,
  output        field_tready,
  output [31:0] vec_tdata,
  output        vec_tvalid,
  output        vec_tlast,
  output        vec_tuser,
  input         vec_tready,
  input  [11:0] paddr,
  input         psel,
  input         penable,
  input         pwrite,
  input  [31:0] pwdata,
  output [31:0] prdata,
  output        pready,
  output        pslverr,
  output        irq,
  input         scan_en,
  input  [16:0] scan_in,
  output [16:0] scan_out
);

  assign prev_tready = 1'b0;
  assign next_tready = 1'b0;
  assign field_tready = 1'b0;
  assign vec_tdata = 32'h0;
  assign vec_tvalid = 1'b0;
  assign vec_tlast = 1'b0;
  assign vec_tuser = 1'b0;
  assign prdata = 32'h0;
  assign pready = 1'b0;
  assign pslverr = 1'b0;
  assign irq = 1'b0;

  genvar chain;
  generate
    for (chain = 0; chain < 17; chain = chain + 1) begin : g_chain
      wire clock = (chain == 16) ? pclk : clk;
      wire [2:0] stage;

      SDFHx1_ASAP7_75t_R u_stage0 (.QN(stage[0]), .D(1'b0), .SE(scan_en), .SI(scan_in[chain]), .CLK(clock));
      SDFHx1_ASAP7_75t_R u_stage1 (.QN(stage[1]), .D(1'b0), .SE(scan_en), .SI((chain == 5) ? 1'b0 : stage[0]), .CLK(clock));
      SDFHx1_ASAP7_75t_R u_stage2 (.QN(stage[2]), .D(1'b0), .SE(scan_en), .SI(stage[1]), .CLK(clock));

      assign scan_out[chain] = stage[2];
    end
  endgenerate

endmodule

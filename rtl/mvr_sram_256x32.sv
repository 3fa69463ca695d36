// 256x32 single-port SRAM with its access registers and clock gate
module mvr_sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic        ce_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic        ram_en;
  logic        ram_clk;

  // access registers at the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= 1'b0;
    end else begin
      ce_q <= ce;
    end
  end

  // The macro reads these only in its access cycles, so they load only then
  // and hold, unclocked behind their gates, in between.
  always_ff @(posedge clk) begin
    if (ce) begin
      we_q <= we;
      addr_q <= addr;
    end
  end

  always_ff @(posedge clk) begin
    if (ce && we) begin
      wdata_q <= wdata;
    end
  end

  // macro clock runs only on an access, and through reset
  assign ram_en = ce_q | !rst_n;

  mvr_clock_gate u_gate (
    .clk     (clk),
    .en      (ram_en),
    .test_en (scan_en),
    .gclk    (ram_clk)
  );

  // The SRAM power and the power grid are sized for a macro clocked only in
  // its own access cycles. Only a definite violation fires, so an unreset
  // block stays quiet in a four-state simulation.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((ram_en && !ce_q) !== 1'b1)
        else $error("mvr_sram_256x32: macro clocked in a cycle without an access");
    end
  end

  fakeram7_256x32 u_ram (
    .clk     (ram_clk),
    .ce_in   (ce_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (rdata)
  );

endmodule

// Four-state reset check: no control output of mvr is unknown after reset
`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CLK_NS = 0.8417;
  localparam real PCLK_NS = 10.0;
  localparam int RST_CLK_CYCLES = 8;
  localparam int RST_PCLK_CYCLES = 4;
  localparam int WATCH_CLK_CYCLES = 400;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic [63:0] prev_tdata = '0;
  logic prev_tvalid = 1'b0;
  logic prev_tlast = 1'b0;
  logic prev_tuser = 1'b0;
  logic prev_tready;
  logic [63:0] next_tdata = '0;
  logic next_tvalid = 1'b0;
  logic next_tlast = 1'b0;
  logic next_tuser = 1'b0;
  logic next_tready;
  logic [31:0] field_tdata = '0;
  logic field_tvalid = 1'b0;
  logic field_tlast = 1'b0;
  logic field_tuser = 1'b0;
  logic field_tready;
  logic [31:0] vec_tdata;
  logic vec_tvalid;
  logic vec_tlast;
  logic vec_tuser;
  logic vec_tready = 1'b1;
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  mvr dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .prev_tdata   (prev_tdata),
    .prev_tvalid  (prev_tvalid),
    .prev_tlast   (prev_tlast),
    .prev_tuser   (prev_tuser),
    .prev_tready  (prev_tready),
    .next_tdata   (next_tdata),
    .next_tvalid  (next_tvalid),
    .next_tlast   (next_tlast),
    .next_tuser   (next_tuser),
    .next_tready  (next_tready),
    .field_tdata  (field_tdata),
    .field_tvalid (field_tvalid),
    .field_tlast  (field_tlast),
    .field_tuser  (field_tuser),
    .field_tready (field_tready),
    .vec_tdata    (vec_tdata),
    .vec_tvalid   (vec_tvalid),
    .vec_tlast    (vec_tlast),
    .vec_tuser    (vec_tuser),
    .vec_tready   (vec_tready),
    .paddr        (paddr),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .irq          (irq),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  initial forever #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #1.3;
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // control outputs
  wire [5:0] main_controls = {prev_tready, next_tready, field_tready, vec_tvalid, vec_tlast, vec_tuser};
  wire [2:0] apb_controls = {pready, pslverr, irq};
  string main_names [6] = '{"prev_tready", "next_tready", "field_tready", "vec_tvalid", "vec_tlast", "vec_tuser"};
  string apb_names [3] = '{"pready", "pslverr", "irq"};

  int unknown_count = 0;
  int unknown_edges [string];
  real first_unknown [string];
  bit watch_main = 1'b0;
  bit watch_apb = 1'b0;

  task automatic report_unknown(string name, string clock_name);
    unknown_count++;
    if (!unknown_edges.exists(name)) begin
      unknown_edges[name] = 0;
      first_unknown[name] = $realtime;
      $display("unknown %s at %0.3f ns, on a %s edge after reset", name, $realtime, clock_name);
    end
    unknown_edges[name]++;
  endtask

  always @(posedge clk)
    if (watch_main)
      for (int k = 0; k < 6; k++)
        if ($isunknown(main_controls[5 - k]))
          report_unknown(main_names[k], "clk");

  always @(posedge pclk)
    if (watch_apb)
      for (int k = 0; k < 3; k++)
        if ($isunknown(apb_controls[2 - k]))
          report_unknown(apb_names[k], "pclk");

  // The handshake outputs clear as soon as their reset is asserted.
  task automatic check_in_reset();
    if (prev_tready !== 1'b0 || next_tready !== 1'b0 || field_tready !== 1'b0 || vec_tvalid !== 1'b0)
      begin
        unknown_count++;
        $display("stream handshakes in reset: tready %b%b%b vec_tvalid %b", prev_tready, next_tready, field_tready, vec_tvalid);
      end
    if (pready !== 1'b0) begin
      unknown_count++;
      $display("pready in reset: %b", pready);
    end
  endtask

  task automatic apb_read(logic [11:0] address);
    @(posedge pclk);
    paddr <= address;
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= 1'b0;
    @(posedge pclk);
    penable <= 1'b1;
    do @(posedge pclk); while (pready !== 1'b1 && pready !== 1'bx);
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  // Both resets from power-up, held for the longer minimum length
  initial begin
    #(CLK_NS / 4.0);
    check_in_reset();
    repeat (RST_PCLK_CYCLES) @(posedge pclk);
    #(PCLK_NS / 4.0);
    check_in_reset();
    rst_n = 1'b1;
    presetn = 1'b1;
    watch_main = 1'b1;
    watch_apb = 1'b1;
    apb_read(12'h01C);
    apb_read(12'h000);

    // rst_n alone, at its minimum length, while the stream ports are open
    repeat (50) @(posedge clk);
    #(CLK_NS / 4.0);
    rst_n = 1'b0;
    watch_main = 1'b0;
    #(CLK_NS / 4.0);
    check_in_reset();
    repeat (RST_CLK_CYCLES) @(posedge clk);
    #(CLK_NS / 4.0);
    rst_n = 1'b1;
    watch_main = 1'b1;

    // presetn alone
    repeat (20) @(posedge pclk);
    #(PCLK_NS / 4.0);
    presetn = 1'b0;
    watch_apb = 1'b0;
    #(PCLK_NS / 4.0);
    if (pready !== 1'b0) begin
      unknown_count++;
      $display("pready in reset: %b", pready);
    end
    repeat (RST_PCLK_CYCLES) @(posedge pclk);
    #(PCLK_NS / 4.0);
    presetn = 1'b1;
    watch_apb = 1'b1;
    apb_read(12'h01C);

    repeat (WATCH_CLK_CYCLES) @(posedge clk);
    if (unknown_count == 0) begin
      $display("RESET CHECK PASS: every control output known after each reset");
    end else begin
      string names;
      names = "";
      foreach (unknown_edges[name]) begin
        $display("%s unknown on %0d edges, first at %0.3f ns", name, unknown_edges[name], first_unknown[name]);
        names = {names, (names == "") ? "" : " ", name};
      end
      $error("RESET CHECK FAIL: %0d unknown or active control outputs after reset (%s)", unknown_count, names);
    end
    $finish;
  end

  initial begin
    #100000;
    $error("RESET CHECK FAIL: watchdog");
    $finish;
  end

endmodule

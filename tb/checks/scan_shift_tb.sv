// Scan shift through every chain of a mvr netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam real SHIFT_NS = 10.0;

  int pattern_bits = 256;
  int length [CHAINS];
  int longest = 0;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;
  logic [31:0] lfsr [CHAINS];
  bit history [CHAINS][$];

  mvr dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .pclk         (pclk),
    .presetn      (1'b1),
    .prev_tdata   (64'h0),
    .prev_tvalid  (1'b0),
    .prev_tlast   (1'b0),
    .prev_tuser   (1'b0),
    .prev_tready  (),
    .next_tdata   (64'h0),
    .next_tvalid  (1'b0),
    .next_tlast   (1'b0),
    .next_tuser   (1'b0),
    .next_tready  (),
    .field_tdata  (32'h0),
    .field_tvalid (1'b0),
    .field_tlast  (1'b0),
    .field_tuser  (1'b0),
    .field_tready (),
    .vec_tdata    (),
    .vec_tvalid   (),
    .vec_tlast    (),
    .vec_tuser    (),
    .vec_tready   (1'b0),
    .paddr        (12'h0),
    .psel         (1'b0),
    .penable      (1'b0),
    .pwrite       (1'b0),
    .pwdata       (32'h0),
    .prdata       (),
    .pready       (),
    .pslverr      (),
    .irq          (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Both clocks shift at 10 ns, in phase.
  always #(SHIFT_NS / 2.0) begin
    clk = ~clk;
    pclk = ~pclk;
  end

  int wrong [CHAINS];
  int first_wrong [CHAINS];
  int checked [CHAINS];

  initial begin
    int cycle;
    bit failed;
    bit expected;

    void'($value$plusargs("pattern_bits=%d", pattern_bits));
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k])) begin
        $error("SCAN CHECK FAIL: no length given for chain %0d", k);
        $finish;
      end
      if (length[k] < 1) begin
        $error("SCAN CHECK FAIL: chain %0d has length %0d", k, length[k]);
        $finish;
      end
      longest = (length[k] > longest) ? length[k] : longest;
      lfsr[k] = 32'h1234_5678 ^ (32'h9E37_79B9 * (k + 1));
      wrong[k] = 0;
      first_wrong[k] = -1;
      checked[k] = 0;
    end
    $display("scan_shift_tb: %0d chains, longest %0d flops, %0d bits checked a chain", CHAINS, longest, pattern_bits);

    // Every stage feeds its QN to the next SI, so a bit leaves a chain of
    // odd length inverted. Each flop starts unknown, and a bit is checked
    // once it can have passed the whole chain.
    for (cycle = 1; cycle <= longest + pattern_bits; cycle++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        int m;
        m = cycle - length[k];
        if (m >= 1 && m <= pattern_bits) begin
          expected = history[k][m - 1] ^ length[k][0];
          checked[k]++;
          if (scan_out[k] !== expected) begin
            if (wrong[k] == 0)
              first_wrong[k] = m;
            wrong[k]++;
          end
        end
        lfsr[k] = {lfsr[k][30:0], lfsr[k][31] ^ lfsr[k][21] ^ lfsr[k][1] ^ lfsr[k][0]};
        scan_in[k] = lfsr[k][0];
        history[k].push_back(lfsr[k][0]);
      end
    end

    failed = 1'b0;
    for (int k = 0; k < CHAINS; k++) begin
      if (checked[k] != pattern_bits || wrong[k] != 0) begin
        failed = 1'b1;
        $display("chain %0d: %0d flops, %0d of %0d bits wrong or unknown, first at bit %0d",
                 k, length[k], wrong[k], checked[k], first_wrong[k]);
      end else begin
        $display("chain %0d: %0d flops, %0d bits arrived", k, length[k], checked[k]);
      end
    end
    if (failed)
      $error("SCAN CHECK FAIL: bits lost in the chains above");
    else
      $display("SCAN CHECK PASS: every bit arrived through all %0d chains", CHAINS);
    $finish;
  end

endmodule

// Reset synchronizer: asserts at once, releases after two edges
module mvr_reset_sync (
  input  logic clk,
  input  logic scan_en,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic clear_n;
  logic meta_q;
  logic sync_q;

  // Hold the clears off and the output inactive while the chains shift.
  assign clear_n = rst_in_n | scan_en;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  assign rst_out_n = sync_q | scan_en;

endmodule

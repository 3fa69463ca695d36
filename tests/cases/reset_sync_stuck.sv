// Reset synchronizer whose output never asserts, for the four-state reset
// check: every control register keeps its unknown start value.
module mvr_reset_sync (
  input  logic clk,
  input  logic scan_en,
  input  logic rst_in_n,
  output logic rst_out_n
);

  assign rst_out_n = 1'b1;

endmodule

// Reset synchronizer, bypassed in test mode so that scan controls the reset
module mld_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic synced_rst_n;

  mld_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (raw_rst_n),
    .q     (synced_rst_n)
  );

  assign rst_n = test_mode ? raw_rst_n : synced_rst_n;

endmodule

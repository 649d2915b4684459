// Core reset: asynchronous assert, synchronized release
module olf_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic rst_n_sync;

  olf_sync u_sync (
    .clk   (clk),
    .rst_n (rst_n_in),
    .d     (1'b1),
    .q     (rst_n_sync)
  );

  // Test mode bypasses the synchronizer to give scan direct control of the reset
  assign rst_n_out = test_mode ? rst_n_in : rst_n_sync;

endmodule

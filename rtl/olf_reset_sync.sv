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

  // Test-mode bypass
  // Test mode gives scan direct control of the reset. The selection is one library cell, so that holding
  // test_mode at 0 takes rst_n off every register in timing and crossing analysis. Written as logic,
  // synthesis merged it into the reset term of each register, where case analysis no longer cuts it.
  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B1 (~test_mode),
    .B2 (rst_n_sync),
    .Y  (rst_n_out)
  );

endmodule

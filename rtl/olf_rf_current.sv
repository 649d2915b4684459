// Current macroblock store, 64 words of 64 bits, one read and one write port
module olf_rf_current (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        re,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  fakeregfile_64x64 u_ram (
    .wclk      (clk),
    .wen_in    (we & ~scan_en),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (re & ~scan_en),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule

// Row-buffer hub: one read register and one write register per macro. Macro 0 is luma p0, 1 luma p1, 2
// chroma p0 and 3 chroma p1. A word holds two lines of one macroblock column: a field picture keeps lines
// 0 to 3 in p0 and 4 to 7 in p1 (pairs 0-1 and 2-3), a frame picture the even lines in p0 and the odd ones
// in p1 (pairs 0-2 and 4-6). The leaving lines fill the write register half by half, and the word is
// written in the cycle after its second line. A write goes ahead of a read of the same macro.
module olf_rowbuf (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // Reads
  input  logic [3:0]    rd_en,
  input  logic [6:0]    rd_mbx,
  input  logic [3:0]    rd_pair,
  output logic [3:0]    rd_grant,
  output logic [255:0]  rd_luma0,
  output logic [255:0]  rd_luma1,
  output logic [255:0]  rd_chroma0,
  output logic [255:0]  rd_chroma1,

  // Writes of leaving lines
  input  logic          wr_luma,
  input  logic [2:0]    wr_luma_line,
  input  logic [127:0]  luma_line,
  input  logic          wr_chroma,
  input  logic [2:0]    wr_chroma_line,
  input  logic [127:0]  chroma_line,
  input  logic          wr_field,
  input  logic          wr_keep,
  input  logic [6:0]    wr_mbx,

  output logic          luma_p0_ce,
  output logic          luma_p0_we,
  output logic [7:0]    luma_p0_addr,
  output logic [255:0]  luma_p0_wdata,
  input  logic [255:0]  luma_p0_rdata,

  output logic          luma_p1_ce,
  output logic          luma_p1_we,
  output logic [7:0]    luma_p1_addr,
  output logic [255:0]  luma_p1_wdata,
  input  logic [255:0]  luma_p1_rdata,

  output logic          chroma_p0_ce,
  output logic          chroma_p0_we,
  output logic [7:0]    chroma_p0_addr,
  output logic [255:0]  chroma_p0_wdata,
  input  logic [255:0]  chroma_p0_rdata,

  output logic          chroma_p1_ce,
  output logic          chroma_p1_we,
  output logic [7:0]    chroma_p1_addr,
  output logic [255:0]  chroma_p1_wdata,
  input  logic [255:0]  chroma_p1_rdata
);

  logic [255:0] wdata [4];
  logic [255:0] rdata [4];
  logic [255:0] read_reg [4];
  logic [3:0]   write_due;
  logic [3:0]   write_pair;
  logic [6:0]   write_mbx [4];
  logic [3:0]   read_due;
  logic [3:0]   ce;
  logic [3:0]   we;
  logic [7:0]   addr [4];

  assign rdata[0] = luma_p0_rdata;
  assign rdata[1] = luma_p1_rdata;
  assign rdata[2] = chroma_p0_rdata;
  assign rdata[3] = chroma_p1_rdata;

  // Macro, pair and half of a line
  function automatic logic [3:0] line_place(input logic [2:0] line, input logic field);
    if (field) begin
      return {line[2], line[1], line[0], 1'b0};
    end
    return {line[0], line[2], line[1], 1'b0};
  endfunction

  logic [3:0] luma_place;
  logic [3:0] chroma_place;

  assign luma_place = line_place(wr_luma_line, wr_field);
  assign chroma_place = line_place(wr_chroma_line, wr_field);

  for (genvar m = 0; m < 4; m++) begin : g_macro
    localparam bit Chroma = m >= 2;
    logic         load;
    logic         half;
    logic         pair;
    logic [127:0] line;
    logic         gclk;

    assign load = Chroma ? wr_chroma & (chroma_place[3] == 1'(m - 2)) :
                           wr_luma & (luma_place[3] == 1'(m));
    assign half = Chroma ? chroma_place[1] : luma_place[1];
    assign pair = Chroma ? chroma_place[2] : luma_place[2];
    assign line = Chroma ? chroma_line : luma_line;

    olf_clock_gate u_write_gate (
      .clk     (clk),
      .en      (load),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    logic [255:0] word;

    always_ff @(posedge gclk) begin
      if (half) begin
        word[255:128] <= line;
      end else begin
        word[127:0] <= line;
      end
    end

    assign wdata[m] = word;

    always_ff @(posedge clk) begin
      if (rst) begin
        write_due[m] <= 1'b0;
      end else begin
        write_due[m] <= load & half & wr_keep;
      end
    end

    always_ff @(posedge clk) begin
      if (load && half) begin
        write_pair[m] <= pair;
        write_mbx[m] <= wr_mbx;
      end
    end

    // Port: a write due now wins over a read
    assign rd_grant[m] = rd_en[m] & ~write_due[m];
    assign ce[m] = write_due[m] | rd_grant[m];
    assign we[m] = write_due[m];
    assign addr[m] = write_due[m] ? {write_mbx[m], write_pair[m]} : {rd_mbx, rd_pair[m]};

    always_ff @(posedge clk) begin
      if (rst) begin
        read_due[m] <= 1'b0;
      end else begin
        read_due[m] <= rd_grant[m];
      end
    end

    logic read_gclk;

    olf_clock_gate u_read_gate (
      .clk     (clk),
      .en      (read_due[m]),
      .test_en (scan_en),
      .gclk    (read_gclk)
    );

    logic [255:0] held_word;

    always_ff @(posedge read_gclk) begin
      held_word <= rdata[m];
    end

    assign read_reg[m] = held_word;
  end

  assign rd_luma0 = read_reg[0];
  assign rd_luma1 = read_reg[1];
  assign rd_chroma0 = read_reg[2];
  assign rd_chroma1 = read_reg[3];

  assign luma_p0_ce = ce[0];
  assign luma_p0_we = we[0];
  assign luma_p0_addr = addr[0];
  assign luma_p0_wdata = wdata[0];
  assign luma_p1_ce = ce[1];
  assign luma_p1_we = we[1];
  assign luma_p1_addr = addr[1];
  assign luma_p1_wdata = wdata[1];
  assign chroma_p0_ce = ce[2];
  assign chroma_p0_we = we[2];
  assign chroma_p0_addr = addr[2];
  assign chroma_p0_wdata = wdata[2];
  assign chroma_p1_ce = ce[3];
  assign chroma_p1_we = we[3];
  assign chroma_p1_addr = addr[3];
  assign chroma_p1_wdata = wdata[3];

endmodule

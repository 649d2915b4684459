// The row-buffer hub reads the open lines above a macroblock column and writes the new open lines
// back, touching all four buffers in parallel with two words each. A frame picture keeps even lines
// in the p0 buffers and odd lines in p1, while a field picture keeps the upper four lines in p0 and
// the lower four in p1. We register the macro read data before any logic and sort the lines
// afterwards. Requests run one at a time, and a waiting write goes ahead of a waiting read.
module olf_rowbuf (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          rd_start,
  input  logic [6:0]    rd_mbx,
  input  logic          rd_field,
  output logic          rd_done,
  output logic [1023:0] rd_luma,
  output logic [1023:0] rd_chroma,

  input  logic          wr_start,
  input  logic [6:0]    wr_mbx,
  input  logic          wr_field,
  input  logic [1023:0] wr_luma,
  input  logic [1023:0] wr_chroma,
  output logic          wr_done,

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

  // Buffer index: 0 luma p0, 1 luma p1, 2 chroma p0, 3 chroma p1
  logic             ram_ce;
  logic             ram_we;
  logic [7:0]       ram_addr;
  logic [255:0]     ram_wdata [4];
  logic [255:0]     ram_rdata [4];
  logic [255:0]     write_hold [4];
  logic [255:0]     read_first [4];
  logic [255:0]     read_second [4];
  logic [255:0]     read_word [4][2];
  logic [255:0]     write_frame [4][2];
  logic [255:0]     write_field [4][2];
  logic [1023:0]    luma_frame;
  logic [1023:0]    luma_field;
  logic [1023:0]    chroma_frame;
  logic [1023:0]    chroma_field;

  logic             read_pending;
  logic [6:0]       read_mbx;
  logic             read_field;
  logic             write_pending;
  logic [6:0]       write_mbx;

  logic [1:0]       read_slot;
  logic [1:0]       write_slot;
  logic [1:0]       read_out;
  logic             op_field;
  logic             out_field;

  logic             port_free;
  logic             start_write;
  logic             start_read;

  logic             write_clk;
  logic             hold_clk;
  logic             first_clk;
  logic             second_clk;

  assign ram_rdata[0] = luma_p0_rdata;
  assign ram_rdata[1] = luma_p1_rdata;
  assign ram_rdata[2] = chroma_p0_rdata;
  assign ram_rdata[3] = chroma_p1_rdata;

  // Requests
  assign port_free = ~read_slot[0] & ~write_slot[0];
  assign start_write = port_free & write_pending;
  assign start_read = port_free & ~write_pending & read_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      write_pending <= 1'b0;
      read_mbx <= 7'd0;
      read_field <= 1'b0;
      write_mbx <= 7'd0;
    end else begin
      if (rd_start) begin
        read_pending <= 1'b1;
        read_mbx <= rd_mbx;
        read_field <= rd_field;
      end else if (start_read) begin
        read_pending <= 1'b0;
      end
      if (wr_start) begin
        write_pending <= 1'b1;
        write_mbx <= wr_mbx;
      end else if (start_write) begin
        write_pending <= 1'b0;
      end
    end
  end

  // Macro access, pair 0 then pair 1
  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot <= 2'b00;
      write_slot <= 2'b00;
      read_out <= 2'b00;
      op_field <= 1'b0;
      out_field <= 1'b0;
      rd_done <= 1'b0;
      wr_done <= 1'b0;
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      ram_addr <= 8'd0;
    end else begin
      read_slot <= {read_slot[0], start_read};
      write_slot <= {write_slot[0], start_write};
      read_out <= read_slot;
      rd_done <= read_out[1];
      wr_done <= write_slot[1];

      if (start_read) begin
        op_field <= read_field;
      end
      if (read_out[1]) begin
        out_field <= op_field;
      end

      if (start_write) begin
        ram_ce <= 1'b1;
        ram_we <= 1'b1;
        ram_addr <= {write_mbx, 1'b0};
      end else if (start_read) begin
        ram_ce <= 1'b1;
        ram_we <= 1'b0;
        ram_addr <= {read_mbx, 1'b0};
      end else if (!port_free) begin
        ram_addr[0] <= 1'b1;
      end else begin
        ram_ce <= 1'b0;
        ram_we <= 1'b0;
      end
    end
  end

  // Line order in the buffers. Frame: line 4*pair + 2*half + parity. Field: line 4*buffer + 2*pair + half.
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar p = 0; p < 2; p++) begin : g_pair
      for (genvar h = 0; h < 2; h++) begin : g_half
        localparam int FrameLine = 4 * p + 2 * h + b;
        localparam int FieldLine = 4 * b + 2 * p + h;

        assign write_frame[b][p][128*h +: 128] = wr_luma[128*FrameLine +: 128];
        assign write_field[b][p][128*h +: 128] = wr_luma[128*FieldLine +: 128];
        assign write_frame[b + 2][p][128*h +: 128] = wr_chroma[128*FrameLine +: 128];
        assign write_field[b + 2][p][128*h +: 128] = wr_chroma[128*FieldLine +: 128];

        assign luma_frame[128*FrameLine +: 128] = read_word[b][p][128*h +: 128];
        assign luma_field[128*FieldLine +: 128] = read_word[b][p][128*h +: 128];
        assign chroma_frame[128*FrameLine +: 128] = read_word[b + 2][p][128*h +: 128];
        assign chroma_field[128*FieldLine +: 128] = read_word[b + 2][p][128*h +: 128];
      end
    end
  end

  // Write data, sorted into buffer order when the request arrives
  olf_clock_gate u_write_gate (
    .clk     (clk),
    .en      (wr_start | write_slot[0]),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  olf_clock_gate u_hold_gate (
    .clk     (clk),
    .en      (wr_start),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge write_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (wr_start) begin
        ram_wdata[b] <= wr_field ? write_field[b][0] : write_frame[b][0];
      end else begin
        ram_wdata[b] <= write_hold[b];
      end
    end
  end

  always_ff @(posedge hold_clk) begin
    for (int b = 0; b < 4; b++) begin
      write_hold[b] <= wr_field ? write_field[b][1] : write_frame[b][1];
    end
  end

  // Read data straight from the macro pins
  olf_clock_gate u_first_gate (
    .clk     (clk),
    .en      (read_out[0]),
    .test_en (scan_en),
    .gclk    (first_clk)
  );

  olf_clock_gate u_second_gate (
    .clk     (clk),
    .en      (read_out[1]),
    .test_en (scan_en),
    .gclk    (second_clk)
  );

  always_ff @(posedge first_clk) begin
    read_first <= ram_rdata;
  end

  always_ff @(posedge second_clk) begin
    read_second <= ram_rdata;
  end

  for (genvar b = 0; b < 4; b++) begin : g_read
    assign read_word[b][0] = read_first[b];
    assign read_word[b][1] = read_second[b];
  end

  assign rd_luma = out_field ? luma_field : luma_frame;
  assign rd_chroma = out_field ? chroma_field : chroma_frame;

  assign luma_p0_ce = ram_ce;
  assign luma_p0_we = ram_we;
  assign luma_p0_addr = ram_addr;
  assign luma_p0_wdata = ram_wdata[0];

  assign luma_p1_ce = ram_ce;
  assign luma_p1_we = ram_we;
  assign luma_p1_addr = ram_addr;
  assign luma_p1_wdata = ram_wdata[1];

  assign chroma_p0_ce = ram_ce;
  assign chroma_p0_we = ram_we;
  assign chroma_p0_addr = ram_addr;
  assign chroma_p0_wdata = ram_wdata[2];

  assign chroma_p1_ce = ram_ce;
  assign chroma_p1_we = ram_we;
  assign chroma_p1_addr = ram_addr;
  assign chroma_p1_wdata = ram_wdata[3];

endmodule

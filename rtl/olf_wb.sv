// Write-back: sends each finished tile as output beats
module olf_wb (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  output logic          tile_free,
  input  logic          tile_load,
  input  logic [2047:0] tile_luma,
  input  logic [1023:0] tile_chroma,
  input  logic [3:0]    tile_row0,
  input  logic [4:0]    tile_rows,
  input  logic [10:0]   tile_luma_x,
  input  logic [10:0]   tile_luma_y,
  input  logic          tile_ystep,
  input  logic [1:0]    tile_keep,
  input  logic          tile_chroma_en,
  input  logic [10:0]   tile_chroma_x,
  input  logic [10:0]   tile_chroma_y,
  input  logic          tile_last,

  output logic          po_valid,
  input  logic          po_ready,
  output logic [127:0]  po_data,
  output logic [1:0]    po_keep,
  output logic [10:0]   po_x,
  output logic [10:0]   po_y,
  output logic          po_chroma,
  output logic          po_last,

  output logic          pic_done
);

  logic [127:0] luma [16];
  logic [127:0] chroma [8];
  logic [10:0]  luma_x;
  logic [10:0]  chroma_x;
  logic [10:0]  chroma_y;
  logic         ystep;
  logic [1:0]   keep;
  logic         chroma_en;
  logic         last;

  logic [3:0]   row;
  logic [4:0]   rows_left;
  logic [2:0]   line;
  logic         in_chroma;
  logic [10:0]  next_y;

  logic         tile_clk;
  logic         data_clk;
  logic         load;
  logic         advance;
  logic         luma_end;
  logic         tile_end;
  logic [127:0] beat_data;
  logic [1:0]   beat_keep;

  assign load = tile_load & tile_free;
  assign advance = ~tile_free & (~po_valid | po_ready);

  // Tile register
  olf_clock_gate u_tile_gate (
    .clk     (clk),
    .en      (load),
    .test_en (scan_en),
    .gclk    (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    for (int r = 0; r < 16; r++) begin
      luma[r] <= tile_luma[128*r +: 128];
    end
    for (int r = 0; r < 8; r++) begin
      chroma[r] <= tile_chroma[128*r +: 128];
    end
    luma_x <= tile_luma_x;
    chroma_x <= tile_chroma_x;
    chroma_y <= tile_chroma_y;
    ystep <= tile_ystep;
    keep <= tile_keep;
    chroma_en <= tile_chroma_en;
    last <= tile_last;
  end

  // Beat selection
  assign luma_end = ~in_chroma & (rows_left == 5'd1);
  assign tile_end = (luma_end & ~chroma_en) | (in_chroma & (line == 3'd7));
  assign beat_keep = in_chroma ? 2'b11 : keep;

  always_comb begin
    beat_data = in_chroma ? chroma[line] : luma[row];
    if (!beat_keep[0]) begin
      beat_data[63:0] = 64'd0;
    end
    if (!beat_keep[1]) begin
      beat_data[127:64] = 64'd0;
    end
  end

  // Beat sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_free <= 1'b1;
      row <= 4'd0;
      rows_left <= 5'd0;
      line <= 3'd0;
      in_chroma <= 1'b0;
      next_y <= 11'd0;
    end else if (load) begin
      tile_free <= 1'b0;
      row <= tile_row0;
      rows_left <= tile_rows;
      line <= 3'd0;
      in_chroma <= 1'b0;
      next_y <= tile_luma_y;
    end else if (advance) begin
      tile_free <= tile_end;
      if (in_chroma) begin
        line <= line + 3'd1;
        next_y <= next_y + (ystep ? 11'd2 : 11'd1);
      end else if (luma_end) begin
        in_chroma <= 1'b1;
        next_y <= chroma_y;
      end else begin
        row <= row + 4'd1;
        rows_left <= rows_left - 5'd1;
        next_y <= next_y + (ystep ? 11'd2 : 11'd1);
      end
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      po_valid <= 1'b0;
      po_keep <= 2'b00;
      po_x <= 11'd0;
      po_y <= 11'd0;
      po_chroma <= 1'b0;
      po_last <= 1'b0;
    end else if (advance) begin
      po_valid <= 1'b1;
      po_keep <= beat_keep;
      po_x <= in_chroma ? chroma_x : luma_x;
      po_y <= next_y;
      po_chroma <= in_chroma;
      po_last <= last & tile_end;
    end else if (po_ready) begin
      po_valid <= 1'b0;
    end
  end

  olf_clock_gate u_data_gate (
    .clk     (clk),
    .en      (advance),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    po_data <= beat_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pic_done <= 1'b0;
    end else begin
      pic_done <= po_valid & po_ready & po_last;
    end
  end

endmodule

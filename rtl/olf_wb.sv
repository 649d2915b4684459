// Write-back. We keep the descriptions of up to three tiles and send the oldest one beat at a time, reading
// each beat's two words from the store that holds the tile into one beat register. A row is read only after
// the sequencer has reported it written, so a tile can wait at the head for its late rows. For the fill we
// report per store how many tiles are still undrained and how far the oldest of them has come.
module olf_wb (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         tile_push,
  output logic         tile_room,
  input  logic         tile_store,
  input  logic [3:0]   tile_row0,
  input  logic [4:0]   tile_rows,
  input  logic [10:0]  tile_luma_x,
  input  logic [10:0]  tile_luma_y,
  input  logic         tile_ystep,
  input  logic [1:0]   tile_keep,
  input  logic         tile_chroma_en,
  input  logic [10:0]  tile_chroma_x,
  input  logic [10:0]  tile_chroma_y,
  input  logic         tile_last,
  input  logic         luma_row_done,
  input  logic         chroma_row_done,

  output logic         dr_re,
  output logic         dr_store,
  output logic [5:0]   dr_raddr,
  input  logic         dr_grant,
  input  logic [63:0]  dr_rdata0,
  input  logic [63:0]  dr_rdata1,

  output logic [1:0]   pending0,
  output logic [1:0]   pending1,
  output logic [4:0]   drained0,
  output logic [4:0]   drained1,

  output logic         po_valid,
  input  logic         po_ready,
  output logic [127:0] po_data,
  output logic [1:0]   po_keep,
  output logic [10:0]  po_x,
  output logic [10:0]  po_y,
  output logic         po_chroma,
  output logic         po_last,

  output logic         pic_done
);

  localparam logic [4:0] TileDone = 5'd24;

  typedef struct packed {
    logic        store;
    logic        upper;
    logic [3:0]  luma_end;
    logic [10:0] luma_x;
    logic [10:0] luma_y;
    logic        ystep;
    logic [1:0]  keep;
    logic        chroma_en;
    logic [10:0] chroma_x;
    logic [10:0] chroma_y;
    logic        last;
  } tile_t;

  tile_t        queue [3];
  tile_t        incoming;
  tile_t        head;
  tile_t        head_next;
  logic [1:0]   used;
  logic         push;
  logic         pop;
  logic         head_load;

  logic [4:0]   beat;
  logic         high_word;
  logic [10:0]  next_y;
  logic         in_chroma;
  logic         luma_end;
  logic         tile_end;
  logic [10:0]  y_step;

  logic signed [2:0] luma_lead;
  logic signed [2:0] chroma_lead;
  logic [3:0]   luma_count;
  logic [2:0]   chroma_count;
  logic         luma_written;
  logic         chroma_written;
  logic         beat_written;

  logic         out_free;
  logic         taken;
  logic         beat_read;
  logic         low_back;
  logic         high_back;
  logic         back_store;
  logic [63:0]  rdata;
  logic [63:0]  low_data;
  logic         low_clk;
  logic         data_clk;

  // Tile queue
  assign incoming.store = tile_store;
  assign incoming.upper = tile_row0[3];
  assign incoming.luma_end = tile_row0 + tile_rows[3:0] - 4'd1;
  assign incoming.luma_x = tile_luma_x;
  assign incoming.luma_y = tile_luma_y;
  assign incoming.ystep = tile_ystep;
  assign incoming.keep = tile_keep;
  assign incoming.chroma_en = tile_chroma_en;
  assign incoming.chroma_x = tile_chroma_x;
  assign incoming.chroma_y = tile_chroma_y;
  assign incoming.last = tile_last;

  assign head = queue[0];
  assign push = tile_push & tile_room;
  assign tile_room = used != 2'd3;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (pop) begin
        if (push && used == 2'(i + 1)) begin
          queue[i] <= incoming;
        end else if (i < 2) begin
          queue[i] <= queue[i + 1];
        end
      end else if (push && used == 2'(i)) begin
        queue[i] <= incoming;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      used <= 2'd0;
      pending0 <= 2'd0;
      pending1 <= 2'd0;
    end else begin
      used <= used + 2'(push) - 2'(pop);
      pending0 <= pending0 + 2'(push && !tile_store) - 2'(pop && !head.store);
      pending1 <= pending1 + 2'(push && tile_store) - 2'(pop && head.store);
    end
  end

  // Next head
  assign head_load = pop ? (used != 2'd1 || push) : (push && used == 2'd0);
  assign head_next = (pop && used != 2'd1) ? queue[1] : incoming;

  // Rows written per tile
  // The lead is the written tile's place relative to the head. It goes negative when a tile that needs
  // only its early rows has been sent before the sequencer writes its late rows.
  always_ff @(posedge clk) begin
    if (rst) begin
      luma_lead <= 3'sd0;
      luma_count <= 4'd0;
      chroma_lead <= 3'sd0;
      chroma_count <= 3'd0;
    end else begin
      luma_lead <= luma_lead + 3'(luma_row_done && luma_count == 4'd15) - 3'(pop);
      chroma_lead <= chroma_lead + 3'(chroma_row_done && chroma_count == 3'd7) - 3'(pop);
      if (luma_row_done) begin
        luma_count <= luma_count + 4'd1;
      end
      if (chroma_row_done) begin
        chroma_count <= chroma_count + 3'd1;
      end
    end
  end

  assign luma_written = (luma_lead > 3'sd0) || (luma_lead == 3'sd0 && luma_count > beat[3:0]);
  assign chroma_written = (chroma_lead > 3'sd0) || (chroma_lead == 3'sd0 && chroma_count > beat[2:0]);
  assign beat_written = in_chroma ? chroma_written : luma_written;

  // Drain reads
  assign in_chroma = beat[4];
  assign out_free = ~po_valid | po_ready;
  assign dr_re = (used != 2'd0) & beat_written & out_free;
  assign dr_store = head.store;
  assign dr_raddr = in_chroma ? {2'b10, beat[2:0], high_word} : {~high_word, ~high_word, beat[3:0]};
  assign beat_read = dr_re & dr_grant & high_word;

  // Beat sequence
  assign luma_end = ~in_chroma & (beat[3:0] == head.luma_end);
  assign tile_end = (luma_end & ~head.chroma_en) | (in_chroma & (beat[2:0] == 3'd7));
  assign pop = beat_read & tile_end;
  assign y_step = head.ystep ? 11'd2 : 11'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= 5'd0;
      high_word <= 1'b0;
      next_y <= 11'd0;
    end else begin
      if (dr_re && dr_grant) begin
        high_word <= ~high_word;
      end

      if (head_load) begin
        beat <= {1'b0, head_next.upper, 3'd0};
        next_y <= head_next.luma_y;
      end else if (beat_read) begin
        if (luma_end) begin
          beat <= 5'd16;
          next_y <= head.chroma_y;
        end else begin
          beat <= beat + 5'd1;
          next_y <= next_y + y_step;
        end
      end
    end
  end

  // Drain state per store
  always_comb begin
    drained0 = TileDone;
    if (used >= 2'd3 && !queue[2].store) begin
      drained0 = {1'b0, queue[2].upper, 3'd0};
    end
    if (used >= 2'd2 && !queue[1].store) begin
      drained0 = {1'b0, queue[1].upper, 3'd0};
    end
    if (used != 2'd0 && !head.store) begin
      drained0 = beat;
    end
  end

  always_comb begin
    drained1 = TileDone;
    if (used >= 2'd3 && queue[2].store) begin
      drained1 = {1'b0, queue[2].upper, 3'd0};
    end
    if (used >= 2'd2 && queue[1].store) begin
      drained1 = {1'b0, queue[1].upper, 3'd0};
    end
    if (used != 2'd0 && head.store) begin
      drained1 = beat;
    end
  end

  // Read data
  always_ff @(posedge clk) begin
    if (rst) begin
      low_back <= 1'b0;
      high_back <= 1'b0;
      back_store <= 1'b0;
    end else begin
      low_back <= dr_re & dr_grant & ~high_word;
      high_back <= beat_read;
      back_store <= dr_store;
    end
  end

  assign rdata = back_store ? dr_rdata1 : dr_rdata0;

  olf_clock_gate u_low_gate (
    .clk     (clk),
    .en      (low_back),
    .test_en (scan_en),
    .gclk    (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_data <= rdata;
  end

  // Output register
  // The beat's position is loaded with its second read, when the previous beat is known to be taken, and its
  // data one cycle later, so po_valid is low in between.
  assign taken = po_valid & po_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      po_valid <= 1'b0;
      po_keep <= 2'b00;
      po_x <= 11'd0;
      po_y <= 11'd0;
      po_chroma <= 1'b0;
      po_last <= 1'b0;
    end else begin
      if (high_back) begin
        po_valid <= 1'b1;
      end else if (taken) begin
        po_valid <= 1'b0;
      end

      if (beat_read) begin
        po_keep <= in_chroma ? 2'b11 : head.keep;
        po_x <= in_chroma ? head.chroma_x : head.luma_x;
        po_y <= next_y;
        po_chroma <= in_chroma;
        po_last <= head.last & tile_end;
      end
    end
  end

  olf_clock_gate u_data_gate (
    .clk     (clk),
    .en      (high_back),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    po_data[63:0] <= po_keep[0] ? low_data : 64'd0;
    po_data[127:64] <= po_keep[1] ? rdata : 64'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pic_done <= 1'b0;
    end else begin
      pic_done <= taken & po_last;
    end
  end

endmodule

// Transpose windows. The luma window (24 x 24) and the two chroma windows (16 x 16) are registers. Each
// issue slot gives every lane one line across an edge, read through an AND-OR multiplexer whose inputs are
// the few window positions that lane can ever see, and the lane results come back into the same positions
// three (overlap) or four (loop filter) cycles later. The window is also loaded from the current store and
// the row buffers, shifted left at the end of a step, and copied out as the tile and the row-buffer words.
module olf_xpose #(
  parameter int  LANES = 8,
  localparam int GROUPS = LANES / 4,
  localparam int SLOTS = 2 * ((32 + LANES - 1) / LANES) + 2 * ((16 + LANES - 1) / LANES) +
                         6 * ((8 + GROUPS - 1) / GROUPS) + 6 * ((4 + GROUPS - 1) / GROUPS)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // Current store reads, as sent to the macros
  input  logic                  cur_re0,
  input  logic                  cur_re1,
  input  logic [5:0]            cur_raddr,
  input  logic [63:0]           cur_rdata0,
  input  logic [63:0]           cur_rdata1,

  // Row buffer read
  input  logic                  rd_done,
  input  logic [1023:0]         rd_luma,
  input  logic [1023:0]         rd_chroma,

  // Issue, and the layout of the step: frame picture, field-transformed MB below each column group
  input  logic                  slot_valid,
  input  logic [6:0]            slot_index,
  input  logic [SLOTS-1:0]      slot_hot,
  input  logic                  frame,
  input  logic [3:0]            fieldtx_below,

  // Lanes
  output logic [LANES*64-1:0]   lane_pix,
  output logic [LANES*8-1:0]    lane_pix_high,
  input  logic [LANES-1:0]      ovl_wr,
  input  logic [LANES*32-1:0]   ovl_pix,
  input  logic [LANES*40-1:0]   ovl_raw,
  input  logic [LANES-1:0]      lf_wr,
  input  logic [LANES*16-1:0]   lf_pix,

  // Step end
  input  logic                  tile_load,
  output logic [2047:0]         tile_luma,
  output logic [1023:0]         tile_chroma,
  output logic [1023:0]         wr_luma,
  output logic [1023:0]         wr_chroma
);

  // Passes: 0 luma overlap on vertical edges, 1 luma overlap on horizontal edges, 2..5 luma horizontal edges
  // (rows 4, 8, 12, 16 in a frame picture), 6..9 luma vertical edges (columns 4, 8, 12, 16), 10 and 11 chroma
  // overlap, 12 and 13 chroma horizontal edges (rows 4, 8), 14 and 15 chroma vertical edges (columns 4, 8).
  // An overlap pass issues LANES lines per slot, a loop-filter pass GROUPS whole segments per slot. Slots
  // are numbered pass after pass. A line's layout is 0 in a field picture, 1 in a frame picture and 2 for
  // the subblock edge of a field-transformed MB, which pass 4 carries in a frame picture. In a field picture
  // the overlap on vertical edges takes rows 6 to 21 (chroma 6 to 13). The rows below go to the row buffers
  // unsmoothed and are smoothed as rows 6 and 7 of the next row's step, which keeps them unclamped until the
  // overlap on the horizontal edge below them has read them.
  localparam int PASSES = 16;

  function automatic int pass_units(input int pass);
    case (pass)
      0, 1:                return 32;
      10, 11:              return 16;
      2, 3, 4, 5, 12, 13:  return 8;
      default:             return 4;
    endcase
  endfunction

  function automatic bit pass_loop(input int pass);
    return !(pass == 0 || pass == 1 || pass == 10 || pass == 11);
  endfunction

  function automatic int pass_slots(input int pass);
    if (pass_loop(pass)) begin
      return (pass_units(pass) + GROUPS - 1) / GROUPS;
    end
    return (pass_units(pass) + LANES - 1) / LANES;
  endfunction

  // First slot of each pass, computed once
  function automatic logic [17*8-1:0] base_table();
    logic [17*8-1:0] table_bits;
    int base;
    base = 0;
    for (int n = 0; n <= PASSES; n++) begin
      table_bits[8*n +: 8] = 8'(base);
      if (n < PASSES) begin
        base += pass_slots(n);
      end
    end
    return table_bits;
  endfunction

  localparam logic [17*8-1:0] BaseTable = base_table();

  function automatic int pass_base(input int pass);
    return int'(BaseTable[8*pass +: 8]);
  endfunction

  function automatic int slot_pass(input int slot);
    int pass;
    pass = 0;
    for (int n = 1; n < PASSES; n++) begin
      if (slot >= pass_base(n)) begin
        pass = n;
      end
    end
    return pass;
  endfunction

  // Unit (line or segment) of a lane in a slot, -1 where the lane is idle
  function automatic int slot_unit(input int slot, input int lane);
    int pass;
    int offset;
    int unit;
    pass = slot_pass(slot);
    offset = slot - pass_base(pass);
    if (pass_loop(pass)) begin
      if (lane / 4 >= GROUPS) begin
        return -1;
      end
      unit = offset * GROUPS + lane / 4;
    end else begin
      unit = offset * LANES + lane;
    end
    return (unit < pass_units(pass)) ? unit : -1;
  endfunction

  function automatic int unit_slot(input int pass, input int unit);
    return pass_base(pass) + unit / (pass_loop(pass) ? GROUPS : LANES);
  endfunction

  function automatic int unit_lane(input int pass, input int unit, input int sub);
    return pass_loop(pass) ? 4 * (unit % GROUPS) + sub : unit % LANES;
  endfunction

  localparam int SlotsCounted = pass_base(PASSES);

  // Layouts a pass can take, as a mask of layouts 0..2
  function automatic int pass_layouts(input int pass);
    case (pass)
      0, 3, 6, 7, 8, 9, 10, 12, 13, 14, 15: return 3;
      2, 5:                          return 2;
      4:                             return 7;
      default:                       return 1;
    endcase
  endfunction

  // Window position of pixel q (P1..P8) of a line, as plane * 1024 + row * 32 + column, or -1 where the
  // pixel lies above the window (P1 and P2 of a frame picture's row-4 edges, which are not read)
  function automatic int line_pixel(input int pass, input int unit, input int sub, input int layout,
                                    input int q);
    int plane;
    int row;
    int column;
    int edge_row;
    plane = 0;
    row = 0;
    column = 0;
    case (pass)
      // Luma overlap, columns 8 and 16
      0: begin
        row = (layout == 0 && unit % 16 >= 14) ? unit % 16 - 8 : 8 + unit % 16;
        column = 4 + 8 * (unit / 16) + q;
      end
      // Luma overlap, rows 8 and 16
      1: begin
        column = 4 + unit % 16;
        row = 4 + 8 * (unit / 16) + q;
      end
      // Luma row edges, by parity in a frame picture
      2, 3, 4, 5: begin
        column = 4 + 4 * (unit % 4) + sub;
        edge_row = 4 * (pass - 1);
        if (layout == 0) begin
          if (pass == 3) begin
            row = ((unit < 4) ? 4 : 12) + q;
          end else begin
            row = ((unit < 4) ? 0 : 8) + q;
          end
        end else if (layout == 2) begin
          row = 8 + unit / 4 + 2 * q;
        end else begin
          row = edge_row - 8 + unit / 4 + 2 * q;
        end
      end
      // Luma column edges, rows 0..15
      6, 7, 8, 9: begin
        column = 4 * (pass - 6) + q;
        if (layout == 0) begin
          row = 8 * (unit / 2) + 4 * (unit % 2) + sub;
        end else begin
          row = 8 * (unit / 2) + unit % 2 + 2 * sub;
        end
      end
      // Chroma overlap, column 8 and row 8
      10: begin
        plane = 1 + unit / 8;
        row = (layout == 0 && unit % 8 >= 6) ? unit % 8 : 8 + unit % 8;
        column = 4 + q;
      end
      11: begin
        plane = 1 + unit / 8;
        column = 4 + unit % 8;
        row = 4 + q;
      end
      // Chroma row edges
      12, 13: begin
        edge_row = (pass == 12) ? 4 : 8;
        if (layout == 0) begin
          if (unit >= 4) begin
            return -1;
          end
          plane = 1 + unit / 2;
          column = 4 + 4 * (unit % 2) + sub;
          row = edge_row - 4 + q;
        end else begin
          plane = 1 + unit / 4;
          column = 4 + 4 * (unit % 2) + sub;
          row = edge_row - 8 + (unit / 2) % 2 + 2 * q;
        end
      end
      // Chroma column edges
      default: begin
        plane = 1 + unit / 2;
        column = ((pass == 14) ? 0 : 4) + q;
        if (layout == 0) begin
          row = 4 * (unit % 2) + sub;
        end else begin
          row = unit % 2 + 2 * sub;
        end
      end
    endcase
    if (row < 0) begin
      return -1;
    end
    return plane * 1024 + row * 32 + column;
  endfunction

  // The line of a pass that writes a window position, as unit * 64 + sub * 8 + q, or -1. Overlap writes
  // P3..P6, the loop filter P4 and P5. The candidate is found from the position and then checked against
  // the forward mapping.
  function automatic int line_writer(input int pass, input int plane, input int row, input int column,
                                     input int layout);
    int position;
    int unit;
    int sub;
    int q;
    int found;
    int first;
    int offset;
    int half;
    position = plane * 1024 + row * 32 + column;
    found = -1;
    if (((pass_layouts(pass) >> layout) & 1) == 0 || (pass < 10) != (plane == 0)) begin
      return -1;
    end
    case (pass)
      0, 1, 10, 11: begin
        for (int e = 0; e < 2; e++) begin
          if (pass == 0) begin
            unit = 16 * e + ((row < 8) ? row + 8 : row - 8);
            q = column - 4 - 8 * e;
          end else if (pass == 1) begin
            unit = 16 * e + column - 4;
            q = row - 4 - 8 * e;
          end else if (pass == 10) begin
            unit = 8 * (plane - 1) + ((row < 8) ? row : row - 8);
            q = column - 4;
          end else begin
            unit = 8 * (plane - 1) + column - 4;
            q = row - 4;
          end
          if (unit >= 0 && unit < pass_units(pass) && q >= 2 && q <= 5 &&
              line_pixel(pass, unit, 0, layout, q) == position) begin
            found = unit * 64 + q;
          end
        end
      end
      2, 3, 4, 5, 12, 13: begin
        if (column >= 4 && column < ((pass < 10) ? 20 : 12)) begin
          sub = (column - 4) % 4;
          // Row of P1 of the parity-0 line: the edge row less 8
          first = (pass < 10) ? 4 * pass - 12 : 4 * pass - 52;
          if (layout == 0) begin
            offset = (pass == 3) ? row - 4 : (pass < 10) ? row : row - first - 4;
            half = (offset >= 8) ? 1 : 0;
            q = offset - 8 * half;
            if (pass < 10) begin
              unit = 4 * half + (column - 4) / 4;
            end else begin
              unit = (half == 0) ? 2 * (plane - 1) + (column - 4) / 4 : -1;
            end
          end else begin
            offset = row - ((layout == 2) ? 8 : first);
            q = (offset >= 0) ? offset / 2 : -1;
            unit = (pass < 10) ? 4 * (offset % 2) + (column - 4) / 4 :
                                 4 * (plane - 1) + 2 * (offset % 2) + (column - 4) / 4;
          end
          if (offset >= 0 && unit >= 0 && (q == 3 || q == 4) &&
              line_pixel(pass, unit, sub, layout, q) == position) begin
            found = unit * 64 + sub * 8 + q;
          end
        end
      end
      default: begin
        q = column - ((pass == 6 || pass == 14) ? 0 : (pass < 10) ? 4 * (pass - 6) : 4);
        if (pass < 10) begin
          unit = 2 * (row / 8) + ((layout == 0) ? (row % 8) / 4 : row % 2);
          sub = (layout == 0) ? row % 4 : (row % 8) / 2;
        end else begin
          unit = 2 * (plane - 1) + ((layout == 0) ? row / 4 : row % 2);
          sub = (layout == 0) ? row % 4 : row / 2;
        end
        if ((q == 3 || q == 4) && row < ((pass < 10) ? 16 : 8) &&
            line_pixel(pass, unit, sub, layout, q) == position) begin
          found = unit * 64 + sub * 8 + q;
        end
      end
    endcase
    return found;
  endfunction

  initial begin
    assert (SlotsCounted == SLOTS);
  end

  // Whether a line's layout is the one of this step. Pass 4 picks among three by the MB below each column
  // group, the other passes with two layouts by the picture structure. frame and fieldtx_below settle two
  // cycles before the first slot of a step, so each lane and the write side decode their own registered
  // copies, and no select waits for a signal that fans out across the window.
  function automatic logic [2:0] layout_match(input logic frame_copy, input logic [3:0] below_copy,
                                              input int source);
    if (source == 4) begin
      return {1'b0, frame_copy, ~frame_copy};
    end
    return {frame_copy & below_copy[source], frame_copy & ~below_copy[source], ~frame_copy};
  endfunction

  function automatic int layout_source(input int pass, input int unit);
    return (pass == 4) ? unit % 4 : 4;
  endfunction

  function automatic bit layout_fixed(input int pass);
    return pass_layouts(pass) == 1 || pass_layouts(pass) == 2;
  endfunction

  // Positions that hold the inner results of the overlap on vertical edges (q = 3 and 4) where the overlap
  // on a horizontal edge reads them. They keep 10 signed bits, and every other reader sees them clamped.
  function automatic bit wide_position(input int plane, input int row, input int column);
    int writer;
    bit written;
    bit read;
    written = 1'b0;
    read = 1'b0;
    for (int layout = 0; layout < 2; layout++) begin
      writer = line_writer((plane == 0) ? 0 : 10, plane, row, column, layout);
      if (writer >= 0 && (writer % 8 == 3 || writer % 8 == 4)) begin
        written = 1'b1;
      end
    end
    for (int unit = 0; unit < pass_units((plane == 0) ? 1 : 11); unit++) begin
      for (int q = 2; q <= 5; q++) begin
        if (line_pixel((plane == 0) ? 1 : 11, unit, 0, 0, q) == plane * 1024 + row * 32 + column) begin
          read = 1'b1;
        end
      end
    end
    return written && read;
  endfunction

  function automatic logic [3*SLOTS-1:0] overlap_picks();
    logic [3*SLOTS-1:0] mask;
    for (int n = 0; n < 3 * SLOTS; n++) begin
      mask[n] = !pass_loop(slot_pass(n / 3));
    end
    return mask;
  endfunction

  localparam logic [3*SLOTS-1:0] OverlapPicks = overlap_picks();

  logic [7:0] luma [24][24];
  logic [7:0] chroma [2][16][16];
  logic [9:0] luma_raw [24][24];
  logic [9:0] chroma_raw [2][16][16];

  // Current store read data, registered straight from the macros
  logic        cur_valid1;
  logic        cur_store1;
  logic [5:0]  cur_addr1;
  logic        cur_store2;
  logic        cur_gclk0;
  logic        cur_gclk1;
  logic [63:0] cur_word0;
  logic [63:0] cur_word1;
  logic [63:0] load_word;
  logic [47:0] load_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid1 <= 1'b0;
    end else begin
      cur_valid1 <= cur_re0 | cur_re1;
    end
  end

  always_ff @(posedge clk) begin
    cur_store1 <= cur_re1;
    cur_addr1 <= cur_raddr;
    cur_store2 <= cur_store1;
  end

  olf_clock_gate u_cur_gate0 (
    .clk     (clk),
    .en      (cur_valid1 & ~cur_store1),
    .test_en (scan_en),
    .gclk    (cur_gclk0)
  );

  olf_clock_gate u_cur_gate1 (
    .clk     (clk),
    .en      (cur_valid1 & cur_store1),
    .test_en (scan_en),
    .gclk    (cur_gclk1)
  );

  always_ff @(posedge cur_gclk0) begin
    cur_word0 <= cur_rdata0;
  end

  always_ff @(posedge cur_gclk1) begin
    cur_word1 <= cur_rdata1;
  end

  assign load_word = cur_store2 ? cur_word1 : cur_word0;

  // The word decode is registered, because it fans out to the window's write enables and clock gates.
  always_ff @(posedge clk) begin
    if (rst) begin
      load_hit <= 48'd0;
    end else begin
      for (int w = 0; w < 48; w++) begin
        load_hit[w] <= cur_valid1 & (cur_addr1 == 6'(w));
      end
    end
  end

  // Window positions read by a lane, as a table over (slot, layout, pixel), Unread for no read
  localparam int Unread = 4095;

  function automatic logic [SLOTS*24*12-1:0] lane_reads(input int lane);
    logic [SLOTS*24*12-1:0] reads;
    int pass;
    int unit;
    int position;
    for (int s = 0; s < SLOTS; s++) begin
      pass = slot_pass(s);
      unit = slot_unit(s, lane);
      for (int a = 0; a < 3; a++) begin
        for (int q = 0; q < 8; q++) begin
          position = Unread;
          if (unit >= 0 && ((pass_layouts(pass) >> a) & 1) != 0 && (pass_loop(pass) || (q >= 2 && q <= 5))) begin
            position = line_pixel(pass, unit, lane % 4, a, q);
            if (position < 0) begin
              position = Unread;
            end
          end
          reads[12*(24*s+8*a+q) +: 12] = 12'(position);
        end
      end
    end
    return reads;
  endfunction

  // Lines that put the same window position on the same pixel share one multiplexer input. The first
  // such line in slot order carries the input, selected by any of them.
  function automatic int first_reader(input logic [SLOTS*24*12-1:0] reads, input int q, input int position);
    for (int n = 0; n < 3 * SLOTS; n++) begin
      if (int'(reads[12*(8*n+q) +: 12]) == position) begin
        return n;
      end
    end
    return -1;
  endfunction

  function automatic logic [3*SLOTS-1:0] readers(input logic [SLOTS*24*12-1:0] reads, input int q,
                                                 input int position);
    logic [3*SLOTS-1:0] mask;
    for (int n = 0; n < 3 * SLOTS; n++) begin
      mask[n] = int'(reads[12*(8*n+q) +: 12]) == position;
    end
    return mask;
  endfunction

  // Read side. Each lane registers its own line selects, with the layout folded in, in the cycle the slot
  // is issued. They drive one AND-OR multiplexer per lane in front of the read register.
  logic [63:0] read_next [LANES];
  logic [7:0]  high_next [LANES];
  logic        read_gclk;

  for (genvar k = 0; k < LANES; k++) begin : g_read
    localparam logic [SLOTS*24*12-1:0] Reads = lane_reads(k);
    logic               frame_copy;
    logic [3:0]         below_copy;
    logic [3*SLOTS-1:0] pick;
    logic [63:0]        term [SLOTS][3];
    logic [7:0]         high_term [SLOTS][3];

    always_ff @(posedge clk) begin
      frame_copy <= frame;
      below_copy <= fieldtx_below;
    end

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      localparam int Pass = slot_pass(s);
      localparam int Unit = slot_unit(s, k);

      for (genvar a = 0; a < 3; a++) begin : g_layout
        if (Unit >= 0 && ((pass_layouts(Pass) >> a) & 1) != 0) begin : g_line
          if (layout_fixed(Pass)) begin : g_fixed
            always_ff @(posedge clk) begin
              pick[3*s+a] <= slot_hot[s];
            end
          end else begin : g_choice
            logic [2:0] match;

            assign match = layout_match(frame_copy, below_copy, layout_source(Pass, Unit));

            always_ff @(posedge clk) begin
              pick[3*s+a] <= slot_hot[s] & match[a];
            end
          end

          for (genvar q = 0; q < 8; q++) begin : g_pixel
            localparam int Position = int'(Reads[12*(24*s+8*a+q) +: 12]);
            localparam int Plane = Position / 1024;
            localparam int Row = (Position / 32) % 32;
            localparam int Column = Position % 32;

            if (Position == Unread || first_reader(Reads, q, Position) != 3 * s + a) begin : g_unused
              assign term[s][a][8*q +: 8] = 8'd0;
              if (q >= 2 && q <= 5) begin : g_high
                assign high_term[s][a][2*(q-2) +: 2] = 2'd0;
              end
            end else if (q >= 2 && q <= 5 && wide_position(Plane, Row, Column)) begin : g_wide
              // Overlap lines take the raw value, loop-filter lines the clamped one.
              localparam logic [3*SLOTS-1:0] Readers = readers(Reads, q, Position);
              localparam logic [3*SLOTS-1:0] RawReaders = Readers & OverlapPicks;
              localparam logic [3*SLOTS-1:0] ViewReaders = Readers & ~OverlapPicks;
              logic       raw_select;
              logic       view_select;
              logic [9:0] raw;
              logic [7:0] view;

              assign raw_select = |(pick & RawReaders);
              assign view_select = |(pick & ViewReaders);

              if (Plane == 0) begin : g_luma
                assign raw = luma_raw[Row][Column];
                assign view = luma[Row][Column];
              end else begin : g_chroma
                assign raw = chroma_raw[Plane-1][Row][Column];
                assign view = chroma[Plane-1][Row][Column];
              end

              assign term[s][a][8*q +: 8] = raw_select ? raw[7:0] : (view_select ? view : 8'd0);
              assign high_term[s][a][2*(q-2) +: 2] = raw_select ? raw[9:8] : 2'd0;
            end else begin : g_used
              localparam logic [3*SLOTS-1:0] Readers = readers(Reads, q, Position);
              logic select;

              assign select = |(pick & Readers);

              if (Plane == 0) begin : g_luma
                assign term[s][a][8*q +: 8] = select ? luma[Row][Column] : 8'd0;
              end else begin : g_chroma
                assign term[s][a][8*q +: 8] = select ? chroma[Plane-1][Row][Column] : 8'd0;
              end
              if (q >= 2 && q <= 5) begin : g_high
                assign high_term[s][a][2*(q-2) +: 2] = 2'd0;
              end
            end
          end
        end else begin : g_idle
          assign pick[3*s+a] = 1'b0;
          assign term[s][a] = 64'd0;
          assign high_term[s][a] = 8'd0;
        end
      end
    end

    always_comb begin
      read_next[k] = 64'd0;
      high_next[k] = 8'd0;
      for (int s = 0; s < SLOTS; s++) begin
        read_next[k] = read_next[k] | term[s][0] | term[s][1] | term[s][2];
        high_next[k] = high_next[k] | high_term[s][0] | high_term[s][1] | high_term[s][2];
      end
    end

    always_ff @(posedge read_gclk) begin
      lane_pix[64*k +: 64] <= read_next[k];
      lane_pix_high[8*k +: 8] <= high_next[k];
    end
  end

  olf_clock_gate u_read_gate (
    .clk     (clk),
    .en      (slot_valid),
    .test_en (scan_en),
    .gclk    (read_gclk)
  );

  // Write side. A slot's results arrive three (overlap) or four (loop filter) cycles after it was read.
  // The write selects are registered a cycle ahead, one per slot, layout and layout source.
  logic [6:0]         slot_index1;
  logic [6:0]         slot_index2;
  logic [6:0]         slot_index3;
  logic [2:0]         slot_valid_late;
  logic               frame_write;
  logic [3:0]         below_write;
  logic [15*SLOTS-1:0] put;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid_late <= 3'd0;
    end else begin
      slot_valid_late <= {slot_valid_late[1:0], slot_valid};
    end
  end

  always_ff @(posedge clk) begin
    slot_index1 <= slot_index;
    slot_index2 <= slot_index1;
    slot_index3 <= slot_index2;
    frame_write <= frame;
    below_write <= fieldtx_below;
  end

  function automatic int put_bit(input int slot, input int layout, input int source);
    return 15 * slot + 5 * layout + source;
  endfunction

  // Whether a slot has a line with this layout source: pass 4 takes it per unit, the others from the
  // picture structure alone
  function automatic bit slot_source(input int slot, input int source);
    int pass;
    int unit;
    pass = slot_pass(slot);
    if (pass != 4) begin
      return source == 4;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      unit = slot_unit(slot, lane);
      if (unit >= 0 && unit % 4 == source) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  for (genvar s = 0; s < SLOTS; s++) begin : g_write_slot
    localparam int Pass = slot_pass(s);
    logic due;

    if (pass_loop(Pass)) begin : g_loop
      assign due = slot_valid_late[2] & (slot_index3 == 7'(s));
    end else begin : g_overlap
      assign due = slot_valid_late[1] & (slot_index2 == 7'(s));
    end

    for (genvar a = 0; a < 3; a++) begin : g_layout
      for (genvar g = 0; g < 5; g++) begin : g_source
        if (((pass_layouts(Pass) >> a) & 1) != 0 && slot_source(s, g)) begin : g_on
          logic [2:0] match;
          logic       put_next;

          assign match = layout_fixed(Pass) ? 3'b111 : layout_match(frame_write, below_write, g);

          always_ff @(posedge clk) begin
            put_next <= due & match[a];
          end

          assign put[put_bit(s, a, g)] = put_next;
        end else begin : g_off
          assign put[put_bit(s, a, g)] = 1'b0;
        end
      end
    end
  end

  // Lane results that land on one window position, listed once per position as entries of {valid,
  // pass[3:0], layout[1:0], unit[4:0], sub[1:0], q[2:0]}. A line of a pass with two layouts can be listed
  // twice, once per layout, and then shares its input.
  localparam int Sources = 8;

  function automatic int most_sources();
    int most;
    int count;
    most = 0;
    for (int plane = 0; plane < 3; plane++) begin
      for (int row = 0; row < ((plane == 0) ? 24 : 16); row++) begin
        for (int column = 0; column < ((plane == 0) ? 24 : 16); column++) begin
          count = 0;
          for (int pass = 0; pass < PASSES; pass++) begin
            for (int layout = 0; layout < 3; layout++) begin
              if (line_writer(pass, plane, row, column, layout) >= 0) begin
                count++;
              end
            end
          end
          most = (count > most) ? count : most;
        end
      end
    end
    return most;
  endfunction

  initial begin
    assert (most_sources() <= Sources);
  end

  function automatic logic [Sources*17-1:0] pixel_sources(input int plane, input int row,
                                                          input int column);
    logic [Sources*17-1:0] list;
    int count;
    int writer;
    list = '0;
    count = 0;
    for (int pass = 0; pass < PASSES; pass++) begin
      for (int layout = 0; layout < 3; layout++) begin
        writer = line_writer(pass, plane, row, column, layout);
        if (writer >= 0 && count < Sources) begin
          list[17*count +: 17] = {1'b1, 4'(pass), 2'(layout), 5'(writer / 64), 2'((writer / 8) % 8),
                                  3'(writer % 8)};
          count++;
        end
      end
    end
    return list;
  endfunction

  // Sources of a position that come from the same lane output share one input, which any of their
  // write selects opens.
  function automatic int source_wire(input logic [Sources*17-1:0] list, input int n);
    int pass;
    int unit;
    pass = int'(list[17*n+12 +: 4]);
    unit = int'(list[17*n+5 +: 5]);
    return 64 * unit_lane(pass, unit, int'(list[17*n+3 +: 2])) + 8 * int'(list[17*n +: 3]) +
           (pass_loop(pass) ? 1 : 0);
  endfunction

  function automatic bit source_first(input logic [Sources*17-1:0] list, input int n);
    for (int m = 0; m < n; m++) begin
      if (list[17*m+16] && source_wire(list, m) == source_wire(list, n)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic logic [15*SLOTS-1:0] source_puts(input logic [Sources*17-1:0] list, input int n);
    logic [15*SLOTS-1:0] mask;
    int pass;
    int unit;
    mask = '0;
    for (int m = 0; m < Sources; m++) begin
      if (list[17*m+16] && source_wire(list, m) == source_wire(list, n)) begin
        pass = int'(list[17*m+12 +: 4]);
        unit = int'(list[17*m+5 +: 5]);
        mask[put_bit(unit_slot(pass, unit), int'(list[17*m+10 +: 2]), layout_source(pass, unit))] = 1'b1;
      end
    end
    return mask;
  endfunction

  // Whether a store word holds a position that no lane writes. Words without one need no clock gate.
  function automatic bit word_loaded(input int word);
    logic [Sources*17-1:0] list;
    for (int n = 0; n < 8; n++) begin
      if (word < 32) begin
        list = pixel_sources(0, 8 + word / 2, 8 + 8 * (word % 2) + n);
      end else begin
        list = pixel_sources(1 + (word - 32) % 2, 8 + (word - 32) / 2, 8 + n);
      end
      if (!list[16]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Clocks of the positions that only loads write: the step end (shift), the row-buffer read and each
  // store word. The step-end clock also takes the bottom carry.
  logic        end_gclk;
  logic        above_gclk;
  logic [47:0] word_gclk;

  olf_clock_gate u_end_gate (
    .clk     (clk),
    .en      (tile_load),
    .test_en (scan_en),
    .gclk    (end_gclk)
  );

  olf_clock_gate u_above_gate (
    .clk     (clk),
    .en      (rd_done),
    .test_en (scan_en),
    .gclk    (above_gclk)
  );

  for (genvar w = 0; w < 48; w++) begin : g_word_gate
    if (word_loaded(w)) begin : g_gate
      olf_clock_gate u_gate (
        .clk     (clk),
        .en      (load_hit[w]),
        .test_en (scan_en),
        .gclk    (word_gclk[w])
      );
    end else begin : g_none
      assign word_gclk[w] = 1'b0;
    end
  end

  // Luma window
  logic luma_we [24][24];
  logic luma_gclk [3][3];

  for (genvar i = 0; i < 24; i++) begin : g_luma_row
    for (genvar j = 0; j < 24; j++) begin : g_luma_col
      localparam logic [Sources*17-1:0] List = pixel_sources(0, i, j);
      logic [Sources-1:0] lane_hit;
      logic [7:0]         lane_value [Sources];
      logic [9:0]         lane_raw [Sources];
      logic               load_now;
      logic [7:0]         load_value;
      logic [7:0]         next_value;
      logic [7:0]         value;
      logic               gclk;

      for (genvar n = 0; n < Sources; n++) begin : g_source
        if (List[17*n+16] && source_first(List, n)) begin : g_on
          localparam int Pass = int'(List[17*n+12 +: 4]);
          localparam int Unit = int'(List[17*n+5 +: 5]);
          localparam int Lane = unit_lane(Pass, Unit, int'(List[17*n+3 +: 2]));
          localparam int Q = int'(List[17*n +: 3]);
          localparam logic [15*SLOTS-1:0] Puts = source_puts(List, n);

          if (pass_loop(Pass)) begin : g_loop
            assign lane_hit[n] = lf_wr[Lane] & (|(put & Puts));
            assign lane_value[n] = lf_pix[16*Lane + 8*(Q-3) +: 8];
            assign lane_raw[n] = {2'd0, lane_value[n]};
          end else begin : g_overlap
            assign lane_hit[n] = ovl_wr[Lane] & (|(put & Puts));
            assign lane_value[n] = ovl_pix[32*Lane + 8*(Q-2) +: 8];
            assign lane_raw[n] = ovl_raw[40*Lane + 10*(Q-2) +: 10];
          end
        end else begin : g_off
          assign lane_hit[n] = 1'b0;
          assign lane_value[n] = 8'd0;
          assign lane_raw[n] = 10'd0;
        end
      end

      // Loads: left bank from the shift, above lines from the row buffers, the MB from the store
      if (j < 8) begin : g_shift
        assign load_now = tile_load;
        assign load_value = luma[i][j+16];
      end else if (i < 8) begin : g_above
        assign load_now = rd_done;
        assign load_value = rd_luma[128*i + 8*(j-8) +: 8];
      end else begin : g_store
        assign load_now = load_hit[2*(i-8) + (j-8)/8];
        assign load_value = load_word[8*((j-8)%8) +: 8];
      end

      // A position that no lane writes is clocked only by its load and needs no hold.
      if (List[16] && wide_position(0, i, j)) begin : g_wide
        logic [9:0] raw_next;
        logic [9:0] raw;

        always_comb begin
          raw_next = load_now ? {2'd0, load_value} : 10'd0;
          for (int n = 0; n < Sources; n++) begin
            raw_next = raw_next | (lane_hit[n] ? lane_raw[n] : 10'd0);
          end
        end

        assign next_value = raw_next[7:0];
        assign luma_we[i][j] = load_now | (|lane_hit);
        assign gclk = luma_gclk[i/8][j/8];

        always_ff @(posedge gclk) begin
          if (luma_we[i][j]) begin
            raw <= raw_next;
          end
        end

        assign value = raw[9] ? 8'd0 : (raw[8] ? 8'd255 : raw[7:0]);
        assign luma_raw[i][j] = raw;
      end else if (List[16]) begin : g_lane_written
        always_comb begin
          next_value = load_now ? load_value : 8'd0;
          for (int n = 0; n < Sources; n++) begin
            next_value = next_value | (lane_hit[n] ? lane_value[n] : 8'd0);
          end
        end

        assign luma_we[i][j] = load_now | (|lane_hit);
        assign gclk = luma_gclk[i/8][j/8];

        always_ff @(posedge gclk) begin
          if (luma_we[i][j]) begin
            value <= next_value;
          end
        end

        assign luma_raw[i][j] = {2'd0, value};
      end else begin : g_loaded
        assign next_value = load_value;
        assign luma_we[i][j] = 1'b0;

        if (j < 8) begin : g_end
          assign gclk = end_gclk;
        end else if (i < 8) begin : g_above
          assign gclk = above_gclk;
        end else begin : g_word
          assign gclk = word_gclk[2*(i-8) + (j-8)/8];
        end

        always_ff @(posedge gclk) begin
          value <= next_value;
        end

        assign luma_raw[i][j] = {2'd0, value};
      end

      assign luma[i][j] = value;
    end
  end

  for (genvar bi = 0; bi < 3; bi++) begin : g_luma_gate
    for (genvar bj = 0; bj < 3; bj++) begin : g_col
      logic en;

      always_comb begin
        en = 1'b0;
        for (int i = 0; i < 8; i++) begin
          for (int j = 0; j < 8; j++) begin
            en = en | luma_we[8*bi+i][8*bj+j];
          end
        end
      end

      olf_clock_gate u_gate (
        .clk     (clk),
        .en      (en),
        .test_en (scan_en),
        .gclk    (luma_gclk[bi][bj])
      );
    end
  end

  // Chroma windows
  logic chroma_we [2][16][16];
  logic chroma_gclk [2][2][2];

  for (genvar pl = 0; pl < 2; pl++) begin : g_plane
    for (genvar i = 0; i < 16; i++) begin : g_chroma_row
      for (genvar j = 0; j < 16; j++) begin : g_chroma_col
        localparam logic [Sources*17-1:0] List = pixel_sources(1 + pl, i, j);
        logic [Sources-1:0] lane_hit;
        logic [7:0]         lane_value [Sources];
        logic [9:0]         lane_raw [Sources];
        logic               load_now;
        logic [7:0]         load_value;
        logic [7:0]         next_value;
        logic [7:0]         value;
        logic               gclk;

        for (genvar n = 0; n < Sources; n++) begin : g_source
          if (List[17*n+16] && source_first(List, n)) begin : g_on
            localparam int Pass = int'(List[17*n+12 +: 4]);
            localparam int Unit = int'(List[17*n+5 +: 5]);
            localparam int Lane = unit_lane(Pass, Unit, int'(List[17*n+3 +: 2]));
            localparam int Q = int'(List[17*n +: 3]);
            localparam logic [15*SLOTS-1:0] Puts = source_puts(List, n);

            if (pass_loop(Pass)) begin : g_loop
              assign lane_hit[n] = lf_wr[Lane] & (|(put & Puts));
              assign lane_value[n] = lf_pix[16*Lane + 8*(Q-3) +: 8];
              assign lane_raw[n] = {2'd0, lane_value[n]};
            end else begin : g_overlap
              assign lane_hit[n] = ovl_wr[Lane] & (|(put & Puts));
              assign lane_value[n] = ovl_pix[32*Lane + 8*(Q-2) +: 8];
              assign lane_raw[n] = ovl_raw[40*Lane + 10*(Q-2) +: 10];
            end
          end else begin : g_off
            assign lane_hit[n] = 1'b0;
            assign lane_value[n] = 8'd0;
            assign lane_raw[n] = 10'd0;
          end
        end

        if (j < 8) begin : g_shift
          assign load_now = tile_load;
          assign load_value = chroma[pl][i][j+8];
        end else if (i < 8) begin : g_above
          assign load_now = rd_done;
          assign load_value = rd_chroma[128*i + 64*pl + 8*(j-8) +: 8];
        end else begin : g_store
          assign load_now = load_hit[32 + 2*(i-8) + pl];
          assign load_value = load_word[8*(j-8) +: 8];
        end

        if (List[16] && wide_position(1 + pl, i, j)) begin : g_wide
          logic [9:0] raw_next;
          logic [9:0] raw;

          always_comb begin
            raw_next = load_now ? {2'd0, load_value} : 10'd0;
            for (int n = 0; n < Sources; n++) begin
              raw_next = raw_next | (lane_hit[n] ? lane_raw[n] : 10'd0);
            end
          end

          assign next_value = raw_next[7:0];
          assign chroma_we[pl][i][j] = load_now | (|lane_hit);
          assign gclk = chroma_gclk[pl][i/8][j/8];

          always_ff @(posedge gclk) begin
            if (chroma_we[pl][i][j]) begin
              raw <= raw_next;
            end
          end

          assign value = raw[9] ? 8'd0 : (raw[8] ? 8'd255 : raw[7:0]);
          assign chroma_raw[pl][i][j] = raw;
        end else if (List[16]) begin : g_lane_written
          always_comb begin
            next_value = load_now ? load_value : 8'd0;
            for (int n = 0; n < Sources; n++) begin
              next_value = next_value | (lane_hit[n] ? lane_value[n] : 8'd0);
            end
          end

          assign chroma_we[pl][i][j] = load_now | (|lane_hit);
          assign gclk = chroma_gclk[pl][i/8][j/8];

          always_ff @(posedge gclk) begin
            if (chroma_we[pl][i][j]) begin
              value <= next_value;
            end
          end

          assign chroma_raw[pl][i][j] = {2'd0, value};
        end else begin : g_loaded
          assign next_value = load_value;
          assign chroma_we[pl][i][j] = 1'b0;

          if (j < 8) begin : g_end
            assign gclk = end_gclk;
          end else if (i < 8) begin : g_above
            assign gclk = above_gclk;
          end else begin : g_word
            assign gclk = word_gclk[32 + 2*(i-8) + pl];
          end

          always_ff @(posedge gclk) begin
            value <= next_value;
          end

          assign chroma_raw[pl][i][j] = {2'd0, value};
        end

        assign chroma[pl][i][j] = value;
      end
    end
  end

  for (genvar pl = 0; pl < 2; pl++) begin : g_chroma_gate
    for (genvar bi = 0; bi < 2; bi++) begin : g_row
      for (genvar bj = 0; bj < 2; bj++) begin : g_col
        logic en;

        always_comb begin
          en = 1'b0;
          for (int i = 0; i < 8; i++) begin
            for (int j = 0; j < 8; j++) begin
              en = en | chroma_we[pl][8*bi+i][8*bj+j];
            end
          end
        end

        olf_clock_gate u_gate (
          .clk     (clk),
          .en      (en),
          .test_en (scan_en),
          .gclk    (chroma_gclk[pl][bi][bj])
        );
      end
    end
  end

  // Bottom carry: luma rows 16..23 of columns 8..15, written to the row buffers one step later
  logic [7:0] carry [8][8];

  always_ff @(posedge end_gclk) begin
    for (int l = 0; l < 8; l++) begin
      for (int c = 0; c < 8; c++) begin
        carry[l][c] <= luma[16+l][8+c];
      end
    end
  end

  // Tile and row-buffer words
  for (genvar r = 0; r < 16; r++) begin : g_tile_luma
    for (genvar c = 0; c < 16; c++) begin : g_col
      assign tile_luma[128*r + 8*c +: 8] = luma[r][c];
    end
  end

  for (genvar r = 0; r < 8; r++) begin : g_tile_chroma
    for (genvar c = 0; c < 8; c++) begin : g_col
      assign tile_chroma[128*r + 8*c +: 8] = chroma[0][r][c];
      assign tile_chroma[128*r + 64 + 8*c +: 8] = chroma[1][r][c];
      assign wr_chroma[128*r + 8*c +: 8] = chroma[0][8+r][c];
      assign wr_chroma[128*r + 64 + 8*c +: 8] = chroma[1][8+r][c];
      assign wr_luma[128*r + 8*c +: 8] = carry[r][c];
      assign wr_luma[128*r + 64 + 8*c +: 8] = luma[16+r][c];
    end
  end

endmodule

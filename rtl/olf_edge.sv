// Edge-pattern decoder and step sequencer. A picture starts when the input holds its first MB: we fetch a
// copy of CONFIG and then run steps (x, y) for y = 0..H and x = 0..W, the last column and row being the
// flushes. Each step loads the MB, reads the flag store and the row buffers, decodes the side-band words of
// the current, left, above and above-left MBs into registered enable tables, and issues the filter passes
// to the lanes, luma and chroma interleaved, in the order of the picture structure. The step ends with the
// tile copy, which waits for the write-back, and the row-buffer write.
module olf_edge #(
  parameter int  LANES = 8,
  localparam int GROUPS = LANES / 4,
  localparam int SLOTS = 2 * ((32 + LANES - 1) / LANES) + 2 * ((16 + LANES - 1) / LANES) +
                         6 * ((8 + GROUPS - 1) / GROUPS) + 6 * ((4 + GROUPS - 1) / GROUPS)
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // Input unit
  input  logic                 mb_avail,
  input  logic                 mb_store,
  input  logic [63:0]          mb_side,
  output logic                 mb_take,
  input  logic                 err_first,
  input  logic [1:0]           cur_we,
  input  logic [5:0]           cur_waddr,

  // Current store reads
  output logic                 cur_re0,
  output logic                 cur_re1,
  output logic [5:0]           cur_raddr,

  // Flag store
  output logic                 flag_ce,
  output logic                 flag_we,
  output logic [6:0]           flag_addr,
  output logic [63:0]          flag_wdata,
  input  logic [63:0]          flag_rdata,

  // Row buffers
  output logic                 rd_start,
  output logic [6:0]           rd_mbx,
  output logic                 rd_field,
  input  logic                 rd_done,
  output logic                 wr_start,
  output logic [6:0]           wr_mbx,
  output logic                 wr_field,
  input  logic                 wr_done,

  // Configuration and events
  output logic                 cfg_req,
  input  logic                 cfg_ack,
  input  logic [31:0]          cfg_word,
  output logic                 evt_req,
  output logic [31:0]          evt_word,
  input  logic                 evt_ack,

  // Write-back
  input  logic                 tile_free,
  output logic                 tile_load,
  output logic [3:0]           tile_row0,
  output logic [4:0]           tile_rows,
  output logic [10:0]          tile_luma_x,
  output logic [10:0]          tile_luma_y,
  output logic                 tile_ystep,
  output logic [1:0]           tile_keep,
  output logic                 tile_chroma_en,
  output logic [10:0]          tile_chroma_x,
  output logic [10:0]          tile_chroma_y,
  output logic                 tile_last,
  input  logic                 pic_done,

  // Issue
  output logic                 slot_valid,
  output logic [6:0]           slot_index,
  output logic [SLOTS-1:0]     slot_hot,
  output logic                 frame,
  output logic [3:0]           fieldtx_below,
  output logic [LANES-1:0]     line_en,
  output logic                 line_loop,
  output logic                 line_a1,
  output logic [LANES-1:0]     line_odd,
  output logic [5*LANES-1:0]   line_pq
);

  // Schedule, numbered as in the windows: 0 luma overlap on vertical edges, 1 luma overlap on horizontal
  // edges, 2..5 luma horizontal edges (rows 4, 8, 12, 16 in a frame picture), 6..9 luma vertical edges
  // (columns 4, 8, 12, 16), 10 and 11 chroma overlap, 12 and 13 chroma horizontal edges (rows 4, 8), 14 and
  // 15 chroma vertical edges (columns 4, 8). Layout 0 is a field picture, 1 a frame picture, 2 the subblock
  // edge of a field-transformed MB in pass 4 of a frame picture.
  localparam int PASSES = 16;
  localparam logic [1:0] PtypeP = 2'd1;
  localparam logic [1:0] PtypeB = 2'd2;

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

  function automatic int pass_layouts(input int pass);
    case (pass)
      0, 3, 6, 7, 8, 9, 10, 12, 13, 14, 15: return 3;
      2, 5:                          return 2;
      4:                             return 7;
      default:                       return 1;
    endcase
  endfunction

  // Window position of pixel q of a line (as in the windows), -1 above the window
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
      // Luma overlap, columns 8 and 16. A field picture takes rows 6 to 21, and rows 22 and 23 wait
      // unsmoothed for the next row's step.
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

  // Walk through the passes: the pass after this one, and the wait before it
  function automatic int next_pass(input int pass, input bit frame_mode);
    if (frame_mode) begin
      case (pass)
        0:       return 2;
        9, 15:   return 16;
        10:      return 12;
        default: return pass + 1;
      endcase
    end
    case (pass)
      0:       return 1;
      1:       return 3;
      3:       return 4;
      4:       return 7;
      7:       return 9;
      9:       return 6;
      6:       return 8;
      10:      return 11;
      11:      return 13;
      13:      return 12;
      12:      return 15;
      15:      return 14;
      default: return 16;
    endcase
  endfunction

  // A loop-filter result is back in the window four cycles after its slot. Within a frame picture's chain
  // of row edges (or column edges) each slot only waits for the same slot of the pass before, so the wait
  // shrinks by the length of that pass. Field pictures filter columns 8 and 16 (and 4 and 12) together.
  function automatic int pass_wait(input int pass, input bit frame_mode);
    if (!pass_loop(pass)) begin
      return 3;
    end
    if (frame_mode && (pass == 2 || pass == 3 || pass == 4 || pass == 6 || pass == 7 || pass == 8 ||
                       pass == 12 || pass == 14)) begin
      return (pass_slots(pass) < 5) ? 5 - pass_slots(pass) : 0;
    end
    if (!frame_mode && (pass == 7 || pass == 6)) begin
      return 0;
    end
    return 4;
  endfunction

  // Last slot of a pass. The chroma row edges of a field picture fill only half of their pass.
  function automatic int pass_last(input int pass, input bit frame_mode);
    if (!frame_mode && (pass == 12 || pass == 13)) begin
      return pass_base(pass) + (4 + GROUPS - 1) / GROUPS - 1;
    end
    return pass_base(pass + 1) - 1;
  endfunction

  // MB of a window position: 0 current, 1 left, 2 above, 3 above-left
  function automatic int position_mb(input int position);
    return 2 * (((position / 32) % 32 < 8) ? 1 : 0) + ((position % 32 < 8) ? 1 : 0);
  endfunction

  // Row and column of a window position inside its MB (luma 0..15, chroma 0..7)
  function automatic int position_row(input int position);
    int row;
    row = (position / 32) % 32;
    if (position / 1024 != 0) begin
      return row % 8;
    end
    return (row < 8) ? row + 8 : row - 8;
  endfunction

  function automatic int position_column(input int position);
    int column;
    column = position % 32;
    if (position / 1024 != 0) begin
      return column % 8;
    end
    return (column < 8) ? column + 8 : column - 8;
  endfunction

  // {mvd_top, mvd_left, coded, ttype, intra} of the block and quadrant that hold a pixel
  function automatic logic [5:0] block_site(input logic [8:0] bits, input int quadrant);
    return {bits[8], bits[7], bits[3+quadrant], bits[0] ? 2'b00 : bits[2:1], bits[0]};
  endfunction

  function automatic logic [5:0] pixel_site(input logic [63:0] word, input logic fieldtx, input int position);
    int r;
    int c;
    int frame_block;
    int field_block;
    int frame_quadrant;
    int field_quadrant;
    r = position_row(position);
    c = position_column(position);
    if (position / 1024 != 0) begin
      return block_site(word[8 + 9 * (3 + position / 1024) +: 9], 2 * (r / 4) + c / 4);
    end
    frame_block = c / 8 + 2 * (r / 8);
    field_block = c / 8 + 2 * (r % 2);
    frame_quadrant = 2 * ((r % 8) / 4) + (c % 8) / 4;
    field_quadrant = 2 * (r / 8) + (c % 8) / 4;
    if (fieldtx) begin
      return block_site(word[8 + 9 * field_block +: 9], field_quadrant);
    end
    return block_site(word[8 + 9 * frame_block +: 9], frame_quadrant);
  endfunction

  typedef enum logic [2:0] {
    Idle,
    Config,
    Start,
    Run,
    Finish
  } state_t;

  state_t      state;

  // Picture configuration
  logic [6:0]  width_m1;
  logic [6:0]  height_m1;
  logic [1:0]  ptype;
  logic        field_pic;
  logic        bottom;

  // Step position
  logic [7:0]  x;
  logic [7:0]  y;
  logic        x_first;
  logic        x_last;
  logic        y_first;
  logic        y_last;
  logic        row_two;
  logic        in_width;
  logic        in_height;
  logic        need_mb;
  logic        go;
  logic        last_step;

  // Position flags are registered with the position, so that the step start is shallow.
  assign in_width = ~x_last;
  assign in_height = ~y_last;
  assign need_mb = in_width & in_height;
  assign go = (state == Start) & (~need_mb | mb_avail);
  assign last_step = x_last & y_last;

  // Side-band words: current, left, above (the flag-store read register), above-left
  logic [63:0] cur_word;
  logic [63:0] left_word;
  logic [63:0] above_word;
  logic [63:0] corner_word;
  logic [63:0] word [4];
  logic [3:0]  exists;
  logic [3:0]  fieldtx;
  logic [3:0]  overlap;
  logic        flag_read1;

  assign word[0] = cur_word;
  assign word[1] = left_word;
  assign word[2] = above_word;
  assign word[3] = corner_word;

  for (genvar n = 0; n < 4; n++) begin : g_mb
    assign fieldtx[n] = exists[n] & word[n][6] & ~field_pic;
    assign overlap[n] = exists[n] & word[n][5];
  end

  always_ff @(posedge clk) begin
    if (go) begin
      left_word <= cur_word;
      corner_word <= above_word;
      if (need_mb) begin
        cur_word <= mb_side;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      exists <= 4'd0;
      flag_read1 <= 1'b0;
    end else begin
      flag_read1 <= flag_ce & ~flag_we;
      if (go) begin
        exists <= {~x_first & ~y_first, in_width & ~y_first, ~x_first & in_height, need_mb};
      end
    end
  end

  // The flag-store read data is registered with nothing in front, and serves as the above word.
  logic flag_gclk;

  olf_clock_gate u_flag_gate (
    .clk     (clk),
    .en      (flag_read1),
    .test_en (scan_en),
    .gclk    (flag_gclk)
  );

  always_ff @(posedge flag_gclk) begin
    above_word <= flag_rdata;
  end

  // Step timeline: the flag read in run cycle 0, its write in cycle 1, the tables registered in cycle 2
  logic [1:0]  run_count;
  logic        decoded;

  assign decoded = run_count == 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_count <= 2'd0;
    end else if (go) begin
      run_count <= 2'd0;
    end else if (state == Run && !decoded) begin
      run_count <= run_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flag_ce <= 1'b0;
      flag_we <= 1'b0;
    end else if (go) begin
      flag_ce <= in_width;
      flag_we <= 1'b0;
    end else if (state == Run && run_count == 2'd0) begin
      flag_ce <= exists[0];
      flag_we <= 1'b1;
    end else begin
      flag_ce <= 1'b0;
      flag_we <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      flag_addr <= x[6:0];
    end
  end

  assign flag_wdata = cur_word;

  // MB load from the current store. Luma words come first, so that the longer luma chain of passes starts
  // early. With fewer than eight lanes the issue slots are the limit instead, and chroma comes first, so
  // that its passes use the slots that are free while the luma words arrive.
  localparam bit ChromaFirst = LANES < 8;
  localparam logic [5:0] FirstWord = ChromaFirst ? 6'd32 : 6'd0;
  localparam logic [5:0] LastWord = ChromaFirst ? 6'd31 : 6'd47;

  logic        loading;
  logic        load_store;
  logic        luma_mark;
  logic        chroma_mark;
  logic        luma_ok;
  logic        chroma_ok;

  assign cur_re0 = loading & ~load_store;
  assign cur_re1 = loading & load_store;
  assign mb_take = loading & (cur_raddr == LastWord);

  always_ff @(posedge clk) begin
    if (rst) begin
      loading <= 1'b0;
      cur_raddr <= 6'd0;
      load_store <= 1'b0;
      luma_mark <= 1'b0;
      chroma_mark <= 1'b0;
      luma_ok <= 1'b0;
      chroma_ok <= 1'b0;
    end else begin
      luma_mark <= loading & (cur_raddr == 6'd31);
      chroma_mark <= loading & (cur_raddr == 6'd47);
      if (go) begin
        loading <= need_mb;
        cur_raddr <= FirstWord;
        load_store <= mb_store;
        luma_ok <= ~need_mb;
        chroma_ok <= ~need_mb;
      end else begin
        if (loading) begin
          cur_raddr <= (cur_raddr == 6'd47) ? 6'd0 : cur_raddr + 6'd1;
        end
        if (mb_take) begin
          loading <= 1'b0;
        end
        if (luma_mark) begin
          luma_ok <= 1'b1;
        end
        if (chroma_mark) begin
          chroma_ok <= 1'b1;
        end
      end
    end
  end

  // Row buffers. A read waits for the write of the previous step.
  logic        read_wanted;
  logic        above_ok;
  logic        write_busy;

  assign rd_field = field_pic;
  assign wr_field = field_pic;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_wanted <= 1'b0;
      above_ok <= 1'b0;
      rd_start <= 1'b0;
      write_busy <= 1'b0;
    end else begin
      rd_start <= read_wanted & ~write_busy & ~rd_start;
      if (go) begin
        read_wanted <= in_width & ~y_first;
        above_ok <= ~(in_width & ~y_first);
      end else begin
        if (rd_start) begin
          read_wanted <= 1'b0;
        end
        if (rd_done) begin
          above_ok <= 1'b1;
        end
      end
      if (wr_start) begin
        write_busy <= 1'b1;
      end else if (wr_done) begin
        write_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      rd_mbx <= x[6:0];
    end
  end

  assign wr_mbx = 7'(x - 8'd1);

  // Enable tables, one bit per overlap line and per loop-filter segment, in pass order. Each line is
  // decoded in every layout its pass can take, and the layout of the step picks one.
  localparam int EnBits = 168;

  function automatic int en_base(input int pass);
    int base;
    base = 0;
    for (int n = 0; n < pass; n++) begin
      base += pass_units(n);
    end
    return base;
  endfunction

  // MBs that a line reads, as a mask over current, left, above, above-left
  function automatic int line_mbs(input int pass, input int unit, input int layout, input int first,
                                  input int last);
    int mask;
    int position;
    mask = 0;
    for (int q = first; q <= last; q++) begin
      position = line_pixel(pass, unit, 2, layout, q);
      if (position >= 0) begin
        mask = mask | (1 << position_mb(position));
      end
    end
    return mask;
  endfunction

  logic [EnBits-1:0] en_next;
  logic [EnBits-1:0] en_table;
  logic [2:0]        layout_match [5];
  logic [3:0]        fieldtx_next;
  logic              frame_next;

  assign frame_next = ~field_pic;

  assign fieldtx_next = {fieldtx[0], fieldtx[0], fieldtx[0], fieldtx[1]};

  for (genvar g = 0; g < 4; g++) begin : g_layout_match
    assign layout_match[g] = {frame & fieldtx_below[g], frame & ~fieldtx_below[g], ~frame};
  end

  assign layout_match[4] = {1'b0, frame, ~frame};

  for (genvar pass = 0; pass < PASSES; pass++) begin : g_pass
    localparam bit Vertical = pass == 0 || (pass >= 6 && pass <= 10) || pass == 14 || pass == 15;
    localparam bit Subblock = pass == 2 || pass == 4 || pass == 6 || pass == 8 || pass == 12 || pass == 14;

    for (genvar u = 0; u < pass_units(pass); u++) begin : g_unit
      logic [2:0] layout_en;

      for (genvar a = 0; a < 3; a++) begin : g_layout
        if (((pass_layouts(pass) >> a) & 1) != 0 && line_pixel(pass, u, 2, a, 4) >= 0) begin : g_on
          localparam int PosP = line_pixel(pass, u, 2, a, 3);
          localparam int PosQ = line_pixel(pass, u, 2, a, 4);
          localparam int MbP = position_mb(PosP);
          localparam int MbQ = position_mb(PosQ);
          localparam bit CopyA1 = pass == 2 || (pass == 12 && a != 0);
          localparam int Reads = pass_loop(pass) ? line_mbs(pass, u, a, CopyA1 ? 2 : 0, 7) :
                                                   line_mbs(pass, u, a, 2, 5);
          logic [5:0] site_p;
          logic [5:0] site_q;
          logic       complete;
          logic       split;
          logic       rule;

          assign site_p = pixel_site(word[MbP], fieldtx[MbP], PosP);
          assign site_q = pixel_site(word[MbQ], fieldtx[MbQ], PosQ);
          assign complete = &(exists | ~4'(Reads));
          assign split = Vertical ? site_q[2] : site_q[1];

          if (!pass_loop(pass)) begin : g_overlap
            assign rule = overlap[MbP] & overlap[MbQ] & site_p[0] & site_q[0];
          end else if (Subblock && a == 0) begin : g_field_sub
            assign rule = ((ptype == PtypeP) | (ptype == PtypeB)) & ~site_q[0] & split & (site_p[3] | site_q[3]);
          end else if (Subblock) begin : g_frame_sub
            assign rule = ((ptype == PtypeP) | (ptype == PtypeB)) & ~site_q[0] & split;
          end else if (a == 0) begin : g_field_block
            assign rule = (ptype != PtypeP) | site_p[0] | site_q[0] | (Vertical ? site_q[4] : site_q[5]) |
                          site_p[3] | site_q[3];
          end else begin : g_frame_block
            assign rule = 1'b1;
          end

          // A frame picture's row-4 edge needs a frame MB above it. In chroma it starts at the third MB
          // row, because higher up its P1 and P2 would lie above the picture, where there is no edge.
          // Rows 12 and 16 of passes 4 and 5 are edges of a frame MB only.
          if (pass == 2 || (pass == 4 && a == 1) || pass == 5) begin : g_frame_mb
            assign layout_en[a] = complete & rule & ~fieldtx[MbQ];
          end else if (pass == 12 && a == 1) begin : g_chroma_top
            assign layout_en[a] = complete & rule & row_two;
          end else begin : g_any
            assign layout_en[a] = complete & rule;
          end
        end else begin : g_off
          assign layout_en[a] = 1'b0;
        end
      end

      if (pass == 4) begin : g_below
        assign en_next[en_base(pass) + u] = |(layout_en & {fieldtx_next[u%4] & frame_next,
                                                            ~fieldtx_next[u%4] & frame_next, ~frame_next});
      end else if (pass_layouts(pass) == 3) begin : g_structure
        assign en_next[en_base(pass) + u] = frame_next ? layout_en[1] : layout_en[0];
      end else begin : g_single
        assign en_next[en_base(pass) + u] = |layout_en;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == Run && run_count == 2'd2) begin
      en_table <= en_next;
    end
  end

  // The layout goes out two cycles before the first issue, so that the windows can take their own copies
  // of it. The previous step has written back by now.
  always_ff @(posedge clk) begin
    if (state == Run && run_count == 2'd0) begin
      fieldtx_below <= fieldtx_next;
      frame <= frame_next;
    end
  end

  // Issue. Each plane walks its passes; the first slot of a pass waits until the previous pass of the same
  // plane has written back, 3 cycles after an overlap slot and 4 after a loop-filter slot, less where only
  // aligned slots depend on each other. Luma goes first, chroma fills the gaps. The tables are indexed by
  // a pass counter, which holds 16 once a plane is done.
  logic [6:0]  pass_first [32];
  logic [6:0]  pass_end [32][2];
  logic [4:0]  pass_after [32][2];
  logic [2:0]  pass_pause [32][2];

  for (genvar p = 0; p < 32; p++) begin : g_pass_table
    if (p < PASSES) begin : g_pass
      assign pass_first[p] = 7'(pass_base(p));
      for (genvar m = 0; m < 2; m++) begin : g_mode
        assign pass_end[p][m] = 7'(pass_last(p, m != 0));
        assign pass_after[p][m] = 5'(next_pass(p, m != 0));
        assign pass_pause[p][m] = 3'(pass_wait(p, m != 0));
      end
    end else begin : g_done
      assign pass_first[p] = 7'd0;
      for (genvar m = 0; m < 2; m++) begin : g_mode
        assign pass_end[p][m] = 7'd0;
        assign pass_after[p][m] = 5'd16;
        assign pass_pause[p][m] = 3'd0;
      end
    end
  end

  logic [6:0]  luma_slot;
  logic [4:0]  luma_pass;
  logic [2:0]  luma_wait;
  logic [6:0]  chroma_slot;
  logic [4:0]  chroma_pass;
  logic [2:0]  chroma_wait;
  logic        luma_ready;
  logic        chroma_ready;
  logic        luma_end;
  logic        chroma_end;
  logic [4:0]  luma_after;
  logic [4:0]  chroma_after;
  logic        issue_luma;
  logic        issue_chroma;
  logic [6:0]  issue_slot;
  logic        filtered;
  logic [SLOTS-1:0] slot_now;

  assign luma_end = luma_slot == pass_end[luma_pass][frame];
  assign chroma_end = chroma_slot == pass_end[chroma_pass][frame];
  assign luma_after = pass_after[luma_pass][frame];
  assign chroma_after = pass_after[chroma_pass][frame];

  // In a field picture the overlap on vertical edges also smooths rows 6 and 7, so it waits for the row
  // buffers like every later pass.
  assign luma_ready = (state == Run) & decoded & (luma_pass != 5'd16) & (luma_wait == 3'd0) & luma_ok &
                      (((luma_pass == 5'd0) & frame) | above_ok);
  assign chroma_ready = (state == Run) & decoded & (chroma_pass != 5'd16) & (chroma_wait == 3'd0) & chroma_ok &
                        (((chroma_pass == 5'd10) & frame) | above_ok);
  assign issue_luma = luma_ready;
  assign issue_chroma = chroma_ready & ~luma_ready;
  assign issue_slot = issue_luma ? luma_slot : chroma_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      luma_slot <= 7'd0;
      luma_pass <= 5'd0;
      luma_wait <= 3'd0;
      chroma_slot <= 7'd0;
      chroma_pass <= 5'd0;
      chroma_wait <= 3'd0;
    end else if (go) begin
      luma_slot <= pass_first[0];
      luma_pass <= 5'd0;
      luma_wait <= 3'd0;
      chroma_slot <= pass_first[10];
      chroma_pass <= 5'd10;
      chroma_wait <= 3'd0;
    end else begin
      if (issue_luma) begin
        if (luma_end) begin
          luma_slot <= pass_first[luma_after];
          luma_pass <= luma_after;
          luma_wait <= pass_pause[luma_pass][frame];
        end else begin
          luma_slot <= luma_slot + 7'd1;
        end
      end else if (luma_wait != 3'd0) begin
        luma_wait <= luma_wait - 3'd1;
      end
      if (issue_chroma) begin
        if (chroma_end) begin
          chroma_slot <= pass_first[chroma_after];
          chroma_pass <= chroma_after;
          chroma_wait <= pass_pause[chroma_pass][frame];
        end else begin
          chroma_slot <= chroma_slot + 7'd1;
        end
      end else if (chroma_wait != 3'd0) begin
        chroma_wait <= chroma_wait - 3'd1;
      end
    end
  end

  // The one-hot slot leaves before its register, because the windows register it per lane. Luma and
  // chroma slots do not overlap, so each slot decodes only its own plane's counter.
  for (genvar s = 0; s < SLOTS; s++) begin : g_hot
    if (slot_pass(s) < 10) begin : g_luma
      assign slot_hot[s] = issue_luma & (luma_slot == 7'(s));
    end else begin : g_chroma
      assign slot_hot[s] = issue_chroma & (chroma_slot == 7'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 1'b0;
      slot_index <= 7'd0;
      slot_now <= '0;
    end else begin
      slot_valid <= issue_luma | issue_chroma;
      slot_index <= issue_slot;
      slot_now <= slot_hot;
    end
  end

  assign filtered = (luma_pass == 5'd16) & (chroma_pass == 5'd16) & (luma_wait == 3'd0) & (chroma_wait == 3'd0);

  // Lane controls, registered beside the window read register
  function automatic logic [SLOTS-1:0] pass_mask(input int pass);
    logic [SLOTS-1:0] mask;
    for (int s = 0; s < SLOTS; s++) begin
      mask[s] = slot_pass(s) == pass;
    end
    return mask;
  endfunction

  function automatic logic [SLOTS-1:0] loop_mask();
    logic [SLOTS-1:0] mask;
    for (int s = 0; s < SLOTS; s++) begin
      mask[s] = pass_loop(slot_pass(s));
    end
    return mask;
  endfunction

  // Overlap rounding: every overlap line's position k along its edge has the parity of its unit.
  function automatic logic [SLOTS-1:0] odd_mask(input int lane);
    logic [SLOTS-1:0] mask;
    int unit;
    for (int s = 0; s < SLOTS; s++) begin
      unit = slot_unit(s, lane);
      mask[s] = !pass_loop(slot_pass(s)) && unit >= 0 && unit % 2 != 0;
    end
    return mask;
  endfunction

  localparam logic [SLOTS-1:0] LoopMask = loop_mask();
  localparam logic [SLOTS-1:0] LumaRow4 = pass_mask(2);
  localparam logic [SLOTS-1:0] ChromaRow4 = pass_mask(12);

  always_ff @(posedge clk) begin
    if (rst) begin
      line_loop <= 1'b0;
      line_a1 <= 1'b0;
    end else begin
      line_loop <= |(slot_now & LoopMask);
      line_a1 <= (|(slot_now & LumaRow4)) | (frame & (|(slot_now & ChromaRow4)));
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    localparam logic [SLOTS-1:0] OddMask = odd_mask(k);
    logic [SLOTS-1:0] en_term;
    logic [3:0]       quant_hit [SLOTS][3];
    logic [3:0]       quant_sel;
    logic [4:0]       pq_next;

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      localparam int Pass = slot_pass(s);
      localparam int Unit = slot_unit(s, k);

      if (Unit < 0) begin : g_idle
        assign en_term[s] = 1'b0;
      end else begin : g_busy
        assign en_term[s] = slot_now[s] & en_table[en_base(Pass) + Unit];
      end

      // PQ is the quant of the MB holding P5, which can depend on the layout.
      for (genvar a = 0; a < 3; a++) begin : g_layout
        if (Unit >= 0 && pass_loop(Pass) && ((pass_layouts(Pass) >> a) & 1) != 0 &&
            line_pixel(Pass, Unit, k % 4, a, 4) >= 0) begin : g_quant
          localparam int Mb = position_mb(line_pixel(Pass, Unit, k % 4, a, 4));
          logic select;

          if (pass_layouts(Pass) == 1 || pass_layouts(Pass) == 2) begin : g_fixed
            assign select = slot_now[s];
          end else begin : g_choice
            assign select = slot_now[s] & layout_match[(Pass == 4) ? Unit % 4 : 4][a];
          end

          assign quant_hit[s][a] = select ? 4'(1 << Mb) : 4'd0;
        end else begin : g_none
          assign quant_hit[s][a] = 4'd0;
        end
      end
    end

    always_comb begin
      quant_sel = 4'd0;
      for (int s = 0; s < SLOTS; s++) begin
        quant_sel = quant_sel | quant_hit[s][0] | quant_hit[s][1] | quant_hit[s][2];
      end
    end

    assign pq_next = (quant_sel[0] ? word[0][4:0] : 5'd0) | (quant_sel[1] ? word[1][4:0] : 5'd0) |
                     (quant_sel[2] ? word[2][4:0] : 5'd0) | (quant_sel[3] ? word[3][4:0] : 5'd0);

    always_ff @(posedge clk) begin
      if (rst) begin
        line_en[k] <= 1'b0;
      end else begin
        line_en[k] <= |en_term;
      end
    end

    always_ff @(posedge clk) begin
      line_odd[k] <= |(slot_now & OddMask);
      line_pq[5*k +: 5] <= pq_next;
    end
  end

  // Tile description, fixed for the step
  logic [10:0] luma_line;
  logic [10:0] chroma_line;

  assign luma_line = y_first ? 11'd0 : 11'({y, 4'd0} - 12'd8);
  assign chroma_line = {y, 3'd0} - 11'd8;

  always_ff @(posedge clk) begin
    if (go) begin
      tile_row0 <= y_first ? 4'd8 : 4'd0;
      tile_rows <= (y_first || y_last) ? 5'd8 : 5'd16;
      tile_luma_x <= x_first ? 11'd0 : 11'({x, 4'd0} - 12'd8);
      tile_luma_y <= field_pic ? {luma_line[9:0], bottom} : luma_line;
      tile_ystep <= field_pic;
      tile_keep <= x_first ? 2'b10 : (x_last ? 2'b01 : 2'b11);
      tile_chroma_en <= ~x_first & ~y_first;
      tile_chroma_x <= {x, 3'd0} - 11'd8;
      tile_chroma_y <= field_pic ? {chroma_line[9:0], bottom} : chroma_line;
      tile_last <= last_step;
    end
  end

  // Step end. The write-back and the row buffers take tile_load and wr_start on thousands of data
  // registers, so both come from a register one cycle ahead and meet only tile_free on the way.
  logic        finish_next;
  logic        busy_next;
  logic        tile_open;
  logic        store_open;

  assign finish_next = ((state == Run) & decoded & filtered & ~loading & above_ok) |
                       ((state == Finish) & ~tile_load);
  assign busy_next = wr_start | (write_busy & ~wr_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_open <= 1'b0;
      store_open <= 1'b0;
    end else begin
      tile_open <= finish_next & ~busy_next;
      store_open <= finish_next & ~busy_next & exists[1];
    end
  end

  assign tile_load = tile_open & tile_free;
  assign wr_start = store_open & tile_free;

  // Picture and step sequencing
  logic        config_taken;
  logic        first_missing;
  logic        first_inside;

  assign config_taken = (state == Config) & cfg_req & cfg_ack;

  assign first_missing = config_taken & ~mb_side[7];
  assign first_inside = go & need_mb & mb_side[7] & ~(x_first & y_first);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= Idle;
      cfg_req <= 1'b0;
      x <= 8'd0;
      y <= 8'd0;
      x_first <= 1'b1;
      x_last <= 1'b0;
      y_first <= 1'b1;
      y_last <= 1'b0;
      row_two <= 1'b0;
      width_m1 <= 7'd0;
      height_m1 <= 7'd0;
      ptype <= 2'd0;
      field_pic <= 1'b0;
      bottom <= 1'b0;
    end else begin
      case (state)
        Idle: begin
          if (mb_avail) begin
            state <= Config;
          end
        end
        Config: begin
          if (!cfg_req && !cfg_ack) begin
            cfg_req <= 1'b1;
          end
          if (config_taken) begin
            cfg_req <= 1'b0;
            width_m1 <= cfg_word[6:0];
            height_m1 <= cfg_word[14:8];
            ptype <= cfg_word[17:16];
            field_pic <= cfg_word[20];
            bottom <= cfg_word[21];
            x <= 8'd0;
            y <= 8'd0;
            x_first <= 1'b1;
            x_last <= 1'b0;
            y_first <= 1'b1;
            y_last <= 1'b0;
            row_two <= 1'b0;
            state <= Start;
          end
        end
        Start: begin
          if (go) begin
            state <= Run;
          end
        end
        Run: begin
          if (decoded && filtered && !loading && above_ok) begin
            state <= Finish;
          end
        end
        default: begin
          if (tile_load) begin
            if (last_step) begin
              state <= Idle;
            end else begin
              state <= Start;
            end
            if (x_last) begin
              x <= 8'd0;
              x_first <= 1'b1;
              x_last <= 1'b0;
              y <= y + 8'd1;
              y_first <= 1'b0;
              y_last <= y == {1'b0, height_m1};
              row_two <= ~y_first;
            end else begin
              x <= x + 8'd1;
              x_first <= 1'b0;
              x_last <= x == {1'b0, width_m1};
            end
          end
        end
      endcase
    end
  end

  // Input position of the MB being received, for input errors: the MB that the core takes next, moved on
  // by the MBs that the input has started since. Before the picture's CONFIG copy has arrived the geometry
  // is unknown, so the moves are kept and made once it is there, one per cycle. A move past the last MB
  // of the picture waits in the same way for the next picture's geometry.
  logic [1:0]  started;
  logic [1:0]  taken;
  logic [6:0]  take_x;
  logic [6:0]  take_y;
  logic        beat0;
  logic [1:0]  ahead;
  logic [13:0] take_next;
  logic        geometry;

  assign beat0 = (cur_we != 2'b00) & (cur_waddr == 6'd0);
  assign ahead = started + {1'b0, beat0} - 2'd1 - taken;
  assign geometry = (state != Idle) & (state != Config);

  function automatic logic [13:0] advance(input logic [6:0] mb_x, input logic [6:0] mb_y,
                                          input logic [6:0] last_x, input logic [6:0] last_y);
    if (mb_x != last_x) begin
      return {mb_y, mb_x + 7'd1};
    end
    return {(mb_y == last_y) ? 7'd0 : mb_y + 7'd1, 7'd0};
  endfunction

  assign take_next = advance(take_x, take_y, width_m1, height_m1);

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 2'd0;
      taken <= 2'd0;
      take_x <= 7'd0;
      take_y <= 7'd0;
    end else begin
      if (beat0) begin
        started <= started + 2'd1;
      end
      if (mb_take) begin
        taken <= taken + 2'd1;
      end
      if (config_taken) begin
        take_x <= 7'd0;
        take_y <= 7'd0;
      end else if (mb_take) begin
        {take_y, take_x} <= take_next;
      end
    end
  end

  // Events: collected while a transfer is open, sent in the next one. The first error is kept.
  logic        pend_done;
  logic        pend_error;
  logic [1:0]  pend_code;
  logic [6:0]  pend_x;
  logic [6:0]  pend_y;
  logic [1:0]  pend_moves;
  logic        pend_hold;
  logic        moving;
  logic        error_now;
  logic [1:0]  error_code;
  logic [6:0]  error_x;
  logic [6:0]  error_y;
  logic [1:0]  error_moves;
  logic        send;

  always_comb begin
    error_now = 1'b1;
    error_code = 2'd1;
    error_x = take_x;
    error_y = take_y;
    error_moves = ahead;
    if (first_missing) begin
      error_code = 2'd2;
      error_x = 7'd0;
      error_y = 7'd0;
      error_moves = 2'd0;
    end else if (first_inside) begin
      error_code = 2'd3;
      error_x = x[6:0];
      error_y = y[6:0];
      error_moves = 2'd0;
    end else if (!err_first) begin
      error_now = 1'b0;
    end
  end

  assign moving = pend_error & (pend_moves != 2'd0);
  assign send = ~evt_req & ~evt_ack & (pend_done | pend_error) & ~moving;

  always_ff @(posedge clk) begin
    if (rst) begin
      evt_req <= 1'b0;
      evt_word <= 32'd0;
      pend_done <= 1'b0;
      pend_error <= 1'b0;
      pend_code <= 2'd0;
      pend_x <= 7'd0;
      pend_y <= 7'd0;
      pend_moves <= 2'd0;
      pend_hold <= 1'b0;
    end else begin
      if (send) begin
        evt_req <= 1'b1;
        evt_word <= {9'd0, pend_y, 1'b0, pend_x, 4'd0, pend_code, pend_error, pend_done};
      end else if (evt_req && evt_ack) begin
        evt_req <= 1'b0;
      end
      pend_done <= (pend_done & ~send) | pic_done;
      pend_error <= (pend_error & ~send) | error_now;
      if (error_now && (!pend_error || send)) begin
        pend_code <= error_code;
        pend_x <= error_x;
        pend_y <= error_y;
        pend_moves <= error_moves;
      end else if (moving && geometry && !pend_hold) begin
        {pend_y, pend_x} <= advance(pend_x, pend_y, width_m1, height_m1);
        pend_moves <= pend_moves - 2'd1;
        pend_hold <= (pend_x == width_m1) & (pend_y == height_m1);
      end
      if (config_taken) begin
        pend_hold <= 1'b0;
      end
    end
  end

endmodule

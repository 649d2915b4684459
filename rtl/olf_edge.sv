// Edge-pattern decoder and step sequencer. A picture starts when the input holds its first MB: we fetch a
// copy of CONFIG and then run steps (x, y) for y = 0..H and x = 0..W, the last column and row being the
// flushes. Each step decodes the side-band words of the current, left, above and above-left MBs into
// registered enable tables and then drives the two bands: it puts rows together in the entry registers,
// issues their vertical overlap, shifts them in while the previous rows leave for the stores, the row
// buffers and the left bank, and issues the filter phases of the picture structure between the shifts.
module olf_edge #(
  parameter int  LANES = 8,
  localparam int GROUPS = LANES / 4,
  localparam int J4 = (4 + GROUPS - 1) / GROUPS,
  localparam int J2 = (2 + GROUPS - 1) / GROUPS,
  localparam int SLOTS = 2 * (3 * J4 + 4 * J2) + 2 * (4 * J4 + 4 * J2) + 5 * J4 + 6 * J4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // Input unit
  input  logic [1:0]           mb_avail,
  input  logic [63:0]          side0,
  input  logic [63:0]          side1,
  output logic                 mb_take,
  output logic                 mb_take_store,
  output logic                 mb_start,
  input  logic [1:0]           framing_error,

  // Current stores: entry reads and exit writes
  output logic                 ent_re,
  output logic                 ent_store,
  output logic [5:0]           ent_raddr,
  output logic                 ex_we,
  output logic                 ex_store,
  output logic [5:0]           ex_waddr,
  output logic                 ex_chroma,
  input  logic [1:0]           pending0,
  input  logic [1:0]           pending1,
  input  logic [4:0]           drained0,
  input  logic [4:0]           drained1,

  // Flag store
  output logic                 flag_ce,
  output logic                 flag_we,
  output logic [6:0]           flag_addr,
  output logic [63:0]          flag_wdata,
  input  logic [63:0]          flag_rdata,

  // Row buffers
  output logic [3:0]           rb_rd_en,
  output logic [6:0]           rb_rd_mbx,
  output logic [3:0]           rb_rd_pair,
  input  logic [3:0]           rb_rd_grant,
  output logic                 rb_wr_luma,
  output logic [2:0]           rb_wr_luma_line,
  output logic                 rb_wr_chroma,
  output logic [2:0]           rb_wr_chroma_line,
  output logic                 rb_wr_field,
  output logic                 rb_wr_keep,
  output logic [6:0]           rb_wr_mbx,

  // Configuration and events
  output logic                 cfg_req,
  input  logic                 cfg_ack,
  input  logic [31:0]          cfg_word,
  output logic                 evt_req,
  output logic [31:0]          evt_word,
  input  logic                 evt_ack,

  // Write-back
  output logic                 tile_push,
  input  logic                 tile_room,
  output logic                 tile_store,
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
  output logic                 luma_row_done,
  output logic                 chroma_row_done,
  input  logic                 pic_done,

  // Transpose arrays
  output logic                 cur_store,
  output logic [1:0]           luma_e,
  output logic [4:0]           luma_row,
  output logic                 luma_left,
  output logic                 luma_half0,
  output logic                 luma_half1,
  output logic                 luma_rb,
  output logic [1:0]           luma_rb_line,
  output logic                 luma_shift,
  output logic [1:0]           luma_shift_e,
  output logic                 luma_exit_bank,
  output logic [4:0]           luma_exit_row,
  output logic                 luma_carry,
  output logic                 luma_hold,
  output logic                 luma_out_half,
  output logic                 chroma_e,
  output logic [3:0]           chroma_row,
  output logic                 chroma_left,
  output logic                 chroma_cb,
  output logic                 chroma_cr,
  output logic                 chroma_rb,
  output logic [1:0]           chroma_rb_line,
  output logic                 chroma_shift,
  output logic                 chroma_shift_e,
  output logic                 chroma_out_plane,

  // Issue
  output logic [SLOTS-1:0]     slot_hot,
  output logic                 slot_valid,
  output logic [6:0]           slot_index,
  output logic                 entry_luma,
  output logic [1:0]           entry_luma_e,
  output logic                 entry_chroma,
  output logic                 entry_chroma_e,
  output logic                 frame,
  output logic [3:0]           fieldtx_below,
  output logic [LANES-1:0]     line_en,
  output logic [LANES-1:0]     line_loop,
  output logic [LANES-1:0]     line_a1,
  output logic [LANES-1:0]     line_odd,
  output logic [5*LANES-1:0]   line_pq
);

  localparam logic [1:0] PtypeP = 2'd1;
  localparam logic [1:0] PtypeB = 2'd2;
  localparam int PASSES = 16;
  localparam int LumaLaneA = LANES - 2;
  localparam int LumaLaneB = LANES - 1;
  localparam int CbLane = LANES - 4;
  localparam int CrLane = LANES - 3;

  function automatic int pass_units(input int pass);
    case (pass)
      0, 1:                return 32;
      10, 11:              return 16;
      2, 3, 4, 5, 12, 13:  return 8;
      default:             return 4;
    endcase
  endfunction

  // Passes, numbered as in the plan's window: 0 luma overlap on vertical edges, 1 luma overlap on horizontal
  // edges, 2..5 luma horizontal edges (rows 4, 8, 12, 16 in a frame picture), 6..9 luma vertical edges
  // (columns 4, 8, 12, 16), 10 and 11 chroma overlap, 12 and 13 chroma horizontal edges (rows 4, 8), 14 and
  // 15 chroma vertical edges (columns 4, 8). Layout 0 is a field picture, 1 a frame picture, 2 the subblock
  // edge of a field-transformed MB in pass 4 of a frame picture.

  function automatic int pass_layouts(input int pass);
    case (pass)
      0, 3, 6, 7, 8, 9, 10, 12, 13, 14, 15: return 3;
      2, 5:                          return 2;
      4:                             return 7;
      default:                       return 1;
    endcase
  endfunction

  function automatic bit pass_loop(input int pass);
    return !(pass == 0 || pass == 1 || pass == 10 || pass == 11);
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
      0: begin
        row = (layout == 0 && unit % 16 >= 14) ? unit % 16 - 8 : 8 + unit % 16;
        column = 4 + 8 * (unit / 16) + q;
      end
      1: begin
        column = 4 + unit % 16;
        row = 4 + 8 * (unit / 16) + q;
      end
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
      6, 7, 8, 9: begin
        column = 4 * (pass - 6) + q;
        if (layout == 0) begin
          row = 8 * (unit / 2) + 4 * (unit % 2) + sub;
        end else begin
          row = 8 * (unit / 2) + unit % 2 + 2 * sub;
        end
      end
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

  // Issue slots. Each phase walks its passes in the order of the picture structure, and a pass takes one
  // slot per GROUPS segments. Segment n of a pass always goes to lane group n mod GROUPS, so a column (or
  // a P-array row) is always served by the same lane. A horizontal pass of a frame picture runs once per
  // parity. Slot entry: {pass[3:0], phase, frame, parity, index[1:0]}.

  function automatic int pass_count(input int pass, input bit frame_mode);
    if (pass >= 6 && pass <= 9) begin
      return J2;
    end
    if (frame_mode && (pass >= 2 && pass <= 5 || pass == 12 || pass == 13)) begin
      return 2 * J4;
    end
    return J4;
  endfunction

  // Pass order of a phase: 0 luma F1, 1 luma F2, 2 chroma F1
  function automatic int phase_pass(input int phase, input bit frame_mode, input int index);
    if (phase == 2) begin
      if (frame_mode) begin
        case (index)
          0: return 12;
          1: return 13;
          2: return 14;
          3: return 15;
          default: return -1;
        endcase
      end
      case (index)
        0: return 11;
        1: return 13;
        2: return 12;
        3: return 15;
        4: return 14;
        default: return -1;
      endcase
    end
    if (frame_mode) begin
      case (index)
        0: return (phase == 0) ? 2 : 4;
        1: return (phase == 0) ? 3 : 5;
        2: return 6;
        3: return 7;
        4: return 8;
        5: return 9;
        default: return -1;
      endcase
    end
    case (index)
      0: return 1;
      1: return 3;
      2: return 4;
      3: return 7;
      4: return 9;
      5: return 6;
      6: return 8;
      default: return -1;
    endcase
  endfunction

  // Slot table, built once: each entry is {valid, pass[3:0], phase[1:0], frame, offset[2:0]}
  function automatic logic [11*SLOTS-1:0] slot_table();
    logic [11*SLOTS-1:0] table_bits;
    int slot;
    int pass;
    slot = 0;
    table_bits = '0;
    for (int f = 0; f < 2; f++) begin
      for (int phase = 0; phase < 3; phase++) begin
        for (int index = 0; index < 7; index++) begin
          pass = phase_pass(phase, f != 0, index);
          if (pass >= 0) begin
            for (int offset = 0; offset < pass_count(pass, f != 0); offset++) begin
              table_bits[11*slot +: 11] = {1'b1, 4'(pass), 2'(phase), 1'(f), 3'(offset)};
              slot++;
            end
          end
        end
      end
    end
    return table_bits;
  endfunction

  localparam logic [11*SLOTS-1:0] SlotTable = slot_table();

  function automatic int slot_pass(input int slot);
    return int'(SlotTable[11*slot+6 +: 4]);
  endfunction

  function automatic int slot_phase(input int slot);
    return int'(SlotTable[11*slot+4 +: 2]);
  endfunction

  function automatic bit slot_frame(input int slot);
    return SlotTable[11*slot+3];
  endfunction

  function automatic int slot_offset(input int slot);
    return int'(SlotTable[11*slot +: 3]);
  endfunction

  // Unit (line or segment) of a lane in a slot, -1 where the lane is idle
  function automatic int slot_unit(input int slot, input int lane);
    int pass;
    int phase;
    int offset;
    int parity;
    int segment;
    int group;
    int sub;
    pass = slot_pass(slot);
    phase = slot_phase(slot) % 2;
    offset = slot_offset(slot);
    group = lane / 4;
    sub = lane % 4;
    if (group >= GROUPS) begin
      return -1;
    end
    if (pass >= 6 && pass <= 9) begin
      segment = offset * GROUPS + group;
      return (segment < 2) ? 2 * phase + segment : -1;
    end
    parity = offset / J4;
    segment = (offset % J4) * GROUPS + group;
    if (segment >= 4) begin
      return -1;
    end
    case (pass)
      1: return 16 * phase + 4 * segment + sub;
      2, 3, 4, 5: return slot_frame(slot) ? 4 * parity + segment : 4 * phase + segment;
      11: return 8 * (segment / 2) + 4 * (segment % 2) + sub;
      12, 13: return slot_frame(slot) ? 4 * (segment / 2) + 2 * parity + segment % 2 : segment;
      default: return segment;
    endcase
  endfunction

  // MB of a window position: 0 current, 1 left, 2 above, 3 above-left
  function automatic int position_mb(input int position);
    return 2 * (((position / 32) % 32 < 8) ? 1 : 0) + ((position % 32 < 8) ? 1 : 0);
  endfunction

  // Row and column of a window position in_range its MB (luma 0..15, chroma 0..7)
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

  // First slot of each pass of a phase, the count and the wait after it. Entry index: (frame * 3 + phase)
  // * 7 + index.
  function automatic int phase_first(input bit frame_mode, input int phase, input int index);
    int slot;
    int pass;
    slot = 0;
    for (int f = 0; f < 2; f++) begin
      for (int p = 0; p < 3; p++) begin
        for (int n = 0; n < 7; n++) begin
          pass = phase_pass(p, f != 0, n);
          if (f == int'(frame_mode) && p == phase && n == index) begin
            return slot;
          end
          if (pass >= 0) begin
            slot += pass_count(pass, f != 0);
          end
        end
      end
    end
    return slot;
  endfunction

  // A pass that reads only what the same segment of the pass before wrote waits only for that segment's
  // result; passes on other columns do not wait at all.
  function automatic int pass_pause(input bit frame_mode, input int phase, input int index);
    int pass;
    int next;
    int count;
    int reduced;
    pass = phase_pass(phase, frame_mode, index);
    next = phase_pass(phase, frame_mode, index + 1);
    count = pass_count(pass, frame_mode);
    if (!pass_loop(pass)) begin
      reduced = 3 - count + 1;
      return (next >= 0 && reduced > 0) ? reduced : (next >= 0) ? 0 : 3;
    end
    if (next < 0) begin
      return 4;
    end
    if ((pass == 7 && next == 9) || (pass == 6 && next == 8)) begin
      return 0;
    end
    if ((pass == 3 && next == 4 && !frame_mode) || (pass == 2 && next == 3) || (pass == 4 && next == 5) ||
        (pass == 6 && next == 7 && frame_mode) || (pass == 7 && next == 8) || (pass == 8 && next == 9) ||
        (pass == 13 && next == 12) || (pass == 12 && next == 13) || (pass == 15 && next == 14) ||
        (pass == 14 && next == 15)) begin
      reduced = 5 - count;
      return (reduced > 0) ? reduced : 0;
    end
    return 4;
  endfunction

  // Phase table: {valid, first[6:0], count[3:0], pause[2:0]} per (frame, phase, index), eight entries a
  // phase so that the entry past the last pass is empty
  function automatic logic [15*48-1:0] phase_table();
    logic [15*48-1:0] table_bits;
    int pass;
    table_bits = '0;
    for (int f = 0; f < 2; f++) begin
      for (int p = 0; p < 3; p++) begin
        for (int n = 0; n < 7; n++) begin
          pass = phase_pass(p, f != 0, n);
          if (pass >= 0) begin
            table_bits[15*((f*3+p)*8+n) +: 15] = {1'b1, 7'(phase_first(f != 0, p, n)),
                                                  4'(pass_count(pass, f != 0)),
                                                  3'(pass_pause(f != 0, p, n))};
          end
        end
      end
    end
    return table_bits;
  endfunction

  localparam logic [15*48-1:0] PhaseTable = phase_table();

  // Lanes a slot uses
  function automatic logic [LANES-1:0] slot_lanes(input int slot);
    logic [LANES-1:0] lanes;
    for (int k = 0; k < LANES; k++) begin
      lanes[k] = slot_unit(slot, k) >= 0;
    end
    return lanes;
  endfunction

  typedef enum logic [2:0] {
    Idle,
    Config,
    Start,
    Run,
    Drain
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
  logic        step_done;
  logic        drain_done;
  logic        mb_parity;

  logic        drain_start;
  logic        decoded_or_drain;
  logic        step_store;
  logic        step_above;
  logic        step_mb;

  assign in_width = ~x_last;
  assign in_height = ~y_last;
  assign need_mb = in_width & in_height;
  assign go = (state == Start) & (~need_mb | mb_avail[mb_parity]) & tile_room;
  assign last_step = x_last & y_last;
  assign mb_start = go & need_mb;

  // Rows of the band from the step before, for the exits
  logic        prev_valid;
  logic        prev_store;
  logic        prev_keep;
  logic [6:0]  prev_mbx;
  logic        prev_field;
  logic        prev_shared;
  logic        prev_low;
  logic        prev_high;
  logic        prev_chroma;
  logic        step_low;
  logic        step_high;
  logic        step_chroma;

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
        cur_word <= mb_parity ? side1 : side0;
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
  logic [3:0]        fieldtx_next;
  logic              frame_next;

  assign frame_next = ~field_pic;

  assign fieldtx_next = {fieldtx[0], fieldtx[0], fieldtx[0], fieldtx[1]};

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

  // The layout goes out before the first issue, so that the arrays can take their own copies of it.
  always_ff @(posedge clk) begin
    if (state == Run && run_count == 2'd0) begin
      fieldtx_below <= fieldtx_next;
      frame <= frame_next;
    end
  end

  // Row-buffer reads. At the start of a step with a row above, each macro reads pair 0 of the column; a
  // macro reads pair 1 once both lines of pair 0 have entered. A line's macro, pair and half follow the
  // picture structure as in the row buffers.
  function automatic logic [2:0] line_place(input logic [2:0] line, input logic field);
    if (field) begin
      return {line[2], line[1], line[0]};
    end
    return {line[0], line[2], line[1]};
  endfunction

  logic [3:0]  rb_valid;
  logic [3:0]  rb_pair;
  logic [3:0]  rb_want;
  logic [3:0]  rb_late1;
  logic [3:0]  rb_late2;
  logic [1:0]  rb_used [4];
  logic [3:0]  rb_take;
  logic [3:0]  rb_half;

  assign rb_rd_en = rb_want;
  assign rb_rd_pair = rb_pair;

  always_ff @(posedge clk) begin
    if (go) begin
      rb_rd_mbx <= x[6:0];
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_rb_read
    logic [1:0] used_next;

    assign used_next = rb_used[m] | (2'b01 << rb_half[m]);

    always_ff @(posedge clk) begin
      if (rst) begin
        rb_valid[m] <= 1'b0;
        rb_want[m] <= 1'b0;
        rb_late1[m] <= 1'b0;
        rb_late2[m] <= 1'b0;
        rb_pair[m] <= 1'b0;
        rb_used[m] <= 2'b00;
      end else begin
        rb_late1[m] <= rb_want[m] & rb_rd_grant[m];
        rb_late2[m] <= rb_late1[m];
        if (go) begin
          rb_want[m] <= in_width & ~y_first;
          rb_valid[m] <= 1'b0;
          rb_pair[m] <= 1'b0;
          rb_used[m] <= 2'b00;
        end else begin
          if (rb_want[m] && rb_rd_grant[m]) begin
            rb_want[m] <= 1'b0;
          end
          if (rb_late2[m]) begin
            rb_valid[m] <= 1'b1;
          end
          if (rb_take[m] && used_next == 2'b11 && !rb_pair[m]) begin
            rb_pair[m] <= 1'b1;
            rb_want[m] <= 1'b1;
            rb_valid[m] <= 1'b0;
            rb_used[m] <= 2'b00;
          end else if (rb_take[m]) begin
            rb_used[m] <= used_next;
          end
        end
      end
    end
  end

  // Phases. Luma: 0 shift by 16, 1 F1, 2 shift by 8, 3 F2, 4 done. Chroma: 0 shift by 16, 1 F1, 2 done.
  // A drain is a shift by 16 of empty rows in both bands and nothing else.
  logic [2:0]  luma_phase;
  logic [1:0]  chroma_phase;
  logic        draining;
  logic        active;

  assign draining = state == Drain;
  assign active = (state == Run) | draining;

  function automatic logic [4:0] luma_overlap_code(input logic [4:0] row, input logic field);
    if (field) begin
      return (row >= 5'd8) ? row - 5'd8 : row + 5'd8;
    end
    return row - 5'd8;
  endfunction

  function automatic logic [3:0] chroma_overlap_code(input logic [3:0] row, input logic field);
    if (field) begin
      return (row >= 4'd8) ? row - 4'd8 : row;
    end
    return row - 4'd8;
  endfunction

  // Builders. A row starts when the entry register of its parity is free: a row-buffer row or an empty
  // row is loaded in that cycle, a store row issues its first read and its second in the next cycle, and
  // the two words are loaded as they arrive. Reads go one per cycle, a second read first, then luma.

  // Luma
  logic [4:0]  luma_next;
  logic [4:0]  luma_limit;
  logic [2:0]  luma_state [4];
  logic [1:0]  luma_wait [4];
  logic [4:0]  luma_erow [4];
  logic        luma_start;
  logic        luma_from_store;
  logic        luma_from_rb;
  logic [2:0]  luma_place;
  logic        luma_line_ok;
  logic        luma_second;
  logic [4:0]  luma_second_row;
  logic        luma_data0;
  logic        luma_data1;
  logic [4:0]  luma_data_row;
  logic        luma_read0;
  logic        luma_read1;
  logic        luma_built;
  logic [4:0]  luma_built_row;

  assign luma_limit = (draining || luma_phase == 3'd0) ? 5'd16 : 5'd24;
  assign luma_from_store = ~draining & step_mb & (luma_next >= 5'd8);
  assign luma_from_rb = ~draining & step_above & (luma_next < 5'd8);
  assign luma_place = line_place(luma_next[2:0], field_pic);
  assign luma_line_ok = rb_valid[{1'b0, luma_place[2]}] & (rb_pair[{1'b0, luma_place[2]}] == luma_place[1]);
  assign luma_read1 = luma_second;
  assign luma_start = active & decoded_or_drain & (luma_next < luma_limit) & (luma_state[luma_next[1:0]] == Free) &
                      (luma_from_store ? ~luma_second : (~luma_from_rb | luma_line_ok));
  assign luma_read0 = luma_start & luma_from_store;

  always_ff @(posedge clk) begin
    if (rst) begin
      luma_second <= 1'b0;
      luma_data0 <= 1'b0;
      luma_data1 <= 1'b0;
    end else begin
      luma_second <= luma_read0;
      luma_data0 <= luma_read0;
      luma_data1 <= luma_read1;
    end
  end

  always_ff @(posedge clk) begin
    if (luma_read0) begin
      luma_second_row <= luma_next;
    end
    if (luma_read0 || luma_read1) begin
      luma_data_row <= luma_read0 ? luma_next : luma_second_row;
    end
  end

  assign luma_built = (luma_start & ~luma_from_store) | luma_data1;
  assign luma_built_row = luma_data1 ? luma_data_row : luma_next;

  // Chroma
  logic [4:0]  chroma_next;
  logic [2:0]  chroma_state [2];
  logic [1:0]  chroma_wait [2];
  logic [3:0]  chroma_erow [2];
  logic        chroma_start;
  logic        chroma_from_store;
  logic        chroma_from_rb;
  logic [2:0]  chroma_place;
  logic        chroma_line_ok;
  logic        chroma_second;
  logic [3:0]  chroma_second_row;
  logic        chroma_data0;
  logic        chroma_data1;
  logic [3:0]  chroma_data_row;
  logic        chroma_read0;
  logic        chroma_read1;
  logic        chroma_built;
  logic [3:0]  chroma_built_row;
  logic        luma_port;

  assign luma_port = luma_read0 | luma_read1;
  assign chroma_from_store = ~draining & step_mb & (chroma_next >= 5'd8);
  assign chroma_from_rb = ~draining & step_above & (chroma_next < 5'd8);
  assign chroma_place = line_place(chroma_next[2:0], field_pic);
  assign chroma_line_ok = rb_valid[{1'b1, chroma_place[2]}] & (rb_pair[{1'b1, chroma_place[2]}] == chroma_place[1]);
  assign chroma_read1 = chroma_second & ~luma_port;
  assign chroma_start = active & decoded_or_drain & (chroma_next < 5'd16) &
                        (chroma_state[chroma_next[0]] == Free) &
                        (chroma_from_store ? ~chroma_second & ~luma_port : (~chroma_from_rb | chroma_line_ok));
  assign chroma_read0 = chroma_start & chroma_from_store;

  always_ff @(posedge clk) begin
    if (rst) begin
      chroma_second <= 1'b0;
      chroma_data0 <= 1'b0;
      chroma_data1 <= 1'b0;
    end else begin
      chroma_second <= chroma_read0 | (chroma_second & ~chroma_read1);
      chroma_data0 <= chroma_read0;
      chroma_data1 <= chroma_read1;
    end
  end

  always_ff @(posedge clk) begin
    if (chroma_read0) begin
      chroma_second_row <= chroma_next[3:0];
    end
    if (chroma_read0 || chroma_read1) begin
      chroma_data_row <= chroma_read0 ? chroma_next[3:0] : chroma_second_row;
    end
  end

  assign chroma_built = (chroma_start & ~chroma_from_store) | chroma_data1;
  assign chroma_built_row = chroma_data1 ? chroma_data_row : chroma_next[3:0];

  // Store reads and the entry loads
  assign ent_re = luma_port | chroma_read0 | chroma_read1;
  assign ent_store = step_store;
  assign ent_raddr = luma_read0 ? {luma_next - 5'd8, 1'b0} :
                     luma_read1 ? {luma_second_row - 5'd8, 1'b1} :
                     chroma_read0 ? 6'd32 + {1'b0, chroma_next[3:0] - 4'd8, 1'b0} :
                                    6'd32 + {1'b0, chroma_second_row - 4'd8, 1'b1};

  always_ff @(posedge clk) begin
    cur_store <= step_store;
  end

  assign luma_e = (luma_data0 | luma_data1) ? luma_data_row[1:0] : luma_next[1:0];
  assign luma_row = (luma_data0 | luma_data1) ? luma_data_row : luma_next;
  assign luma_left = (luma_start & ~luma_from_store) | luma_data0;
  assign luma_half0 = luma_data0;
  assign luma_half1 = luma_data1;
  assign luma_rb = luma_start & luma_from_rb;
  assign luma_rb_line = {luma_place[2], luma_place[0]};

  assign chroma_e = (chroma_data0 | chroma_data1) ? chroma_data_row[0] : chroma_next[0];
  assign chroma_row = (chroma_data0 | chroma_data1) ? chroma_data_row : chroma_next[3:0];
  assign chroma_left = (chroma_start & ~chroma_from_store) | chroma_data0;
  assign chroma_cb = chroma_data0;
  assign chroma_cr = chroma_data1;
  assign chroma_rb = chroma_start & chroma_from_rb;
  assign chroma_rb_line = {chroma_place[2], chroma_place[0]};

  always_comb begin
    rb_take = 4'd0;
    rb_half = 4'd0;
    if (luma_rb) begin
      rb_take[{1'b0, luma_place[2]}] = 1'b1;
      rb_half[{1'b0, luma_place[2]}] = luma_place[0];
    end
    if (chroma_rb) begin
      rb_take[{1'b1, chroma_place[2]}] = 1'b1;
      rb_half[{1'b1, chroma_place[2]}] = chroma_place[0];
    end
  end

  // The MB is taken once every word of it has been read.
  logic luma_read_all;
  logic chroma_read_all;
  logic mb_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      luma_read_all <= 1'b0;
      chroma_read_all <= 1'b0;
      mb_take <= 1'b0;
    end else begin
      mb_take <= 1'b0;
      if (go) begin
        luma_read_all <= ~need_mb;
        chroma_read_all <= ~need_mb;
      end else begin
        if (luma_read1 && luma_second_row == 5'd23) begin
          luma_read_all <= 1'b1;
        end
        if (chroma_read1 && chroma_second_row == 4'd15) begin
          chroma_read_all <= 1'b1;
        end
        if (luma_read_all && chroma_read_all && step_mb && !mb_taken && !mb_take) begin
          mb_take <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mb_taken <= 1'b0;
    end else if (go) begin
      mb_taken <= 1'b0;
    end else if (mb_take) begin
      mb_taken <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    mb_take_store <= step_store;
  end

  // Entry register states: 0 free, 1 reading the store, 2 overlap to issue, 3 overlap in flight, 4 ready.
  // Overlap results are written in the fourth cycle after the issue, and the row is ready after that.
  localparam logic [2:0] Free = 3'd0;
  localparam logic [2:0] Reading = 3'd1;
  localparam logic [2:0] Pending = 3'd2;
  localparam logic [2:0] Flight = 3'd3;
  localparam logic [2:0] Ready = 3'd4;

  function automatic logic luma_row_overlap(input logic [4:0] row, input logic field,
                                            input logic [EnBits-1:0] table_bits);
    logic [4:0] code;
    logic       in_range;
    if (field) begin
      code = (row >= 5'd8) ? row - 5'd8 : row + 5'd8;
      in_range = row >= 5'd6 && row <= 5'd21;
    end else begin
      code = row - 5'd8;
      in_range = row >= 5'd8;
    end
    return in_range & (table_bits[{3'd0, code}] | table_bits[8'd16 + {3'd0, code}]);
  endfunction

  function automatic logic chroma_row_overlap(input logic [3:0] row, input logic field,
                                              input logic [EnBits-1:0] table_bits);
    logic [3:0] code;
    logic       in_range;
    if (field) begin
      code = (row >= 4'd8) ? row - 4'd8 : row;
      in_range = row >= 4'd6 && row <= 4'd13;
    end else begin
      code = row - 4'd8;
      in_range = row >= 4'd8;
    end
    return in_range & (table_bits[8'(en_base(10)) + {4'd0, code}] | table_bits[8'(en_base(10) + 8) + {4'd0, code}]);
  endfunction

  logic       luma_issue;
  logic       chroma_issue;
  logic       luma_built_overlap;
  logic       chroma_built_overlap;
  logic       luma_shift_go;
  logic       chroma_shift_go;
  logic [4:0] luma_count;
  logic [4:0] chroma_count;
  logic [4:0] luma_in_row;
  logic       luma_pending;
  logic       chroma_pending;

  assign luma_built_overlap = ~draining & luma_row_overlap(luma_built_row, field_pic, en_table);
  assign chroma_built_overlap = ~draining & chroma_row_overlap(chroma_built_row, field_pic, en_table);

  // The older pending row goes first: the one of the next row to shift in.
  assign luma_pending = (luma_state[0] == Pending) | (luma_state[1] == Pending) | (luma_state[2] == Pending) |
                        (luma_state[3] == Pending);

  always_comb begin
    entry_luma_e = luma_in_row[1:0] + 2'd3;
    for (int n = 2; n >= 0; n--) begin
      if (luma_state[luma_in_row[1:0] + 2'(n)] == Pending) begin
        entry_luma_e = luma_in_row[1:0] + 2'(n);
      end
    end
  end
  assign chroma_pending = (chroma_state[0] == Pending) | (chroma_state[1] == Pending);
  assign entry_chroma_e = (chroma_state[chroma_count[0]] == Pending) ? chroma_count[0] : ~chroma_count[0];

  for (genvar e = 0; e < 4; e++) begin : g_luma_state
    always_ff @(posedge clk) begin
      if (rst || go || drain_start) begin
        luma_state[e] <= Free;
        luma_wait[e] <= 2'd0;
      end else if (luma_built && luma_built_row[1:0] == 2'(e)) begin
        luma_state[e] <= luma_built_overlap ? Pending : Ready;
        luma_erow[e] <= luma_built_row;
      end else if (luma_read0 && luma_next[1:0] == 2'(e)) begin
        luma_state[e] <= Reading;
      end else if (luma_issue && entry_luma_e == 2'(e)) begin
        luma_state[e] <= Flight;
        luma_wait[e] <= 2'd3;
      end else if (luma_state[e] == Flight) begin
        if (luma_wait[e] == 2'd0) begin
          luma_state[e] <= Ready;
        end else begin
          luma_wait[e] <= luma_wait[e] - 2'd1;
        end
      end else if (luma_shift_go && luma_shift_e == 2'(e)) begin
        luma_state[e] <= Free;
      end
    end

  end

  for (genvar e = 0; e < 2; e++) begin : g_chroma_state
    always_ff @(posedge clk) begin
      if (rst || go || drain_start) begin
        chroma_state[e] <= Free;
        chroma_wait[e] <= 2'd0;
      end else if (chroma_built && chroma_built_row[0] == 1'(e)) begin
        chroma_state[e] <= chroma_built_overlap ? Pending : Ready;
        chroma_erow[e] <= chroma_built_row;
      end else if (chroma_read0 && chroma_next[0] == 1'(e)) begin
        chroma_state[e] <= Reading;
      end else if (chroma_issue && entry_chroma_e == 1'(e)) begin
        chroma_state[e] <= Flight;
        chroma_wait[e] <= 2'd3;
      end else if (chroma_state[e] == Flight) begin
        if (chroma_wait[e] == 2'd0) begin
          chroma_state[e] <= Ready;
        end else begin
          chroma_wait[e] <= chroma_wait[e] - 2'd1;
        end
      end else if (chroma_shift_go && chroma_shift_e == 1'(e)) begin
        chroma_state[e] <= Free;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || go || drain_start) begin
      luma_next <= 5'd0;
      chroma_next <= 5'd0;
    end else begin
      if (luma_start) begin
        luma_next <= luma_next + 5'd1;
      end
      if (chroma_start) begin
        chroma_next <= chroma_next + 5'd1;
      end
    end
  end

  // Shifts and exits. In the shift by 16 (and in a drain) the leaving rows are rows 8 to 23 of the step
  // before (chroma rows 0 to 15), in the shift by 8 rows 0 to 7 of this step. A tile row leaves with two
  // store writes, the second in the cycle of the shift. A store word is written only once every older tile
  // in that store has been read past it.
  logic       luma_shifting;
  logic       chroma_shifting;
  logic [4:0] luma_out_row;
  logic       luma_out_valid;
  logic       luma_out_tile;
  logic       luma_out_store;
  logic       out_newer;
  logic       luma_out_newer;
  logic       tile_counted;
  logic [1:0] luma_half;
  logic       luma_write;
  logic       luma_exit_ok;
  logic [3:0] chroma_out_row;
  logic       chroma_out_valid;
  logic       chroma_out_tile;
  logic [1:0] chroma_half;
  logic       chroma_write;
  logic       chroma_exit_ok;

  function automatic logic store_free(input logic [1:0] pending, input logic [4:0] drained, input logic newer,
                                      input logic [4:0] beat);
    logic [1:0] older;
    // A tile that sends none of its later rows has left the queue before they are written; then only
    // newer tiles can be pending.
    older = (pending > {1'b0, newer}) ? pending - 2'd1 - {1'b0, newer} : 2'd0;
    return (older == 2'd0) | ((older == 2'd1) & (drained > beat));
  endfunction

  // A step's tile is pushed in the cycle after go and shows in pending0/1 one cycle later. It is taken off
  // the count only from then on, or an older unsent tile in the same store would look sent for a cycle.
  always_ff @(posedge clk) begin
    if (rst || go) begin
      tile_counted <= 1'b0;
    end else if (tile_push) begin
      tile_counted <= 1'b1;
    end
  end

  assign out_newer = ~draining & prev_shared & tile_counted;

  assign luma_shifting = active & ((luma_phase == 3'd0) | (luma_phase == 3'd2));
  assign chroma_shifting = active & (chroma_phase == 2'd0);
  assign luma_in_row = (luma_phase == 3'd2) ? 5'd16 + luma_count : luma_count;
  assign luma_out_row = (luma_phase == 3'd2) ? luma_count : 5'd8 + luma_count;
  assign luma_out_valid = (luma_phase == 3'd2) | prev_valid;
  assign luma_out_tile = luma_out_row < 5'd16;
  assign luma_out_store = (luma_phase == 3'd2) ? step_store : prev_store;
  assign luma_out_newer = (luma_phase == 3'd0) & out_newer;
  assign chroma_out_row = chroma_count[3:0];
  assign chroma_out_valid = prev_valid;
  assign chroma_out_tile = chroma_out_row < 4'd8;

  // Tile rows that the write-back does not send (the first and last picture rows, chroma of the first
  // column and row) are not written, because their tile may leave the queue before they leave the band
  // and the store may by then hold the next macroblock. Their rows still count as done.
  logic luma_out_sent;
  logic chroma_out_sent;

  assign luma_out_sent = (luma_phase == 3'd2) ? step_low :
                         (luma_out_row < 5'd8) ? prev_low : prev_high;
  assign chroma_out_sent = prev_chroma;

  assign luma_write = luma_shifting & luma_out_valid & luma_out_tile & luma_out_sent & (luma_half != 2'd2) &
                      store_free(luma_out_store ? pending1 : pending0, luma_out_store ? drained1 : drained0,
                                 luma_out_newer, luma_out_row);
  assign chroma_write = chroma_shifting & chroma_out_valid & chroma_out_tile & chroma_out_sent & (chroma_half != 2'd2) &
                        ~luma_write &
                        store_free(prev_store ? pending1 : pending0, prev_store ? drained1 : drained0,
                                   out_newer, 5'd16 + {1'b0, chroma_out_row});
  assign luma_exit_ok = ~luma_out_valid | ~luma_out_tile | ~luma_out_sent | (luma_half == 2'd2) |
                        (luma_write & (luma_half == 2'd1));
  assign chroma_exit_ok = ~chroma_out_valid | ~chroma_out_tile | ~chroma_out_sent | (chroma_half == 2'd2) |
                          (chroma_write & (chroma_half == 2'd1));

  assign luma_shift_e = luma_in_row[1:0];
  assign chroma_shift_e = chroma_count[0];
  assign luma_shift_go = luma_shifting & (luma_state[luma_in_row[1:0]] == Ready) & luma_exit_ok;
  assign chroma_shift_go = chroma_shifting & (chroma_state[chroma_count[0]] == Ready) & chroma_exit_ok;
  assign luma_shift = luma_shift_go;
  assign chroma_shift = chroma_shift_go;

  always_ff @(posedge clk) begin
    if (rst || go || drain_start) begin
      luma_half <= 2'd0;
      chroma_half <= 2'd0;
    end else begin
      if (luma_shift_go) begin
        luma_half <= 2'd0;
      end else if (luma_write) begin
        luma_half <= luma_half + 2'd1;
      end
      if (chroma_shift_go) begin
        chroma_half <= 2'd0;
      end else if (chroma_write) begin
        chroma_half <= chroma_half + 2'd1;
      end
    end
  end

  // Exit writes and the rows they finish
  assign ex_we = luma_write | chroma_write;
  assign ex_store = luma_write ? luma_out_store : prev_store;
  assign ex_waddr = luma_write ? ((luma_half == 2'd0) ? {1'b0, luma_out_row} : 6'd48 + {2'b00, luma_out_row[3:0]}) :
                                 6'd32 + {2'b00, chroma_out_row[2:0], chroma_half[0]};
  assign ex_chroma = ~luma_write;
  assign luma_out_half = luma_half[0];
  assign chroma_out_plane = chroma_half[0];
  assign luma_row_done = (luma_write & (luma_half == 2'd1)) |
                         (luma_shift_go & luma_out_valid & luma_out_tile & ~luma_out_sent);
  assign chroma_row_done = (chroma_write & (chroma_half == 2'd1)) |
                           (chroma_shift_go & chroma_out_valid & chroma_out_tile & ~chroma_out_sent);

  // Bank, carry and row-buffer lines of the leaving row
  assign luma_exit_bank = luma_shift_go & luma_out_valid;
  assign luma_exit_row = luma_out_row;
  assign luma_carry = luma_shift_go & luma_out_valid & ~luma_out_tile;
  assign rb_wr_luma = luma_shift_go & luma_out_valid & ~luma_out_tile;
  assign rb_wr_luma_line = luma_out_row[2:0];
  assign rb_wr_chroma = chroma_shift_go & chroma_out_valid & ~chroma_out_tile;
  assign rb_wr_chroma_line = chroma_out_row[2:0];
  assign rb_wr_field = prev_field;
  assign rb_wr_keep = prev_keep;
  assign rb_wr_mbx = prev_mbx;

  // Phase issue. Each plane walks the passes of its phase from the phase table; a pass waits for the
  // pause of the pass before it.
  logic [2:0]  luma_index;
  logic [3:0]  luma_offset;
  logic [2:0]  luma_pause;
  logic [2:0]  chroma_index;
  logic [3:0]  chroma_offset;
  logic [2:0]  chroma_pause;
  logic [14:0] luma_entry;
  logic [14:0] chroma_entry;
  logic        luma_in_phase;
  logic        chroma_in_phase;
  logic        luma_slot_ready;
  logic        chroma_slot_ready;
  logic        luma_phase_end;
  logic        chroma_phase_end;
  logic [6:0]  luma_slot;
  logic [6:0]  chroma_slot;
  logic        issue_luma;
  logic        issue_chroma;

  assign luma_in_phase = (state == Run) & ((luma_phase == 3'd1) | (luma_phase == 3'd3));
  assign chroma_in_phase = (state == Run) & (chroma_phase == 2'd1);
  assign luma_entry = PhaseTable[15*{({2'b00, frame} * 3'd3 + ((luma_phase == 3'd3) ? 3'd1 : 3'd0)), luma_index} +: 15];
  assign chroma_entry = PhaseTable[15*{({2'b00, frame} * 3'd3 + 3'd2), chroma_index} +: 15];
  assign luma_slot = luma_entry[13:7] + {3'd0, luma_offset};
  assign chroma_slot = chroma_entry[13:7] + {3'd0, chroma_offset};
  assign luma_slot_ready = luma_in_phase & luma_entry[14] & (luma_pause == 3'd0);
  assign chroma_slot_ready = chroma_in_phase & chroma_entry[14] & (chroma_pause == 3'd0);
  assign luma_phase_end = luma_in_phase & ~luma_entry[14] & (luma_pause == 3'd0);
  assign chroma_phase_end = chroma_in_phase & ~chroma_entry[14] & (chroma_pause == 3'd0);

  // Lanes that the vertical overlap of entering rows needs, per slot
  function automatic logic [SLOTS-1:0] conflict_mask(input int lane_a, input int lane_b);
    logic [SLOTS-1:0] mask;
    for (int s = 0; s < SLOTS; s++) begin
      mask[s] = slot_unit(s, lane_a) >= 0 || slot_unit(s, lane_b) >= 0;
    end
    return mask;
  endfunction

  localparam logic [SLOTS-1:0] LumaEntryLanes = conflict_mask(LumaLaneA, LumaLaneB);
  localparam logic [SLOTS-1:0] ChromaEntryLanes = conflict_mask(CbLane, CrLane);

  // One phase slot per cycle, luma first. The overlap of an entering row goes out beside it where the
  // lanes are free, and a chroma slot waits for the lanes of an entering luma row.
  assign issue_luma = luma_slot_ready;
  assign luma_issue = luma_pending & ~(issue_luma & LumaEntryLanes[luma_slot]);
  assign chroma_issue = chroma_pending & ~(issue_luma & ChromaEntryLanes[luma_slot]);
  assign issue_chroma = chroma_slot_ready & ~issue_luma & ~(luma_issue & LumaEntryLanes[chroma_slot]) &
                        ~(chroma_issue & ChromaEntryLanes[chroma_slot]);
  assign entry_luma = luma_issue;
  assign entry_chroma = chroma_issue;
  // The held rows are copied in the cycle after the first slot of pass 6, when the last result of edge 8
  // has been written and before any result of the vertical edges.
  always_ff @(posedge clk) begin
    if (rst) begin
      luma_hold <= 1'b0;
    end else begin
      luma_hold <= issue_luma & frame & (luma_phase == 3'd1) & (luma_slot == 7'(phase_first(1'b1, 0, 2)));
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_hot
    if (slot_phase(s) == 2) begin : g_chroma
      assign slot_hot[s] = issue_chroma & (chroma_slot == 7'(s));
    end else begin : g_luma
      assign slot_hot[s] = issue_luma & (luma_slot == 7'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (rst || go) begin
      luma_index <= 3'd0;
      luma_offset <= 4'd0;
      luma_pause <= 3'd0;
    end else if (luma_phase_end) begin
      luma_index <= 3'd0;
      luma_offset <= 4'd0;
    end else if (issue_luma) begin
      if (luma_offset == luma_entry[6:3] - 4'd1) begin
        luma_index <= luma_index + 3'd1;
        luma_offset <= 4'd0;
        luma_pause <= luma_entry[2:0];
      end else begin
        luma_offset <= luma_offset + 4'd1;
      end
    end else if (luma_pause != 3'd0) begin
      luma_pause <= luma_pause - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || go) begin
      chroma_index <= 3'd0;
      chroma_offset <= 4'd0;
      chroma_pause <= 3'd0;
    end else if (chroma_phase_end) begin
      chroma_index <= 3'd0;
      chroma_offset <= 4'd0;
    end else if (issue_chroma) begin
      if (chroma_offset == chroma_entry[6:3] - 4'd1) begin
        chroma_index <= chroma_index + 3'd1;
        chroma_offset <= 4'd0;
        chroma_pause <= chroma_entry[2:0];
      end else begin
        chroma_offset <= chroma_offset + 4'd1;
      end
    end else if (chroma_pause != 3'd0) begin
      chroma_pause <= chroma_pause - 3'd1;
    end
  end

  // Phase sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      luma_phase <= 3'd4;
      chroma_phase <= 2'd2;
      luma_count <= 5'd0;
      chroma_count <= 5'd0;
    end else if (go || drain_start) begin
      luma_phase <= 3'd0;
      chroma_phase <= 2'd0;
      luma_count <= 5'd0;
      chroma_count <= 5'd0;
    end else begin
      if (luma_shift_go) begin
        if ((luma_phase == 3'd0 && luma_count == 5'd15) || (luma_phase == 3'd2 && luma_count == 5'd7)) begin
          luma_count <= 5'd0;
          luma_phase <= draining ? 3'd4 : luma_phase + 3'd1;
        end else begin
          luma_count <= luma_count + 5'd1;
        end
      end
      if (luma_phase_end) begin
        luma_phase <= luma_phase + 3'd1;
      end
      if (chroma_shift_go) begin
        if (chroma_count == 5'd15) begin
          chroma_count <= 5'd0;
          chroma_phase <= draining ? 2'd2 : 2'd1;
        end else begin
          chroma_count <= chroma_count + 5'd1;
        end
      end
      if (chroma_phase_end) begin
        chroma_phase <= 2'd2;
      end
    end
  end

  assign step_done = (luma_phase == 3'd4) & (chroma_phase == 2'd2);

  // Registered issue for the lanes and the arrays
  logic [SLOTS-1:0] slot_now;
  logic             luma_entry_now;
  logic             chroma_entry_now;
  logic [4:0]       luma_entry_code;
  logic [3:0]       chroma_entry_code;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 1'b0;
      slot_index <= 7'd0;
      slot_now <= '0;
      luma_entry_now <= 1'b0;
      chroma_entry_now <= 1'b0;
    end else begin
      slot_valid <= issue_luma | issue_chroma;
      slot_index <= issue_luma ? luma_slot : chroma_slot;
      slot_now <= slot_hot;
      luma_entry_now <= luma_issue;
      chroma_entry_now <= chroma_issue;
    end
  end

  always_ff @(posedge clk) begin
    luma_entry_code <= luma_overlap_code(luma_erow[entry_luma_e], field_pic);
    chroma_entry_code <= chroma_overlap_code(chroma_erow[entry_chroma_e], field_pic);
  end

  // Lane controls, registered beside the arrays' read register
  localparam int LumaFrameRow4 = 2;
  localparam int ChromaRow4 = 12;

  function automatic logic [SLOTS-1:0] loop_mask(input int lane);
    logic [SLOTS-1:0] mask;
    for (int s = 0; s < SLOTS; s++) begin
      mask[s] = pass_loop(slot_pass(s)) && slot_unit(s, lane) >= 0;
    end
    return mask;
  endfunction

  // P1 and P2 of a frame picture's row-4 edges are not read, and A1 is taken equal to A2.
  function automatic logic [SLOTS-1:0] copy_mask();
    logic [SLOTS-1:0] mask;
    for (int s = 0; s < SLOTS; s++) begin
      mask[s] = slot_frame(s) && (slot_pass(s) == LumaFrameRow4 || slot_pass(s) == ChromaRow4);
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

  localparam logic [SLOTS-1:0] CopyMask = copy_mask();

  function automatic int slot_layouts(input int slot);
    if (!slot_frame(slot)) begin
      return 1;
    end
    return (slot_pass(slot) == 4) ? 6 : 2;
  endfunction

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    localparam logic [SLOTS-1:0] OddMask = odd_mask(k);
    localparam logic [SLOTS-1:0] LoopMask = loop_mask(k);
    logic [SLOTS-1:0] en_term;
    logic [3:0]       quant_hit [SLOTS][3];
    logic [3:0]       quant_sel;
    logic [4:0]       pq_next;
    logic             entry_en;
    logic             entry_odd;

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
        if (Unit >= 0 && pass_loop(Pass) && ((slot_layouts(s) >> a) & 1) != 0 &&
            line_pixel(Pass, Unit, k % 4, a, 4) >= 0) begin : g_quant
          localparam int Mb = position_mb(line_pixel(Pass, Unit, k % 4, a, 4));
          logic select;

          if (slot_layouts(s) == 6) begin : g_choice
            assign select = slot_now[s] & ((a == 2) ? fieldtx_below[Unit % 4] : ~fieldtx_below[Unit % 4]);
          end else begin : g_fixed
            assign select = slot_now[s];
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

    // Vertical overlap of an entering row: luma edges 8 and 16 on the last two lanes, Cb and Cr on the
    // two before them
    if (k == LumaLaneA) begin : g_luma_a
      assign entry_en = luma_entry_now & en_table[{3'd0, luma_entry_code}];
      assign entry_odd = luma_entry_now & luma_entry_code[0];
    end else if (k == LumaLaneB) begin : g_luma_b
      assign entry_en = luma_entry_now & en_table[8'd16 + {3'd0, luma_entry_code}];
      assign entry_odd = luma_entry_now & luma_entry_code[0];
    end else if (k == CbLane) begin : g_cb
      assign entry_en = chroma_entry_now & en_table[8'(en_base(10)) + {4'd0, chroma_entry_code}];
      assign entry_odd = chroma_entry_now & chroma_entry_code[0];
    end else if (k == CrLane) begin : g_cr
      assign entry_en = chroma_entry_now & en_table[8'(en_base(10) + 8) + {4'd0, chroma_entry_code}];
      assign entry_odd = chroma_entry_now & chroma_entry_code[0];
    end else begin : g_none
      assign entry_en = 1'b0;
      assign entry_odd = 1'b0;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        line_en[k] <= 1'b0;
      end else begin
        line_en[k] <= (|en_term) | entry_en;
      end
    end

    always_ff @(posedge clk) begin
      line_loop[k] <= |(slot_now & LoopMask);
      line_a1[k] <= |(slot_now & CopyMask);
      line_odd[k] <= (|(slot_now & OddMask)) | entry_odd;
      line_pq[5*k +: 5] <= pq_next;
    end
  end

  // Tile description, pushed to the write-back in the cycle after the step starts
  logic [10:0] luma_line;
  logic [10:0] chroma_line;

  assign luma_line = y_first ? 11'd0 : 11'({y, 4'd0} - 12'd8);
  assign chroma_line = {y, 3'd0} - 11'd8;

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_push <= 1'b0;
    end else begin
      tile_push <= go;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      tile_store <= need_mb ? mb_parity : step_store;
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

  // Step and band bookkeeping. A macroblock step takes the store of its macroblock (macroblock k is in
  // store k mod 2); a flush step keeps the store of the step before. At the start of a step or a drain,
  // the step that just finished becomes the one whose rows leave the band. A drain pushes the last rows
  // out at the end of a picture, and after every row of a picture one macroblock wide, whose next row
  // reads the lines that the drain writes.
  logic cur_valid;
  logic step_keep;
  logic step_field;
  logic [6:0] step_mbx;
  logic next_store;
  logic after_drain;

  assign next_store = need_mb ? mb_parity : step_store;
  assign drain_start = (state == Run) & step_done & (last_step | (x_last & (width_m1 == 7'd0)));
  assign decoded_or_drain = draining | decoded;

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid <= 1'b0;
      prev_valid <= 1'b0;
      step_store <= 1'b0;
      mb_parity <= 1'b0;
      step_mb <= 1'b0;
      step_above <= 1'b0;
      prev_shared <= 1'b0;
    end else if (go) begin
      prev_valid <= cur_valid;
      prev_store <= step_store;
      prev_keep <= step_keep;
      prev_mbx <= step_mbx;
      prev_field <= step_field;
      prev_shared <= next_store == step_store;
      prev_low <= step_low;
      prev_high <= step_high;
      prev_chroma <= step_chroma;
      cur_valid <= 1'b1;
      step_store <= next_store;
      step_mb <= need_mb;
      step_above <= in_width & ~y_first;
      if (need_mb) begin
        mb_parity <= ~mb_parity;
      end
    end else if (drain_start) begin
      prev_valid <= cur_valid;
      prev_store <= step_store;
      prev_keep <= step_keep;
      prev_mbx <= step_mbx;
      prev_field <= step_field;
      prev_shared <= 1'b0;
      prev_low <= step_low;
      prev_high <= step_high;
      prev_chroma <= step_chroma;
      cur_valid <= 1'b0;
      step_mb <= 1'b0;
      step_above <= 1'b0;
    end
  end

  // Lines of macroblock x-1 go to the row buffers where it exists and a row follows.
  always_ff @(posedge clk) begin
    if (go) begin
      step_low <= ~y_first;
      step_high <= ~y_last;
      step_chroma <= ~x_first & ~y_first;
      step_keep <= ~x_first & in_height;
      step_field <= field_pic;
      step_mbx <= 7'(x - 8'd1);
    end
  end

  // Picture and step sequencing
  logic        config_taken;
  logic        first_missing;
  logic        first_inside;
  logic [63:0] next_side;

  assign next_side = mb_parity ? side1 : side0;
  assign config_taken = (state == Config) & cfg_req & cfg_ack;
  assign first_missing = config_taken & ~next_side[7];
  assign first_inside = go & need_mb & next_side[7] & ~(x_first & y_first);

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
      after_drain <= 1'b0;
    end else begin
      case (state)
        Idle: begin
          if (mb_avail[mb_parity]) begin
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
          if (step_done) begin
            if (drain_start) begin
              state <= Drain;
              after_drain <= last_step;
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
        default: begin
          if (step_done) begin
            state <= after_drain ? Idle : Start;
          end
        end
      endcase
    end
  end

  // Events: collected while a transfer is open, sent in the next one. The first error is kept. An error is
  // found when the core reaches its macroblock: code 2 at the CONFIG copy, codes 3 and 1 when the step of
  // the macroblock starts. Code 1 comes from the flag that the input keeps with the store.
  logic        pend_done;
  logic        pend_error;
  logic [1:0]  pend_code;
  logic [6:0]  pend_x;
  logic [6:0]  pend_y;
  logic        framing_now;
  logic        error_now;
  logic [1:0]  error_code;
  logic [6:0]  error_x;
  logic [6:0]  error_y;
  logic        send;

  assign framing_now = go & need_mb & framing_error[mb_parity];

  always_comb begin
    error_now = 1'b1;
    error_code = 2'd1;
    error_x = x[6:0];
    error_y = y[6:0];
    if (first_missing) begin
      error_code = 2'd2;
      error_x = 7'd0;
      error_y = 7'd0;
    end else if (first_inside) begin
      error_code = 2'd3;
    end else if (!framing_now) begin
      error_now = 1'b0;
    end
  end

  assign send = ~evt_req & ~evt_ack & (pend_done | pend_error);

  always_ff @(posedge clk) begin
    if (rst) begin
      evt_req <= 1'b0;
      evt_word <= 32'd0;
      pend_done <= 1'b0;
      pend_error <= 1'b0;
      pend_code <= 2'd0;
      pend_x <= 7'd0;
      pend_y <= 7'd0;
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
      end
    end
  end

endmodule

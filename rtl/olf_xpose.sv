// Transpose arrays. Each plane's window rows flow through a band of 16 rows (the P array b0..b7 and the Q
// array b8..b15): a row is put together in an entry register from the left bank, the current store or a
// row-buffer word, gets its vertical overlap there, and enters at b15. Lanes read and write the band only
// at fixed rows while it stands still, columns for the horizontal edges and P-array rows for the vertical
// ones. The row leaving b0 goes straight to the current store, the row-buffer lines, the carry and the
// left bank. The sequencer drives every load, shift and exit.
module olf_xpose #(
  parameter int  LANES = 8,
  localparam int GROUPS = LANES / 4,
  localparam int J4 = (4 + GROUPS - 1) / GROUPS,
  localparam int J2 = (2 + GROUPS - 1) / GROUPS,
  localparam int SLOTS = 2 * (3 * J4 + 4 * J2) + 2 * (4 * J4 + 4 * J2) + 5 * J4 + 6 * J4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // Layout of the step: frame picture, field-transformed MB below each luma column segment
  input  logic                  frame,
  input  logic [3:0]            fieldtx_below,

  // Current store and row-buffer read data
  input  logic [63:0]           cur_rdata0,
  input  logic [63:0]           cur_rdata1,
  input  logic                  cur_store,
  input  logic [255:0]          rb_luma0,
  input  logic [255:0]          rb_luma1,
  input  logic [255:0]          rb_chroma0,
  input  logic [255:0]          rb_chroma1,

  // Luma entry, shift and exit
  input  logic [1:0]            luma_e,
  input  logic [4:0]            luma_row,
  input  logic                  luma_left,
  input  logic                  luma_half0,
  input  logic                  luma_half1,
  input  logic                  luma_rb,
  input  logic [1:0]            luma_rb_line,
  input  logic                  luma_shift,
  input  logic [1:0]            luma_shift_e,
  input  logic                  luma_exit_bank,
  input  logic [4:0]            luma_exit_row,
  input  logic                  luma_carry,
  input  logic                  luma_hold,
  input  logic                  luma_out_half,
  output logic [63:0]           luma_out_word,
  output logic [127:0]          luma_line,

  // Chroma entry, shift and exit
  input  logic                  chroma_e,
  input  logic [3:0]            chroma_row,
  input  logic                  chroma_left,
  input  logic                  chroma_cb,
  input  logic                  chroma_cr,
  input  logic                  chroma_rb,
  input  logic [1:0]            chroma_rb_line,
  input  logic                  chroma_shift,
  input  logic                  chroma_shift_e,
  input  logic                  chroma_out_plane,
  output logic [63:0]           chroma_out_word,
  output logic [127:0]          chroma_line,

  // Issue: phase slots, and the vertical overlap of an entry register
  input  logic [SLOTS-1:0]      slot_hot,
  input  logic                  slot_valid,
  input  logic [6:0]            slot_index,
  input  logic                  entry_luma,
  input  logic [1:0]            entry_luma_e,
  input  logic                  entry_chroma,
  input  logic                  entry_chroma_e,

  // Lanes
  output logic [LANES*64-1:0]   lane_pix,
  output logic [LANES*8-1:0]    lane_pix_high,
  input  logic [LANES-1:0]      ovl_wr,
  input  logic [LANES*32-1:0]   ovl_pix,
  input  logic [LANES*40-1:0]   ovl_raw,
  input  logic [LANES-1:0]      lf_wr,
  input  logic [LANES*16-1:0]   lf_pix
);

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

  localparam int LumaLaneA = LANES - 2;
  localparam int LumaLaneB = LANES - 1;
  localparam int CbLane = LANES - 4;
  localparam int CrLane = LANES - 3;
  localparam int Unread = 8191;

  // Band position of pixel q of a line: luma b * 32 + c, chroma plane * 1024 + b * 32 + c, a held row
  // 4096 + h * 32 + c, or Unread
  function automatic int band_position(input int slot, input int layout, input int lane, input int q);
    int unit;
    int window;
    int plane;
    int row;
    int column;
    int b;
    unit = slot_unit(slot, lane);
    if (unit < 0) begin
      return Unread;
    end
    window = line_pixel(slot_pass(slot), unit, lane % 4, layout, q);
    if (window < 0) begin
      return Unread;
    end
    plane = window / 1024;
    row = (window / 32) % 32;
    column = window % 32;
    if (plane != 0) begin
      return plane * 1024 + row * 32 + column;
    end
    b = row - 8 * (slot_phase(slot) % 2);
    if (b < 0) begin
      return 4096 + (row - 4) * 32 + column;
    end
    return b * 32 + column;
  endfunction

  // Layouts a slot can take: field 0, frame 1, and 2 as well for pass 4 of a frame picture
  function automatic int slot_layouts(input int slot);
    if (!slot_frame(slot)) begin
      return 1;
    end
    return (slot_pass(slot) == 4) ? 6 : 2;
  endfunction

  function automatic bit wide_column(input int plane, input int column);
    if (plane == 0) begin
      return column == 7 || column == 8 || column == 15 || column == 16;
    end
    return column == 7 || column == 8;
  endfunction

  function automatic int wide_index(input int column);
    case (column)
      7:       return 0;
      8:       return 1;
      15:      return 2;
      default: return 3;
    endcase
  endfunction

  function automatic logic [7:0] clamp(input logic [9:0] value);
    if (value[9]) begin
      return 8'd0;
    end
    if (value[8]) begin
      return 8'd255;
    end
    return value[7:0];
  endfunction

  // Band, held rows, entry registers, left bank and carry. Pixels in the wide columns (luma 7, 8, 15 and
  // 16, chroma 7 and 8) keep 10 signed bits from the entry registers down to b6: the low eight bits sit
  // with the others and the top two in the *_high arrays.
  logic [7:0] luma_band [16][20];
  logic [1:0] luma_high [16][4];
  logic [7:0] chroma_band [16][2][12];
  logic [1:0] chroma_high [16][2][2];
  logic [7:0] held [4][16];
  logic [7:0] luma_entry [4][20];
  logic [1:0] luma_entry_high [4][4];
  logic [7:0] chroma_entry [2][2][12];
  logic [1:0] chroma_entry_high [2][2][2];
  logic [7:0] luma_bank [24][8];
  logic [7:0] chroma_bank [16][2][4];
  logic [7:0] carry [8][8];

  // Odd band and carry rows store the complement, so that a shift from one row into the next runs from the
  // inverted output of one flop straight into the next, without an inverter. Each position's register (q) is
  // declared in its generate block, since the positions of one array run on different gated clocks; these
  // arrays, the entry registers, banks and held rows are the registers' outputs.
  logic [7:0] luma_stored [16][20];
  logic [1:0] luma_high_stored [16][4];
  logic [7:0] chroma_stored [16][2][12];
  logic [1:0] chroma_high_stored [16][2][2];
  logic [7:0] carry_stored [8][8];

  logic [63:0]  store_word;
  logic [127:0] luma_rb_word;
  logic [127:0] chroma_rb_word;

  assign store_word = cur_store ? cur_rdata1 : cur_rdata0;
  assign luma_rb_word = luma_rb_line[1] ? rb_luma1[128*luma_rb_line[0] +: 128] :
                                          rb_luma0[128*luma_rb_line[0] +: 128];
  assign chroma_rb_word = chroma_rb_line[1] ? rb_chroma1[128*chroma_rb_line[0] +: 128] :
                                              rb_chroma0[128*chroma_rb_line[0] +: 128];

  // Entry overlap in flight: the entry register that takes the results four cycles after the issue
  logic [3:0] luma_entry_late;
  logic [1:0] luma_entry_e_late [4];
  logic [3:0] chroma_entry_late;
  logic [3:0] chroma_entry_e_late;
  logic       luma_entry_put;
  logic       chroma_entry_put;

  always_ff @(posedge clk) begin
    if (rst) begin
      luma_entry_late <= 4'd0;
      chroma_entry_late <= 4'd0;
    end else begin
      luma_entry_late <= {luma_entry_late[2:0], entry_luma};
      chroma_entry_late <= {chroma_entry_late[2:0], entry_chroma};
    end
  end

  always_ff @(posedge clk) begin
    luma_entry_e_late[0] <= entry_luma_e;
    luma_entry_e_late[1] <= luma_entry_e_late[0];
    luma_entry_e_late[2] <= luma_entry_e_late[1];
    luma_entry_e_late[3] <= luma_entry_e_late[2];
    chroma_entry_e_late <= {chroma_entry_e_late[2:0], entry_chroma_e};
  end

  assign luma_entry_put = luma_entry_late[3];
  assign chroma_entry_put = chroma_entry_late[3];

  // Luma entry registers. Each load port and overlap lane has a clock gate per entry register and column
  // group; the wide columns' top bits clear on any load and keep a hold multiplexer.
  for (genvar e = 0; e < 4; e++) begin : g_luma_entry
    logic put_a;
    logic put_b;
    logic load;
    logic [6:0] group_enable;
    logic [6:0] group_clock;

    assign put_a = luma_entry_put & (luma_entry_e_late[3] == 2'(e)) & ovl_wr[LumaLaneA];
    assign put_b = luma_entry_put & (luma_entry_e_late[3] == 2'(e)) & ovl_wr[LumaLaneB];
    assign load = luma_e == 2'(e);

    assign group_enable[0] = load & luma_left;
    assign group_enable[1] = put_a | (load & luma_left);
    assign group_enable[2] = put_a | (load & (luma_half0 | luma_rb));
    assign group_enable[3] = load & (luma_half0 | luma_rb);
    assign group_enable[4] = put_b | (load & (luma_half0 | luma_rb));
    assign group_enable[5] = put_b | (load & (luma_half1 | luma_rb));
    assign group_enable[6] = load & (luma_half1 | luma_rb);

    for (genvar g = 0; g < 7; g++) begin : g_gate
      olf_clock_gate u_gate (
        .clk     (clk),
        .en      (group_enable[g]),
        .test_en (scan_en),
        .gclk    (group_clock[g])
      );
    end

    for (genvar c = 0; c < 20; c++) begin : g_column
      localparam bit Wide = wide_column(0, c);
      localparam int Lane = (c >= 14) ? LumaLaneB : LumaLaneA;
      localparam int Q = (c >= 14) ? c - 14 : c - 6;
      localparam bit Overlap = (c >= 6 && c <= 9) || (c >= 14 && c <= 17);
      localparam int Group = (c < 6) ? 0 : (c < 8) ? 1 : (c < 10) ? 2 : (c < 14) ? 3 : (c < 16) ? 4 :
                             (c < 18) ? 5 : 6;
      logic       put;
      logic [7:0] result;
      logic [7:0] loaded;
      logic [7:0] q;

      if (Overlap) begin : g_overlap
        assign put = (c >= 14) ? put_b : put_a;
        assign result = Wide ? ovl_raw[40*Lane + 10*Q +: 8] : ovl_pix[32*Lane + 8*Q +: 8];
      end else begin : g_plain
        assign put = 1'b0;
        assign result = 8'd0;
      end

      if (c < 8) begin : g_left
        assign loaded = luma_bank[luma_row][c];
      end else if (c < 16) begin : g_half0
        assign loaded = luma_half0 ? store_word[8*(c-8) +: 8] : luma_rb_word[8*(c-8) +: 8];
      end else begin : g_half1
        assign loaded = luma_half1 ? store_word[8*(c-16) +: 8] : luma_rb_word[8*(c-8) +: 8];
      end

      assign luma_entry[e][c] = q;

      always_ff @(posedge group_clock[Group]) begin
        if (put) begin
          q <= result;
        end else begin
          q <= loaded;
        end
      end

      if (Wide) begin : g_wide
        always_ff @(posedge clk) begin
          if (put) begin
            luma_entry_high[e][wide_index(c)] <= ovl_raw[40*Lane + 10*Q + 8 +: 2];
          end else if (load && (luma_left || luma_half0 || luma_half1 || luma_rb)) begin
            luma_entry_high[e][wide_index(c)] <= 2'b00;
          end
        end
      end
    end
  end

  // Chroma entry registers. Columns 0 to 3 are not loaded: they come from the leaving row at the shift.
  for (genvar e = 0; e < 2; e++) begin : g_chroma_entry
    for (genvar p = 0; p < 2; p++) begin : g_plane
      localparam int Lane = (p == 0) ? CbLane : CrLane;
      logic       put;
      logic       load;
      logic       from_store;
      logic [3:0] group_enable;
      logic [3:0] group_clock;

      assign put = chroma_entry_put & (chroma_entry_e_late[3] == 1'(e)) & ovl_wr[Lane];
      assign load = chroma_e == 1'(e);
      assign from_store = (p == 0) ? chroma_cb : chroma_cr;

      assign group_enable[0] = load & chroma_left;
      assign group_enable[1] = put | (load & chroma_left);
      assign group_enable[2] = put | (load & (from_store | chroma_rb));
      assign group_enable[3] = load & (from_store | chroma_rb);

      for (genvar g = 0; g < 4; g++) begin : g_gate
        olf_clock_gate u_gate (
          .clk     (clk),
          .en      (group_enable[g]),
          .test_en (scan_en),
          .gclk    (group_clock[g])
        );
      end

      for (genvar c = 4; c < 12; c++) begin : g_column
        localparam bit Wide = wide_column(1, c);
        localparam int Q = c - 6;
        localparam bit Overlap = c >= 6 && c <= 9;
        localparam int Group = (c - 4) / 2;
        logic [7:0] loaded;
        logic [7:0] q;

        if (c < 8) begin : g_left
          assign loaded = chroma_bank[chroma_row][p][c-4];
        end else begin : g_right
          assign loaded = from_store ? store_word[8*(c-8) +: 8] : chroma_rb_word[64*p + 8*(c-8) +: 8];
        end

        assign chroma_entry[e][p][c] = q;

        always_ff @(posedge group_clock[Group]) begin
          if (Overlap && put) begin
            q <= Wide ? ovl_raw[40*Lane + 10*Q +: 8] : ovl_pix[32*Lane + 8*Q +: 8];
          end else begin
            q <= loaded;
          end
        end

        if (Wide) begin : g_wide
          always_ff @(posedge clk) begin
            if (put) begin
              chroma_entry_high[e][p][c-7] <= ovl_raw[40*Lane + 10*Q + 8 +: 2];
            end else if (load && (chroma_left || from_store || chroma_rb)) begin
              chroma_entry_high[e][p][c-7] <= 2'b00;
            end
          end
        end
      end
    end
  end

  // Left bank. Positions 4 to 7 take the entering row's columns 20 to 23 (chroma 12 to 15), and luma
  // positions 0 to 3 the leaving row's columns 16 to 19. A gate per bank row and port.
  for (genvar r = 0; r < 24; r++) begin : g_luma_bank
    logic enter_clock;
    logic leave_clock;

    olf_clock_gate u_enter_gate (
      .clk     (clk),
      .en      (luma_row == 5'(r) && (luma_half1 || luma_rb)),
      .test_en (scan_en),
      .gclk    (enter_clock)
    );

    olf_clock_gate u_leave_gate (
      .clk     (clk),
      .en      (luma_exit_row == 5'(r) && luma_shift && luma_exit_bank),
      .test_en (scan_en),
      .gclk    (leave_clock)
    );

    for (genvar k = 0; k < 8; k++) begin : g_position
      logic [7:0] q;

      assign luma_bank[r][k] = q;

      if (k >= 4) begin : g_enter
        always_ff @(posedge enter_clock) begin
          q <= luma_half1 ? store_word[8*k +: 8] : luma_rb_word[8*(k+8) +: 8];
        end
      end else begin : g_leave
        always_ff @(posedge leave_clock) begin
          q <= luma_band[0][16+k];
        end
      end
    end
  end

  for (genvar r = 0; r < 16; r++) begin : g_chroma_bank
    for (genvar p = 0; p < 2; p++) begin : g_plane
      logic from_store;
      logic bank_clock;

      assign from_store = (p == 0) ? chroma_cb : chroma_cr;

      olf_clock_gate u_gate (
        .clk     (clk),
        .en      (chroma_row == 4'(r) && (from_store || chroma_rb)),
        .test_en (scan_en),
        .gclk    (bank_clock)
      );

      for (genvar k = 0; k < 4; k++) begin : g_position
        logic [7:0] q;

        assign chroma_bank[r][p][k] = q;

        always_ff @(posedge bank_clock) begin
          q <= from_store ? store_word[8*(k+4) +: 8] : chroma_rb_word[64*p + 8*(k+4) +: 8];
        end
      end
    end
  end

  // Carry of luma columns 8 to 15 for rows 16 to 23, one row per leaving row
  // A gate per column keeps each shift from one carry row into the next on one leaf net of the tree.
  logic [7:0] carry_clock;

  for (genvar k = 0; k < 8; k++) begin : g_carry_gate
    olf_clock_gate u_gate (
      .clk     (clk),
      .en      (luma_shift & luma_carry),
      .test_en (scan_en),
      .gclk    (carry_clock[k])
    );
  end

  for (genvar r = 0; r < 8; r++) begin : g_carry

    for (genvar k = 0; k < 8; k++) begin : g_position
      logic [7:0] next;
      logic [7:0] q;

      assign next = (r == 7) ? luma_band[0][8+k] : carry[(r+1)%8][k];
      assign carry_stored[r][k] = q;
      assign carry[r][k] = (r % 2 == 1) ? ~carry_stored[r][k] : carry_stored[r][k];

      always_ff @(posedge carry_clock[k]) begin
        q <= (r % 2 == 1) ? ~next : next;
      end
    end
  end

  // Held rows: rows 4 to 7 of columns 4 to 19, taken before the vertical edges write them
  for (genvar h = 0; h < 4; h++) begin : g_held
    logic [3:0] held_clock;

    for (genvar g = 0; g < 4; g++) begin : g_gate
      olf_clock_gate u_gate (
        .clk     (clk),
        .en      (luma_hold),
        .test_en (scan_en),
        .gclk    (held_clock[g])
      );
    end

    for (genvar c = 0; c < 16; c++) begin : g_column
      logic [9:0] value;
      logic [7:0] q;

      if (wide_column(0, c + 4) && h >= 2) begin : g_wide
        assign value = {luma_high[4+h][wide_index(c+4)], luma_band[4+h][4+c]};
      end else begin : g_narrow
        assign value = {2'b00, luma_band[4+h][4+c]};
      end

      assign held[h][c] = q;

      always_ff @(posedge held_clock[c/4]) begin
        q <= clamp(value);
      end
    end
  end

  // Exit data
  for (genvar k = 0; k < 8; k++) begin : g_exit
    assign luma_out_word[8*k +: 8] = luma_out_half ? luma_band[0][k] : luma_band[0][8+k];
    assign chroma_out_word[8*k +: 8] = chroma_band[0][chroma_out_plane][k];
    assign luma_line[8*k +: 8] = carry[0][k];
    assign luma_line[64+8*k +: 8] = luma_band[0][k];
    assign chroma_line[8*k +: 8] = chroma_band[0][0][k];
    assign chroma_line[64+8*k +: 8] = chroma_band[0][1][k];
  end

  // Layout of each slot and lane group: field 0, frame 1, and for pass 4 of a frame picture 2 where the
  // column segment holds a field-transformed MB. The copies are taken while the band stands still.
  logic       frame_copy;
  logic [3:0] below_copy;

  always_ff @(posedge clk) begin
    frame_copy <= frame;
    below_copy <= fieldtx_below;
  end

  function automatic int slot_segment(input int slot, input int group);
    int unit;
    unit = slot_unit(slot, 4 * group);
    return (unit < 0) ? -1 : unit % 4;
  endfunction

  // Read side: each lane registers its selects in the issue cycle and reads through one AND-OR
  // multiplexer into its read register. The multiplexer has one input per band position (raw or clamped) that
  // the lane can read as pixel q; its select gathers every slot and layout that reads that position.
  logic [63:0] read_next [LANES];
  logic [7:0]  high_next [LANES];
  logic        read_gclk;

  // Read key of pixel q of a slot and layout: band position * 2 + 1 for a raw read, or -1
  function automatic int read_key(input int slot, input int layout, input int lane, input int q);
    int position;
    int pass;
    if (((slot_layouts(slot) >> layout) & 1) == 0 || slot_unit(slot, lane) < 0) begin
      return -1;
    end
    pass = slot_pass(slot);
    if (!pass_loop(pass) && (q < 2 || q > 5)) begin
      return -1;
    end
    position = band_position(slot, layout, lane, q);
    if (position == Unread) begin
      return -1;
    end
    return 2 * position + (pass_loop(pass) ? 0 : 1);
  endfunction

  function automatic logic [16*3*SLOTS-1:0] read_table(input int lane, input int q);
    logic [16*3*SLOTS-1:0] table_bits;
    for (int n = 0; n < 3 * SLOTS; n++) begin
      table_bits[16*n +: 16] = 16'(read_key(n / 3, n % 3, lane, q));
    end
    return table_bits;
  endfunction

  function automatic bit first_reader(input logic [16*3*SLOTS-1:0] table_bits, input int n);
    for (int m = 0; m < n; m++) begin
      if (table_bits[16*m +: 16] == table_bits[16*n +: 16]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic logic [3*SLOTS-1:0] readers(input logic [16*3*SLOTS-1:0] table_bits, input int n);
    logic [3*SLOTS-1:0] mask;
    for (int m = 0; m < 3 * SLOTS; m++) begin
      mask[m] = table_bits[16*m +: 16] == table_bits[16*n +: 16];
    end
    return mask;
  endfunction

  for (genvar k = 0; k < LANES; k++) begin : g_read
    localparam int Group = k / 4;
    logic [3*SLOTS-1:0] pick;
    logic [7:0]         term [8][3*SLOTS];
    logic [1:0]         high_term [8][3*SLOTS];
    logic               entry_pick;
    logic [1:0]         entry_pick_e;
    logic [63:0]        entry_term;
    logic [7:0]         entry_high;

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      localparam int Unit = slot_unit(s, k);
      localparam int Segment = (Group < GROUPS) ? slot_segment(s, Group) : -1;

      for (genvar a = 0; a < 3; a++) begin : g_layout
        if (Unit >= 0 && ((slot_layouts(s) >> a) & 1) != 0) begin : g_line
          logic match;

          if (slot_layouts(s) == 6) begin : g_choice
            assign match = (a == 2) ? below_copy[Segment] : ~below_copy[Segment];
          end else begin : g_fixed
            assign match = 1'b1;
          end

          always_ff @(posedge clk) begin
            pick[3*s+a] <= slot_hot[s] & match;
          end
        end else begin : g_idle
          assign pick[3*s+a] = 1'b0;
        end
      end
    end

    for (genvar q = 0; q < 8; q++) begin : g_pixel
      localparam logic [16*3*SLOTS-1:0] Table = read_table(k, q);

      for (genvar n = 0; n < 3 * SLOTS; n++) begin : g_source
        localparam int Key = int'(signed'(Table[16*n +: 16]));

        if (Key >= 0 && first_reader(Table, n)) begin : g_on
          localparam logic [3*SLOTS-1:0] Readers = readers(Table, n);
          localparam int Position = Key / 2;
          localparam bit Raw = Key % 2 == 1;
          localparam int Plane = (Position >= 4096) ? 0 : Position / 1024;
          localparam int B = (Position / 32) % 32;
          localparam int C = Position % 32;
          logic       select;
          logic [9:0] value;

          assign select = |(pick & Readers);

          if (Position >= 4096) begin : g_held
            assign value = {2'b00, held[B][C-4]};
          end else if (Plane == 0 && wide_column(0, C) && B >= 6) begin : g_luma_wide
            assign value = Raw ? {luma_high[B][wide_index(C)], luma_band[B][C]} :
                                 {2'b00, clamp({luma_high[B][wide_index(C)], luma_band[B][C]})};
          end else if (Plane == 0) begin : g_luma
            assign value = {2'b00, luma_band[B][C]};
          end else if (wide_column(1, C) && B >= 6) begin : g_chroma_wide
            assign value = Raw ? {chroma_high[B][Plane-1][C-7], chroma_band[B][Plane-1][C]} :
                                 {2'b00, clamp({chroma_high[B][Plane-1][C-7], chroma_band[B][Plane-1][C]})};
          end else begin : g_chroma
            assign value = {2'b00, chroma_band[B][Plane-1][C]};
          end

          assign term[q][n] = select ? value[7:0] : 8'd0;
          assign high_term[q][n] = select ? value[9:8] : 2'd0;
        end else begin : g_off
          assign term[q][n] = 8'd0;
          assign high_term[q][n] = 2'd0;
        end
      end
    end

    // Vertical overlap of an entry register
    if (k == LumaLaneA || k == LumaLaneB || k == CbLane || k == CrLane) begin : g_entry
      always_ff @(posedge clk) begin
        entry_pick <= (k == LumaLaneA || k == LumaLaneB) ? entry_luma : entry_chroma;
        entry_pick_e <= (k == LumaLaneA || k == LumaLaneB) ? entry_luma_e : {1'b0, entry_chroma_e};
      end

      for (genvar q = 0; q < 4; q++) begin : g_pixel
        logic [9:0] value;

        if (k == LumaLaneA) begin : g_luma_a
          assign value = {(q == 1 || q == 2) ? luma_entry_high[entry_pick_e][q-1] : 2'b00,
                          luma_entry[entry_pick_e][6+q]};
        end else if (k == LumaLaneB) begin : g_luma_b
          assign value = {(q == 1 || q == 2) ? luma_entry_high[entry_pick_e][q+1] : 2'b00,
                          luma_entry[entry_pick_e][14+q]};
        end else if (k == CbLane) begin : g_cb
          assign value = {(q == 1 || q == 2) ? chroma_entry_high[entry_pick_e[0]][0][q-1] : 2'b00,
                          chroma_entry[entry_pick_e[0]][0][6+q]};
        end else begin : g_cr
          assign value = {(q == 1 || q == 2) ? chroma_entry_high[entry_pick_e[0]][1][q-1] : 2'b00,
                          chroma_entry[entry_pick_e[0]][1][6+q]};
        end

        assign entry_term[8*(q+2) +: 8] = entry_pick ? value[7:0] : 8'd0;
        assign entry_high[2*q +: 2] = entry_pick ? value[9:8] : 2'd0;
      end

      assign entry_term[15:0] = 16'd0;
      assign entry_term[63:48] = 16'd0;
    end else begin : g_no_entry
      assign entry_pick = 1'b0;
      assign entry_pick_e = 2'd0;
      assign entry_term = 64'd0;
      assign entry_high = 8'd0;
    end

    always_comb begin
      read_next[k] = entry_term;
      high_next[k] = entry_high;
      for (int q = 0; q < 8; q++) begin
        for (int n = 0; n < 3 * SLOTS; n++) begin
          read_next[k][8*q +: 8] = read_next[k][8*q +: 8] | term[q][n];
          if (q >= 2 && q <= 5) begin
            high_next[k][2*(q-2) +: 2] = high_next[k][2*(q-2) +: 2] | high_term[q][n];
          end
        end
      end
    end

    always_ff @(posedge read_gclk) begin
      lane_pix[64*k +: 64] <= read_next[k];
      lane_pix_high[8*k +: 8] <= high_next[k];
    end
  end

  logic read_any;

  assign read_any = slot_valid | luma_entry_late[0] | chroma_entry_late[0];

  olf_clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_any),
    .test_en (scan_en),
    .gclk    (read_gclk)
  );

  // Write side. An overlap result lands four cycles after its slot, a loop-filter result five. The
  // write selects are registered a cycle ahead, per slot, layout and lane group.
  logic [6:0] index_late [3];
  logic [2:0] valid_late;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_late <= 3'd0;
    end else begin
      valid_late <= {valid_late[1:0], slot_valid};
    end
  end

  always_ff @(posedge clk) begin
    index_late[0] <= slot_index;
    index_late[1] <= index_late[0];
    index_late[2] <= index_late[1];
  end

  logic [3*SLOTS-1:0] put_overlap [GROUPS];
  logic [3*SLOTS-1:0] put_loop [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_put
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      localparam int Segment = slot_segment(s, g);

      for (genvar a = 0; a < 3; a++) begin : g_layout
        if (Segment >= 0 && ((slot_layouts(s) >> a) & 1) != 0) begin : g_on
          logic match;

          if (slot_layouts(s) == 6) begin : g_choice
            assign match = (a == 2) ? below_copy[Segment] : ~below_copy[Segment];
          end else begin : g_fixed
            assign match = 1'b1;
          end

          if (pass_loop(slot_pass(s))) begin : g_loop
            always_ff @(posedge clk) begin
              put_loop[g][3*s+a] <= valid_late[2] & (index_late[2] == 7'(s)) & match;
            end
            assign put_overlap[g][3*s+a] = 1'b0;
          end else begin : g_overlap
            always_ff @(posedge clk) begin
              put_overlap[g][3*s+a] <= valid_late[1] & (index_late[1] == 7'(s)) & match;
            end
            assign put_loop[g][3*s+a] = 1'b0;
          end
        end else begin : g_off
          assign put_overlap[g][3*s+a] = 1'b0;
          assign put_loop[g][3*s+a] = 1'b0;
        end
      end
    end
  end

  // Targets of each lane: the band position of result f of slot s in layout a, f = 0 and 1 for P4 and
  // P5 of a loop-filter line, 2 to 5 for y0 to y3 of an overlap line
  function automatic int result_position(input int slot, input int layout, input int lane, input int f);
    if (((slot_layouts(slot) >> layout) & 1) == 0 || slot_unit(slot, lane) < 0) begin
      return Unread;
    end
    if (pass_loop(slot_pass(slot))) begin
      return (f < 2) ? band_position(slot, layout, lane, 3 + f) : Unread;
    end
    return (f >= 2) ? band_position(slot, layout, lane, f) : Unread;
  endfunction

  function automatic logic [3*SLOTS-1:0] result_mask(input int lane, input int f, input int position);
    logic [3*SLOTS-1:0] mask;
    int pass;
    mask = '0;
    for (int s = 0; s < SLOTS; s++) begin
      pass = slot_pass(s);
      if ((pass < 10) == (position < 1024) && pass_loop(pass) == (f < 2) && slot_unit(s, lane) >= 0) begin
        for (int a = 0; a < 3; a++) begin
          mask[3*s+a] = result_position(s, a, lane, f) == position;
        end
      end
    end
    return mask;
  endfunction

  // Lanes that can write a band position: the lane of its column, and in the P array the lanes of its
  // row in a field and in a frame picture
  function automatic int column_lane(input int plane, input int column);
    int segment;
    if (column < 4 || column >= ((plane == 0) ? 20 : 12)) begin
      return -1;
    end
    segment = (plane == 0) ? (column - 4) / 4 : 2 * (plane - 1) + (column - 4) / 4;
    return 4 * (segment % GROUPS) + column % 4;
  endfunction

  function automatic int row_lane(input int plane, input int b, input bit frame_mode);
    int segment;
    if (b >= 8) begin
      return -1;
    end
    segment = frame_mode ? b % 2 : b / 4;
    if (plane != 0) begin
      segment = segment + 2 * (plane - 1);
    end
    return 4 * (segment % GROUPS) + (frame_mode ? b / 2 : b % 4);
  endfunction

  // Lane results per band position. A position hears the lane of its column, and in the P array the
  // lanes of its row in a field and in a frame picture; a lane is listed once.
  logic       band_hit [3][16][20];
  logic [7:0] band_value [3][16][20];

  for (genvar p = 0; p < 3; p++) begin : g_result_plane
    for (genvar b = 0; b < 16; b++) begin : g_row
      for (genvar c = 0; c < ((p == 0) ? 20 : 12); c++) begin : g_column
        localparam int Position = p * 1024 + b * 32 + c;
        localparam int Lane0 = column_lane(p, c);
        localparam int Lane1 = row_lane(p, b, 1'b0);
        localparam int Lane2 = row_lane(p, b, 1'b1);
        logic [2:0] hit_lane;
        logic [7:0] hit_value [3];

        for (genvar n = 0; n < 3; n++) begin : g_source
          localparam int Lane = (n == 0) ? Lane0 : (n == 1) ? Lane1 : Lane2;
          localparam bit Repeat = (n == 1 && Lane1 == Lane0) || (n == 2 && (Lane2 == Lane0 || Lane2 == Lane1));

          if (Lane >= 0 && !Repeat) begin : g_lane
            localparam logic [3*SLOTS-1:0] P4 = result_mask(Lane, 0, Position);
            localparam logic [3*SLOTS-1:0] P5 = result_mask(Lane, 1, Position);
            localparam logic [3*SLOTS-1:0] Y0 = result_mask(Lane, 2, Position);
            localparam logic [3*SLOTS-1:0] Y1 = result_mask(Lane, 3, Position);
            localparam logic [3*SLOTS-1:0] Y2 = result_mask(Lane, 4, Position);
            localparam logic [3*SLOTS-1:0] Y3 = result_mask(Lane, 5, Position);
            logic [5:0] hit;

            assign hit[0] = lf_wr[Lane] & (|(put_loop[Lane/4] & P4));
            assign hit[1] = lf_wr[Lane] & (|(put_loop[Lane/4] & P5));
            assign hit[2] = ovl_wr[Lane] & (|(put_overlap[Lane/4] & Y0));
            assign hit[3] = ovl_wr[Lane] & (|(put_overlap[Lane/4] & Y1));
            assign hit[4] = ovl_wr[Lane] & (|(put_overlap[Lane/4] & Y2));
            assign hit[5] = ovl_wr[Lane] & (|(put_overlap[Lane/4] & Y3));
            assign hit_lane[n] = |hit;
            assign hit_value[n] = (hit[0] ? lf_pix[16*Lane +: 8] : 8'd0) |
                                  (hit[1] ? lf_pix[16*Lane+8 +: 8] : 8'd0) |
                                  (hit[2] ? ovl_pix[32*Lane +: 8] : 8'd0) |
                                  (hit[3] ? ovl_pix[32*Lane+8 +: 8] : 8'd0) |
                                  (hit[4] ? ovl_pix[32*Lane+16 +: 8] : 8'd0) |
                                  (hit[5] ? ovl_pix[32*Lane+24 +: 8] : 8'd0);
          end else begin : g_none
            assign hit_lane[n] = 1'b0;
            assign hit_value[n] = 8'd0;
          end
        end

        assign band_hit[p][b][c] = |hit_lane;
        assign band_value[p][b][c] = hit_value[0] | hit_value[1] | hit_value[2];
      end
    end
  end

  // Lanes can write only some band positions. Each of those has a clock gate of its own that opens for a
  // shift or a lane result. The other positions share a gate per column and block of rows that opens for a
  // shift, so that most shifts from one row into the next stay on one leaf net of the tree: they run from
  // flop to flop with no cell between, and a hop between two gated nets would need a hold delay.
  function automatic bit position_written(input int plane, input int b, input int column);
    int position;
    int lane;
    position = plane * 1024 + b * 32 + column;
    for (int n = 0; n < 3; n++) begin
      lane = (n == 0) ? column_lane(plane, column) : row_lane(plane, b, n == 2);
      if (lane >= 0) begin
        for (int f = 0; f < 6; f++) begin
          if (result_mask(lane, f, position) != '0) begin
            return 1'b1;
          end
        end
      end
    end
    return 1'b0;
  endfunction

  // Rows of a column under one shift gate: eight, or four in the wide columns, whose pixels have 10 bits
  function automatic int block_rows(input int plane, input int column);
    return wide_column(plane, column) ? 4 : 8;
  endfunction

  function automatic bit block_written(input int plane, input int column, input int block);
    for (int b = block * block_rows(plane, column); b < (block + 1) * block_rows(plane, column); b++) begin
      if (!position_written(plane, b, column)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Luma band. A shift moves every row up and clamps the wide columns where they leave b6; a lane result
  // is a final 8-bit value.
  logic [3:0] luma_shift_clock [20];

  for (genvar c = 0; c < 20; c++) begin : g_luma_shift
    for (genvar k = 0; k < 16 / block_rows(0, c); k++) begin : g_block
      if (!block_written(0, c, k)) begin : g_gate
        olf_clock_gate u_gate (
          .clk     (clk),
          .en      (luma_shift),
          .test_en (scan_en),
          .gclk    (luma_shift_clock[c][k])
        );
      end else begin : g_none
        assign luma_shift_clock[c][k] = 1'b0;
      end
    end
  end

  for (genvar b = 0; b < 16; b++) begin : g_luma_band

    for (genvar c = 0; c < 20; c++) begin : g_column
      localparam bit Wide = wide_column(0, c) && b >= 6;
      localparam bit Written = position_written(0, b, c);
      localparam bit Inverted = b % 2 == 1;
      logic [9:0] shifted;
      logic [9:0] next;
      logic       position_clock;
      logic [7:0] q;

      if (b == 15 && wide_column(0, c)) begin : g_entry_wide
        assign shifted = {luma_entry_high[luma_shift_e][wide_index(c)], luma_entry[luma_shift_e][c]};
      end else if (b == 15) begin : g_entry
        assign shifted = {2'b00, luma_entry[luma_shift_e][c]};
      end else if (Wide) begin : g_raw
        assign shifted = {luma_high[b+1][wide_index(c)], luma_band[b+1][c]};
      end else if (b == 5 && wide_column(0, c)) begin : g_clamp
        assign shifted = {2'b00, clamp({luma_high[6][wide_index(c)], luma_band[6][c]})};
      end else begin : g_plain
        assign shifted = {2'b00, luma_band[b+1][c]};
      end

      if (Written) begin : g_written
        olf_clock_gate u_gate (
          .clk     (clk),
          .en      (luma_shift | band_hit[0][b][c]),
          .test_en (scan_en),
          .gclk    (position_clock)
        );

        assign next = luma_shift ? shifted : {2'b00, band_value[0][b][c]};
      end else begin : g_shifted
        assign position_clock = luma_shift_clock[c][b/block_rows(0, c)];
        assign next = shifted;
      end

      assign luma_stored[b][c] = q;
      assign luma_band[b][c] = Inverted ? ~luma_stored[b][c] : luma_stored[b][c];

      always_ff @(posedge position_clock) begin
        q <= Inverted ? ~next[7:0] : next[7:0];
      end

      if (Wide) begin : g_wide
        logic [1:0] q_high;

        assign luma_high_stored[b][wide_index(c)] = q_high;
        assign luma_high[b][wide_index(c)] = Inverted ? ~luma_high_stored[b][wide_index(c)] :
                                                        luma_high_stored[b][wide_index(c)];

        always_ff @(posedge position_clock) begin
          q_high <= Inverted ? ~next[9:8] : next[9:8];
        end
      end
    end
  end

  logic [3:0] chroma_shift_clock [2][12];

  for (genvar p = 0; p < 2; p++) begin : g_chroma_shift
    for (genvar c = 0; c < 12; c++) begin : g_column
      for (genvar k = 0; k < 16 / block_rows(1, c); k++) begin : g_block
        if (!block_written(p + 1, c, k)) begin : g_gate
          olf_clock_gate u_gate (
            .clk     (clk),
            .en      (chroma_shift),
            .test_en (scan_en),
            .gclk    (chroma_shift_clock[p][c][k])
          );
        end else begin : g_none
          assign chroma_shift_clock[p][c][k] = 1'b0;
        end
      end
    end
  end

  for (genvar b = 0; b < 16; b++) begin : g_chroma_band
    for (genvar p = 0; p < 2; p++) begin : g_plane

      for (genvar c = 0; c < 12; c++) begin : g_column
        localparam bit Wide = wide_column(1, c) && b >= 6;
        localparam bit Written = position_written(p + 1, b, c);
        localparam bit Inverted = b % 2 == 1;
        logic [9:0] shifted;
        logic [9:0] next;
        logic       position_clock;
        logic [7:0] q;

        // Columns 0 to 3 of an entering row are columns 8 to 11 of the row leaving in the same shift,
        // which is the same window row of the step before.
        if (b == 15 && c < 4) begin : g_wrap
          assign shifted = {2'b00, chroma_band[0][p][8+c]};
        end else if (b == 15 && wide_column(1, c)) begin : g_entry_wide
          assign shifted = {chroma_entry_high[chroma_shift_e][p][c-7], chroma_entry[chroma_shift_e][p][c]};
        end else if (b == 15) begin : g_entry
          assign shifted = {2'b00, chroma_entry[chroma_shift_e][p][c]};
        end else if (Wide) begin : g_raw
          assign shifted = {chroma_high[b+1][p][c-7], chroma_band[b+1][p][c]};
        end else if (b == 5 && wide_column(1, c)) begin : g_clamp
          assign shifted = {2'b00, clamp({chroma_high[6][p][c-7], chroma_band[6][p][c]})};
        end else begin : g_plain
          assign shifted = {2'b00, chroma_band[b+1][p][c]};
        end

        if (Written) begin : g_written
          olf_clock_gate u_gate (
            .clk     (clk),
            .en      (chroma_shift | band_hit[p+1][b][c]),
            .test_en (scan_en),
            .gclk    (position_clock)
          );

          assign next = chroma_shift ? shifted : {2'b00, band_value[p+1][b][c]};
        end else begin : g_shifted
          assign position_clock = chroma_shift_clock[p][c][b/block_rows(1, c)];
          assign next = shifted;
        end

        assign chroma_stored[b][p][c] = q;
        assign chroma_band[b][p][c] = Inverted ? ~chroma_stored[b][p][c] : chroma_stored[b][p][c];

        always_ff @(posedge position_clock) begin
          q <= Inverted ? ~next[7:0] : next[7:0];
        end

        if (Wide) begin : g_wide
          logic [1:0] q_high;

          assign chroma_high_stored[b][p][c-7] = q_high;
          assign chroma_high[b][p][c-7] = Inverted ? ~chroma_high_stored[b][p][c-7] :
                                                     chroma_high_stored[b][p][c-7];

          always_ff @(posedge position_clock) begin
            q_high <= Inverted ? ~next[9:8] : next[9:8];
          end
        end
      end
    end
  end

endmodule

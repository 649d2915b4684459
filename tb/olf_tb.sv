// Top-level testbench of olf, checked against the case files in tests/cases
`timescale 1ns / 1ps

module olf_tb;

  // Sizes and limits
  localparam int IN_DEPTH = 1 << 17;
  localparam int OUT_DEPTH = 1 << 17;
  localparam int MAX_PICTURES = 64;
  localparam int MAX_ENTRIES = 256;
  localparam int MAX_FAULTS = 64;
  localparam int MAX_FAILURES = 10;
  localparam int STALL_LIMIT = 20000;
  localparam int SWEEP_OFFSETS = 144;
  localparam int SWEEP_WINDOWS = 8;
  localparam int BATCH_SIZE = 48;
  localparam int BATCH_LIMIT = 64;
  localparam int BEATS_PER_MB = 24;
  localparam int LATE_DELAY = 400;
  localparam int BACKLOG_OFFSETS = 128;
  localparam int BACKLOG_GAP = 2;
  localparam int BACKLOG_STALLS = 32;
  localparam int BACKLOG_HELD = 100;
  localparam int PICTURE_END_TRIALS = 5;
  localparam int PICTURE_END_FIRST = 160;
  localparam int PICTURE_END_STEP = 60;
  localparam int TILE_GAP = 4;
  localparam int QUEUE_OFFSETS = 5;
  localparam int QUEUE_TWO_OFFSET = 2;
  localparam int QUEUE_ONE_OFFSET = 14;
  localparam int QUEUE_SETTLE = 150;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_ERR_INFO = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h4F4C_4601;
  localparam logic [31:0] CONFIG_MASK = 32'h0033_7F7F;
  localparam logic [31:0] IRQ_MASK = 32'h0000_0007;
  localparam logic [31:0] ALL = 32'hFFFF_FFFF;
  localparam logic [31:0] CFG_TAKEN = 32'h1;
  localparam logic [31:0] PICTURE_DONE = 32'h2;
  localparam logic [31:0] INPUT_ERROR = 32'h4;

  // AHB-Lite codes
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] WORD = 3'b010;
  localparam real EDGE_LEAD = 0.05;

  // Output ready policies
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_SWEEP = 2;
  localparam int READY_BACKLOG = 3;
  localparam int READY_TILE_GAP = 4;

  // Input faults
  localparam int FAULT_FIRST_EXTRA = 1;
  localparam int FAULT_FIRST_MISSING = 2;
  localparam int FAULT_PICTURE_MISSING = 3;
  localparam int FAULT_PICTURE_INSIDE = 4;

  // Inputs change this long after the edge that decides them, so the design never samples a value
  // written in the same time step, whatever the simulator's order of processes.
  localparam real DRIVE_DELAY = 0.1;

  // Clocks
  real clk_period = 0.943;
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    string text;
    real high;
    if ($value$plusargs("period_ns=%s", text))
      clk_period = text.atoreal();
    high = $floor(clk_period * 500.0) / 1000.0;
    forever begin
      #(clk_period - high) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  // hclk runs at 2.5 ns with an odd offset so that its edges drift against clk.
  localparam real HCLK_PERIOD = 2.5;

  initial begin
    #(0.37);
    forever begin
      #(HCLK_PERIOD / 2.0) hclk = 1'b1;
      #(HCLK_PERIOD / 2.0) hclk = 1'b0;
    end
  end

  // Ports
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic pi_valid = 1'b0;
  logic pi_ready;
  logic [127:0] pi_data = '0;
  logic pi_first = 1'b0;
  logic [63:0] pi_side = '0;
  logic po_valid;
  logic po_ready = 1'b0;
  logic [127:0] po_data;
  logic [1:0] po_keep;
  logic [10:0] po_x;
  logic [10:0] po_y;
  logic po_chroma;
  logic po_last;
  logic hresetn = 1'b0;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = IDLE;
  logic hwrite = 1'b0;
  logic [2:0] hsize = WORD;
  logic [31:0] hwdata = '0;
  logic hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic irq;
  logic [15:0] scan_out;

  olf dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pi_valid  (pi_valid),
    .pi_ready  (pi_ready),
    .pi_data   (pi_data),
    .pi_first  (pi_first),
    .pi_side   (pi_side),
    .po_valid  (po_valid),
    .po_ready  (po_ready),
    .po_data   (po_data),
    .po_keep   (po_keep),
    .po_x      (po_x),
    .po_y      (po_y),
    .po_chroma (po_chroma),
    .po_last   (po_last),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .irq       (irq),
    .scan_en   (1'b0),
    .test_mode (test_mode),
    .scan_in   (16'h0000),
    .scan_out  (scan_out)
  );

  // Run settings
  string test_name = "";
  string case_dir = "tests/cases";
  int seed = 1;
  int valid_percent = 100;
  int ready_percent = 100;
  logic [31:0] in_random = 32'h1;
  logic [31:0] out_random = 32'h2;
  longint cycle_limit = 100000;

  // Verdict
  int failures = 0;

  task automatic finish_run();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic fail(input string message);
    failures++;
    $display("FAIL at %t: %s", $realtime, message);
    if (failures >= MAX_FAILURES)
      finish_run();
  endtask

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Cycle counters
  longint cycle = 0;
  longint hcycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge hclk)
    hcycle <= hcycle + 1;

  // Case data
  logic [191:0] in_words [IN_DEPTH];
  logic [191:0] out_words [OUT_DEPTH];
  int in_fill = 0;
  int out_fill = 0;

  int picture_count = 0;
  string picture_label [MAX_PICTURES];
  logic [31:0] picture_config [MAX_PICTURES];
  int picture_width [MAX_PICTURES];
  int picture_height [MAX_PICTURES];
  int picture_in_base [MAX_PICTURES];
  int picture_in_beats [MAX_PICTURES];
  int picture_out_base [MAX_PICTURES];
  int picture_out_beats [MAX_PICTURES];

  task automatic load_case(input string name, output int first, output int count);
    string path;
    string line;
    int fd;
    int in_beats;
    int out_beats;
    int first_number;
    int second_number;
    logic [31:0] config_word;
    int mb_count;
    int in_sum;
    int out_start;
    int out_index;
    int picture;

    first = picture_count;
    count = 0;

    // Beat counts
    path = {case_dir, "/", name, ".count"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    in_beats = -1;
    out_beats = -1;
    while ($fgets(line, fd) > 0) begin
      if (in_beats < 0 && $sscanf(line, "%d %d", first_number, second_number) == 2) begin
        in_beats = first_number;
        out_beats = second_number;
      end
    end
    $fclose(fd);
    if (in_beats <= 0 || out_beats <= 0) begin
      fail($sformatf("%s holds no beat counts", path));
      return;
    end
    if (in_fill + in_beats > IN_DEPTH || out_fill + out_beats > OUT_DEPTH) begin
      fail($sformatf("case %s does not fit the bench memories", name));
      return;
    end

    // One line per picture
    path = {case_dir, "/", name, ".cfg"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    in_sum = 0;
    while ($fgets(line, fd) > 0) begin
      if ($sscanf(line, "%h %d", config_word, mb_count) == 2) begin
        if (picture_count >= MAX_PICTURES) begin
          fail("too many pictures for the bench tables");
          $fclose(fd);
          return;
        end
        picture = picture_count;
        picture_label[picture] = $sformatf("%s#%0d", name, count);
        picture_config[picture] = config_word;
        picture_width[picture] = int'(config_word[6:0]) + 1;
        picture_height[picture] = int'(config_word[14:8]) + 1;
        picture_in_base[picture] = in_fill + in_sum;
        picture_in_beats[picture] = mb_count * BEATS_PER_MB;
        if (mb_count != picture_width[picture] * picture_height[picture])
          fail($sformatf("%s: CONFIG %08h does not give %0d macroblocks", picture_label[picture], config_word, mb_count));
        in_sum += mb_count * BEATS_PER_MB;
        picture_count++;
        count++;
      end
    end
    $fclose(fd);
    if (count == 0 || in_sum != in_beats) begin
      fail($sformatf("%s lists %0d input beats, %s.count says %0d", path, in_sum, name, in_beats));
      return;
    end

    // Beats, split into pictures at po_last
    $readmemh({case_dir, "/", name, ".in.hex"}, in_words, in_fill, in_fill + in_beats - 1);
    $readmemh({case_dir, "/", name, ".out.hex"}, out_words, out_fill, out_fill + out_beats - 1);
    out_start = out_fill;
    picture = first;
    for (out_index = out_fill; out_index < out_fill + out_beats; out_index++) begin
      if ($isunknown(out_words[out_index])) begin
        fail($sformatf("%s.out.hex has fewer than %0d words", name, out_beats));
        return;
      end
      if (out_words[out_index][129]) begin
        if (picture < first + count) begin
          picture_out_base[picture] = out_start;
          picture_out_beats[picture] = out_index + 1 - out_start;
        end
        picture++;
        out_start = out_index + 1;
      end
    end
    if (picture != first + count || out_start != out_fill + out_beats) begin
      fail($sformatf("%s.out.hex ends %0d pictures with po_last, %s.cfg lists %0d", name, picture - first, name, count));
      return;
    end
    for (int index = in_fill; index < in_fill + in_beats; index++) begin
      if ($isunknown(in_words[index])) begin
        fail($sformatf("%s.in.hex has fewer than %0d words", name, in_beats));
        return;
      end
    end
    in_fill += in_beats;
    out_fill += out_beats;
  endtask

  function automatic int macroblocks(input int picture);
    return picture_width[picture] * picture_height[picture];
  endfunction

  function automatic int smallest_picture(input int first, input int count, input int minimum);
    int best;
    best = -1;
    for (int picture = first; picture < first + count; picture++) begin
      if (macroblocks(picture) >= minimum && (best < 0 || macroblocks(picture) < macroblocks(best)))
        best = picture;
    end
    return best;
  endfunction

  // Schedule of pictures sent in this run
  int entry_count = 0;
  int entry_picture [MAX_ENTRIES];
  bit entry_writes_config [MAX_ENTRIES];
  int entry_ready_mode [MAX_ENTRIES];
  bit config_ready [MAX_ENTRIES];
  bit entry_late [MAX_ENTRIES];
  int entry_hold [MAX_ENTRIES];

  task automatic add_entry(input int picture, input bit writes_config, input int ready_mode);
    if (picture < 0) begin
      fail("no suitable picture in the case files for this run");
      return;
    end
    if (entry_count >= MAX_ENTRIES) begin
      fail("schedule too long");
      return;
    end
    entry_picture[entry_count] = picture;
    entry_writes_config[entry_count] = writes_config;
    entry_ready_mode[entry_count] = ready_mode;
    config_ready[entry_count] = 1'b0;
    entry_late[entry_count] = 1'b0;
    entry_hold[entry_count] = -1;
    entry_count++;
  endtask

  // Cases read by this run, all loaded before it starts
  localparam int MAX_CASES = 8;
  int case_total = 0;
  string case_name [MAX_CASES];
  int case_first [MAX_CASES];
  int case_count [MAX_CASES];

  task automatic plan_cases();
    case (test_name)
      "workload": case_name[0] = "workload";
      "stalls", "sweep", "backlog": begin
        case_name[0] = "frame_mixed";
        case_name[1] = "field_pair";
        case_name[2] = "small_pictures";
      end
      "pictures", "config_set": begin
        case_name[0] = "field_pair";
        case_name[1] = "geometry_change";
      end
      "input_errors": begin
        case_name[0] = "geometry_change";
        case_name[1] = "small_pictures";
      end
      "core_reset", "bus_reset": begin
        case_name[0] = "frame_mixed";
        case_name[1] = "geometry_change";
        case_name[2] = "small_pictures";
      end
      "registers": case_name[0] = "width1";
      "widths": begin
        case_name[0] = "width1";
        case_name[1] = "width128";
      end
      "patterns": begin
        case_name[0] = "o1_pattern";
        case_name[1] = "o2_pattern";
        case_name[2] = "corner_above_left";
        case_name[3] = "intra_overlap";
        case_name[4] = "overlap_clamp";
        case_name[5] = "d3_pattern";
      end
      default: ;
    endcase
    while (case_total < MAX_CASES && case_name[case_total] != "")
      case_total++;
  endtask

  function automatic int case_named(input string name);
    for (int index = 0; index < case_total; index++) begin
      if (case_name[index] == name)
        return index;
    end
    return -1;
  endfunction

  function automatic int first_of(input string name);
    return case_named(name) < 0 ? 0 : case_first[case_named(name)];
  endfunction

  function automatic int count_of(input string name);
    return case_named(name) < 0 ? 0 : case_count[case_named(name)];
  endfunction

  task automatic add_case(input string name, input int ready_mode);
    for (int picture = first_of(name); picture < first_of(name) + count_of(name); picture++)
      add_entry(picture, 1'b1, ready_mode);
  endtask

  // Input faults
  int fault_count = 0;
  int fault_entry [MAX_FAULTS];
  int fault_kind [MAX_FAULTS];
  int fault_mb [MAX_FAULTS];
  int fault_beat [MAX_FAULTS];

  task automatic add_fault(input int entry, input int kind, input int mb, input int beat);
    fault_entry[fault_count] = entry;
    fault_kind[fault_count] = kind;
    fault_mb[fault_count] = mb;
    fault_beat[fault_count] = beat;
    fault_count++;
  endtask

  // Core reset
  longint core_reset_begin = 0;
  longint core_reset_end = 12;
  int restart_entry = 0;

  function automatic bit core_reset_held(input longint at);
    return at >= core_reset_begin && at < core_reset_end;
  endfunction

  // Edges at which the ports must show the reset state. rst_n falls just after the edge numbered
  // core_reset_begin, the flops clear on the next edge, and the bench sees that one edge later. After
  // rst_n rises, the two synchronizer flops hold the core in reset for two more edges.
  // The port reset gates pi_ready and po_valid as soon as rst_n falls, so after power-up the bench sees
  // them low one edge after the fall. With test_mode high across the release, rst_n bypasses the
  // synchronizers and the ports may rise one edge after rst_n does.
  bit core_reset_in_test_mode = 1'b0;

  function automatic bit core_reset_visible(input longint at);
    return at >= core_reset_begin + ((core_reset_begin == 0) ? 2 : 1)
        && at <= core_reset_end + (core_reset_in_test_mode ? 1 : 3);
  endfunction

  always @(posedge clk)
    rst_n <= #(DRIVE_DELAY) !core_reset_held(cycle);

  always @(posedge clk)
    test_mode <= #(DRIVE_DELAY) core_reset_in_test_mode && cycle >= core_reset_begin && cycle < core_reset_end + 6;

  // Output held from a picture's last input beat
  longint hold_begin = 0;
  longint hold_end = 0;

  // Pixel input
  int in_entry = 0;
  int in_beat = 0;
  longint in_progress = 0;
  longint in_first_cycle = -1;
  int gate_entry = -1;
  int gate_beat = 0;
  int gate_released = -1;
  longint gate_accept_cycle = -1;

  always @(posedge clk) begin
    int entry;
    int beat;
    int picture;
    logic [191:0] word;
    logic first;
    logic [63:0] side;
    bit offer;

    entry = in_entry;
    beat = in_beat;

    if (pi_valid === 1'b1 && pi_ready === 1'b1) begin
      if (in_first_cycle < 0)
        in_first_cycle <= cycle;
      in_progress <= cycle;
      if (entry == gate_entry && beat == gate_released)
        gate_accept_cycle <= cycle;
      beat++;
      if (beat == picture_in_beats[entry_picture[entry]]) begin
        if (entry_hold[entry] >= 0) begin
          hold_begin <= cycle;
          hold_end <= cycle + entry_hold[entry];
        end
        entry++;
        beat = 0;
      end
    end

    if (cycle == core_reset_begin && cycle != 0) begin
      entry = restart_entry;
      beat = 0;
    end
    in_entry <= entry;
    in_beat <= beat;

    if (core_reset_held(cycle)) begin
      pi_valid <= #(DRIVE_DELAY) 1'b0;
    end else if (pi_valid === 1'b1 && pi_ready !== 1'b1) begin
      // beat not taken: hold it
    end else begin
      offer = entry < entry_count && config_ready[entry] && !(entry == gate_entry && beat >= gate_beat);
      if (offer && valid_percent < 100) begin
        in_random = next_random(in_random);
        offer = (in_random % 100) < valid_percent;
      end
      if (offer) begin
        picture = entry_picture[entry];
        word = in_words[picture_in_base[picture] + beat];
        first = (beat % BEATS_PER_MB) == 0;
        side = word[191:128];
        for (int index = 0; index < fault_count; index++) begin
          if (fault_entry[index] == entry && fault_mb[index] == beat / BEATS_PER_MB) begin
            case (fault_kind[index])
              FAULT_FIRST_EXTRA: if (beat % BEATS_PER_MB == fault_beat[index]) first = 1'b1;
              FAULT_FIRST_MISSING: if (beat % BEATS_PER_MB == 0) first = 1'b0;
              FAULT_PICTURE_MISSING: if (beat % BEATS_PER_MB == 0) side[7] = 1'b0;
              FAULT_PICTURE_INSIDE: if (beat % BEATS_PER_MB == 0) side[7] = 1'b1;
              default: ;
            endcase
          end
        end
        pi_valid <= #(DRIVE_DELAY) 1'b1;
        pi_data <= #(DRIVE_DELAY) word[127:0];
        pi_side <= #(DRIVE_DELAY) side;
        pi_first <= #(DRIVE_DELAY) first;
      end else begin
        pi_valid <= #(DRIVE_DELAY) 1'b0;
      end
    end
  end

  // Pixel output
  int out_entry = 0;
  int out_beat = 0;
  int out_gate_entry = -1;
  int out_gate_beat = 0;
  longint out_progress = 0;
  longint out_last_cycle = 0;
  bit held_valid = 1'b0;
  logic [153:0] held_word = '0;
  bit previous_luma = 1'b0;
  logic [10:0] previous_x = '0;
  logic [1:0] previous_keep = '0;
  int tiles = 0;
  longint x0_tile_cycle [4];
  int x0_tiles = 0;
  longint window_begin [SWEEP_WINDOWS];
  longint window_end [SWEEP_WINDOWS];
  int picture_tile = 0;

  // Long output stalls
  longint backlog_begin = 0;
  longint backlog_end = 0;
  int backlog_stalls = 0;
  int backlog_since = 0;
  int backlog_held = 0;
  int backlog_row_end [2] = '{0, 0};
  int backlog_last_row [2] = '{0, 0};

  // Gap before each tile's last beat. po_ready stays low for TILE_GAP cycles once a tile's penultimate beat
  // is taken, so the tile leaves the queue with its last beat in the output register and the next tile's
  // first reads wait.
  longint gap_end = 0;

  function automatic bit tile_final(input int picture, input int beat);
    logic [191:0] word;
    logic [191:0] next;
    if (beat >= picture_out_beats[picture])
      return 1'b0;
    if (beat + 1 == picture_out_beats[picture])
      return 1'b1;
    word = out_words[picture_out_base[picture] + beat];
    next = out_words[picture_out_base[picture] + beat + 1];
    return !next[128] && (word[128] || word[142:130] != next[142:130]);
  endfunction

  function automatic bit in_backlog(input longint at);
    return at >= backlog_begin && at < backlog_end;
  endfunction

  initial begin
    for (int index = 0; index < SWEEP_WINDOWS; index++) begin
      window_begin[index] = 0;
      window_end[index] = 0;
    end
    for (int index = 0; index < 4; index++)
      x0_tile_cycle[index] = 0;
  end

  function automatic bit in_window(input longint at);
    for (int index = 0; index < SWEEP_WINDOWS; index++) begin
      if (at >= window_begin[index] && at < window_end[index])
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic string describe(input logic [153:0] word);
    return $sformatf("data=%032h keep=%b x=%0d y=%0d chroma=%b last=%b",
                     word[127:0], word[131:130], word[142:132], word[153:143], word[128], word[129]);
  endfunction

  always @(posedge clk) begin
    logic [153:0] seen;
    logic [153:0] expected;
    int entry;
    int beat;
    int picture;
    int mode;
    int slot;
    bit tile_start;
    int tile;
    int across;
    bit field;

    seen = {po_y, po_x, po_keep, po_last, po_chroma, po_data};
    entry = out_entry;
    beat = out_beat;

    if (core_reset_visible(cycle) && (pi_ready !== 1'b0 || po_valid !== 1'b0))
      fail($sformatf("core in reset: expected pi_ready=0 po_valid=0, seen pi_ready=%b po_valid=%b", pi_ready, po_valid));

    if (cycle > core_reset_end + 1 && ($isunknown(po_valid) || $isunknown(pi_ready)))
      fail($sformatf("unknown handshake output: pi_ready=%b po_valid=%b", pi_ready, po_valid));

    if (held_valid && !(cycle >= core_reset_begin && cycle <= core_reset_end + 1)) begin
      if (po_valid !== 1'b1)
        fail($sformatf("po_valid fell before the beat was taken (%s)", describe(held_word)));
      else if (seen !== held_word)
        fail($sformatf("beat changed while po_ready was low: expected %s, seen %s", describe(held_word), describe(seen)));
    end
    held_valid <= po_valid === 1'b1 && po_ready !== 1'b1;
    held_word <= seen;

    if (po_valid === 1'b1 && po_ready === 1'b1) begin
      out_progress <= cycle;
      if (entry >= entry_count) begin
        fail($sformatf("extra output beat after the last expected one: %s", describe(seen)));
      end else begin
        picture = entry_picture[entry];
        expected = out_words[picture_out_base[picture] + beat][153:0];
        if (seen !== expected)
          fail($sformatf("%s beat %0d: expected %s, seen %s", picture_label[picture], beat, describe(expected), describe(seen)));

        tile_start = !po_chroma && (beat == 0 || !previous_luma || po_x != previous_x || po_keep != previous_keep);
        previous_luma <= !po_chroma;
        previous_x <= po_x;
        previous_keep <= po_keep;
        if (tile_start) begin
          if (entry == 0 && po_keep == 2'b10) begin
            if (x0_tiles < 4)
              x0_tile_cycle[x0_tiles] <= cycle;
            x0_tiles <= x0_tiles + 1;
          end
          if (entry_ready_mode[entry] == READY_SWEEP) begin
            slot = tiles % SWEEP_WINDOWS;
            window_begin[slot] <= cycle + (tiles * 11) % SWEEP_OFFSETS;
            window_end[slot] <= cycle + (tiles * 11) % SWEEP_OFFSETS + 6 + 9 * (tiles % 5);
          end
          tiles <= tiles + 1;

          // Long stalls, at least BACKLOG_GAP tiles apart. The offset steps by 37 of 128 cycles, so the stalls
          // fall across every part of a step (92 to 122 cycles), and each lasts 300 to 666 cycles.
          tile = beat == 0 ? 0 : picture_tile;
          picture_tile <= tile + 1;
          if (entry_ready_mode[entry] == READY_BACKLOG) begin
            if (cycle >= backlog_end && backlog_since + 1 >= BACKLOG_GAP) begin
              across = picture_width[picture] + 1;
              field = picture_config[picture][20];
              backlog_begin <= cycle + (backlog_stalls * 37) % BACKLOG_OFFSETS;
              backlog_end <= cycle + (backlog_stalls * 37) % BACKLOG_OFFSETS + 300 + 61 * (backlog_stalls % 7);
              backlog_stalls <= backlog_stalls + 1;
              backlog_since <= 0;
              if (tile % across == across - 1)
                backlog_row_end[field] <= backlog_row_end[field] + 1;
              if (tile / across == picture_height[picture])
                backlog_last_row[field] <= backlog_last_row[field] + 1;
            end else begin
              backlog_since <= backlog_since + 1;
            end
          end
        end

        beat++;
        if (entry_ready_mode[entry] == READY_TILE_GAP && tile_final(picture, beat))
          gap_end <= cycle + TILE_GAP;
        if (beat == picture_out_beats[picture]) begin
          entry++;
          beat = 0;
          out_last_cycle <= cycle;
        end
      end
    end

    if (cycle == core_reset_begin && cycle != 0) begin
      entry = restart_entry;
      beat = 0;
    end
    out_entry <= entry;
    out_beat <= beat;

    if (core_reset_held(cycle) || (entry == out_gate_entry && beat >= out_gate_beat)
        || (cycle >= hold_begin && cycle < hold_end) || cycle < gap_end) begin
      po_ready <= #(DRIVE_DELAY) 1'b0;
    end else begin
      mode = entry < entry_count ? entry_ready_mode[entry] : READY_ALWAYS;
      case (mode)
        READY_RANDOM: begin
          out_random = next_random(out_random);
          po_ready <= #(DRIVE_DELAY) (out_random % 100) < ready_percent;
        end
        READY_SWEEP: po_ready <= #(DRIVE_DELAY) !in_window(cycle);
        READY_BACKLOG: po_ready <= #(DRIVE_DELAY) !in_backlog(cycle);
        default: po_ready <= #(DRIVE_DELAY) 1'b1;
      endcase
    end
  end

  // Stalls that backed the input up
  longint held_since = -1;
  bit held_counted = 1'b0;

  always @(posedge clk) begin
    if (!in_backlog(cycle)) begin
      held_since <= -1;
      held_counted <= 1'b0;
    end else if (pi_valid !== 1'b1 || pi_ready !== 1'b0) begin
      held_since <= -1;
    end else if (held_since < 0) begin
      held_since <= cycle;
    end else if (!held_counted && cycle - held_since >= BACKLOG_HELD) begin
      backlog_held <= backlog_held + 1;
      held_counted <= 1'b1;
    end
  end

  // Watchdog
  always @(posedge clk) begin
    longint progress;
    progress = in_progress > out_progress ? in_progress : out_progress;
    if (progress < core_reset_end)
      progress = core_reset_end;
    if (cycle > cycle_limit) begin
      fail($sformatf("run exceeded %0d cycles", cycle_limit));
      finish_run();
    end
    if (out_entry < entry_count && config_ready[out_entry] && cycle - progress > STALL_LIMIT) begin
      fail($sformatf("no pixel beat for %0d cycles with %s beat %0d outstanding",
                     STALL_LIMIT, picture_label[entry_picture[out_entry]], out_beat));
      finish_run();
    end
  end

  // AHB reset and the other slave on the bus
  longint bus_reset_begin = 0;
  longint bus_reset_end = 6;

  always @(posedge hclk)
    hresetn <= #(DRIVE_DELAY) !(hcycle >= bus_reset_begin && hcycle < bus_reset_end);

  always @(posedge hclk) begin
    if (hcycle >= bus_reset_begin + 2 && hcycle <= bus_reset_end) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("hresetn low: expected hreadyout=1 hresp=0, seen hreadyout=%b hresp=%b", hreadyout, hresp));
      if (hcycle >= bus_reset_begin + 3 && irq !== 1'b0)
        fail($sformatf("hresetn low: expected irq=0, seen %b", irq));
    end
  end

  // A second slave with wait states, so that olf sees hready low in its own address phase.
  int other_wait_states = 3;
  logic other_data_phase = 1'b0;
  int other_count = 0;
  logic other_ready;
  logic hresp_seen;
  logic [31:0] hrdata_seen;

  always @(posedge hclk) begin
    if (!hresetn) begin
      other_data_phase <= 1'b0;
      other_count <= 0;
    end else if (hready === 1'b1) begin
      other_data_phase <= hsel === 1'b0 && htrans[1];
      other_count <= other_wait_states;
    end else if (other_data_phase && other_count > 0) begin
      other_count <= other_count - 1;
    end
  end

  assign other_ready = !(other_data_phase && other_count > 0);
  assign hready = other_data_phase ? other_ready : hreadyout;
  assign hresp_seen = other_data_phase ? 1'b0 : hresp;
  assign hrdata_seen = other_data_phase ? 32'h0 : hrdata;

  // AHB master: a batch of transfers with each address phase beside the previous data phase
  typedef struct packed {
    logic        select;
    logic [1:0]  trans;
    logic        write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] wdata;
  } ahb_request_t;

  ahb_request_t batch_request [BATCH_LIMIT];
  logic [31:0] batch_rdata [BATCH_LIMIT];
  int batch_waits [BATCH_LIMIT];
  logic batch_error_wait [BATCH_LIMIT];
  logic batch_error [BATCH_LIMIT];
  bit batch_olf_stalled;

  function automatic ahb_request_t request(input logic select, input logic [1:0] trans, input logic write,
                                           input logic [11:0] address, input logic [2:0] size, input logic [31:0] wdata);
    ahb_request_t value;
    value.select = select;
    value.trans = trans;
    value.write = write;
    value.address = address;
    value.size = size;
    value.wdata = wdata;
    return value;
  endfunction

  task automatic drive_address(input int index);
    if (index < 0) begin
      hsel <= #(DRIVE_DELAY) 1'b0;
      htrans <= #(DRIVE_DELAY) IDLE;
      haddr <= #(DRIVE_DELAY) 12'h000;
      hwrite <= #(DRIVE_DELAY) 1'b0;
      hsize <= #(DRIVE_DELAY) WORD;
    end else begin
      hsel <= #(DRIVE_DELAY) batch_request[index].select;
      htrans <= #(DRIVE_DELAY) batch_request[index].trans;
      haddr <= #(DRIVE_DELAY) batch_request[index].address;
      hwrite <= #(DRIVE_DELAY) batch_request[index].write;
      hsize <= #(DRIVE_DELAY) batch_request[index].size;
    end
  endtask

  // One process runs every batch; callers only post the count and wait. This keeps the bus loop out of
  // each call site, which would otherwise be copied into the caller by the simulator's compiler.
  int batch_count = 0;
  event batch_start;
  event batch_finish;

  task automatic run_batch(input int count);
    batch_count = count;
    -> batch_start;
    @(batch_finish);
  endtask

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  initial begin
    int address;
    int data;
    int stalls;
    longint first_address_ps;
    forever begin
      @(batch_start);
      for (int index = 0; index < batch_count; index++) begin
        batch_rdata[index] = 'x;
        batch_waits[index] = 0;
        batch_error_wait[index] = 1'b0;
        batch_error[index] = 1'b0;
      end
      batch_olf_stalled = 1'b0;
      address = batch_count > 0 ? 0 : -1;
      data = -1;
      stalls = 0;

      // A batch started less than DRIVE_DELAY before an hclk edge has its first address on the bus only after
      // that edge, so the edge does not end an address phase.
      drive_address(address);
      first_address_ps = now_ps() + longint'(DRIVE_DELAY * 1000.0 + 0.5);
      while (address >= 0 || data >= 0) begin
        @(posedge hclk);
        if (now_ps() <= first_address_ps)
          continue;
        if (hready === 1'b1) begin
          if (data >= 0) begin
            batch_rdata[data] = hrdata_seen;
            batch_error[data] = hresp_seen;
          end
          data = address;
          address = (address >= 0 && address + 1 < batch_count) ? address + 1 : -1;
          drive_address(address);
          hwdata <= #(DRIVE_DELAY) data >= 0 ? batch_request[data].wdata : 32'hDEAD_BEEF;
          stalls = 0;
        end else begin
          if (data >= 0) begin
            batch_waits[data]++;
            if (hresp_seen === 1'b1)
              batch_error_wait[data] = 1'b1;
          end
          if (other_data_phase && hreadyout !== 1'b1)
            batch_olf_stalled = 1'b1;
          stalls++;
          if (stalls > 64) begin
            fail("AHB transfer never completed");
            finish_run();
          end
        end
      end
      -> batch_finish;
    end
  end

  function automatic string response_text(input int index);
    return $sformatf("%0d wait cycles, hresp %b in the wait, hresp %b at the end",
                     batch_waits[index], batch_error_wait[index], batch_error[index]);
  endfunction

  task automatic check_okay(input int index, input string label);
    if (batch_waits[index] != 0 || batch_error[index] !== 1'b0)
      fail($sformatf("%s: expected OKAY with no wait state, seen %s", label, response_text(index)));
  endtask

  task automatic check_error(input int index, input string label);
    if (batch_waits[index] != 1 || batch_error_wait[index] !== 1'b1 || batch_error[index] !== 1'b1)
      fail($sformatf("%s: expected the two-cycle ERROR response, seen %s", label, response_text(index)));
  endtask

  // Register accesses, also run by one process
  localparam int OPERATION_WRITE = 0;
  localparam int OPERATION_READ = 1;
  localparam int OPERATION_EXPECT = 2;
  localparam int OPERATION_POLL = 3;

  int operation_kind = 0;
  logic [11:0] operation_address = '0;
  logic [31:0] operation_data = '0;
  logic [31:0] operation_mask = '0;
  logic [31:0] operation_value = '0;
  string operation_label = "";
  event operation_start;
  event operation_finish;

  task automatic register_operation(input int kind, input logic [11:0] address, input logic [31:0] data,
                                    input logic [31:0] mask, input string label);
    operation_kind = kind;
    operation_address = address;
    operation_data = data;
    operation_mask = mask;
    operation_label = label;
    -> operation_start;
    @(operation_finish);
  endtask

  initial begin
    longint start;
    longint progress;
    bit done;
    forever begin
      @(operation_start);
      start = cycle;
      done = 1'b0;
      while (!done) begin
        batch_request[0] = request(1'b1, NONSEQ, operation_kind == OPERATION_WRITE, operation_address, WORD, operation_data);
        run_batch(1);
        if (operation_kind == OPERATION_WRITE)
          check_okay(0, $sformatf("write of %08h to %03h", operation_data, operation_address));
        else
          check_okay(0, $sformatf("read of %03h", operation_address));
        operation_value = batch_rdata[0];
        done = 1'b1;
        if (operation_kind == OPERATION_EXPECT && (operation_value & operation_mask) !== (operation_data & operation_mask))
          fail($sformatf("%s: register %03h expected %08h under mask %08h, seen %08h",
                         operation_label, operation_address, operation_data, operation_mask, operation_value));

        // Polling goes on while pixels move and gives up after a stall as long as the watchdog's
        if (operation_kind == OPERATION_POLL && (operation_value & operation_mask) !== (operation_data & operation_mask)) begin
          done = 1'b0;
          progress = in_progress > out_progress ? in_progress : out_progress;
          if (progress < start)
            progress = start;
          if (cycle - progress > STALL_LIMIT) begin
            fail($sformatf("%s: register %03h never reached %08h under mask %08h (last %08h)",
                           operation_label, operation_address, operation_data, operation_mask, operation_value));
            finish_run();
          end
          repeat (4) @(posedge hclk);
        end
      end
      -> operation_finish;
    end
  end

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    register_operation(OPERATION_WRITE, address, data, 32'h0, "");
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    register_operation(OPERATION_READ, address, 32'h0, 32'h0, "");
    data = operation_value;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask, input string label);
    register_operation(OPERATION_EXPECT, address, expected, mask, label);
  endtask

  task automatic wait_register(input logic [11:0] address, input logic [31:0] mask,
                               input logic [31:0] expected, input string label);
    register_operation(OPERATION_POLL, address, expected, mask, label);
  endtask

  task automatic expect_irq(input logic expected, input string label);
    if (irq !== expected)
      fail($sformatf("%s: expected irq=%b, seen %b", label, expected, irq));
  endtask

  task automatic wait_outputs(input int entries);
    while (out_entry < entries)
      @(posedge clk);
  endtask

  task automatic wait_released();
    while (cycle <= core_reset_end + 2 || hcycle <= bus_reset_end)
      @(posedge hclk);
  endtask

  // Software side of one picture
  task automatic configure_now(input int entry);
    write_register(ADDR_CONFIG, picture_config[entry_picture[entry]]);
    expect_register(ADDR_STATUS, 32'h0, 32'h3, "STATUS after a CONFIG write, before the copy");
    config_ready[entry] = 1'b1;
  endtask

  task automatic configure(input int entry);
    wait_register(ADDR_STATUS, 32'h1, 32'h1, $sformatf("cfg_free before the CONFIG write for %s", picture_label[entry_picture[entry]]));
    configure_now(entry);
  endtask

  task automatic take_config(input int entry, input bit clear);
    wait_register(ADDR_IRQ_STATUS, CFG_TAKEN, CFG_TAKEN, $sformatf("cfg_taken for %s", picture_label[entry_picture[entry]]));
    expect_register(ADDR_STATUS, 32'h1, 32'h1, "STATUS.cfg_free after cfg_taken");
    if (clear)
      write_register(ADDR_IRQ_STATUS, CFG_TAKEN);
  endtask

  task automatic expect_pictures_done(input int count, input string label);
    wait_register(ADDR_STATUS, 32'hFFFF_0000, count << 16, label);
  endtask

  // Late CONFIG write: the picture is offered first, and the copy must wait for the write
  task automatic configure_late(input int entry);
    string label;
    longint start;
    label = picture_label[entry_picture[entry]];
    config_ready[entry] = 1'b1;
    while (in_entry < entry)
      @(posedge clk);
    wait_register(ADDR_STATUS, 32'h3, 32'h3, $sformatf("cfg_waiting for %s before its CONFIG write", label));
    start = cycle;
    while (cycle < start + LATE_DELAY) begin
      expect_register(ADDR_STATUS, 32'h3, 32'h3, $sformatf("STATUS while %s waits for CONFIG", label));
      repeat (20)
        @(posedge hclk);
    end
    expect_register(ADDR_IRQ_STATUS, 32'h0, CFG_TAKEN, $sformatf("cfg_taken while %s waits for CONFIG", label));
    if (in_entry != entry || in_beat > 2 * BEATS_PER_MB)
      fail($sformatf("%s took input beyond two macroblocks with no CONFIG written (picture %0d, beat %0d)",
                     label, in_entry, in_beat));
    if (out_entry > entry || (out_entry == entry && out_beat > 0))
      fail($sformatf("%s sent output before its CONFIG was written", label));
    write_register(ADDR_CONFIG, picture_config[entry_picture[entry]]);
  endtask

  task automatic run_schedule();
    for (int entry = 0; entry < entry_count; entry++) begin
      if (entry_late[entry]) begin
        configure_late(entry);
        take_config(entry, 1'b1);
      end else if (entry_writes_config[entry]) begin
        configure(entry);
        take_config(entry, 1'b1);
      end else begin
        config_ready[entry] = 1'b1;
      end
    end
    wait_outputs(entry_count);
    expect_pictures_done(entry_count, "pictures completed");
    expect_register(ADDR_IRQ_STATUS, PICTURE_DONE, PICTURE_DONE | INPUT_ERROR, "IRQ_STATUS after the last picture");
  endtask

  function automatic longint work_cycles();
    longint total;
    total = 0;
    for (int entry = 0; entry < entry_count; entry++)
      total += 1000 * longint'(macroblocks(entry_picture[entry])) + 4000;
    return total + 50000;
  endfunction

  // Runs

  task automatic test_workload();
    add_case("workload", READY_ALWAYS);
    if (failures > 0)
      return;
    if (picture_height[entry_picture[0]] < 2) begin
      fail("the workload picture needs two macroblock rows for the row-steady figure");
      return;
    end
    cycle_limit = work_cycles();
    wait_released();
    run_schedule();
    if (x0_tiles < 3) begin
      fail($sformatf("no cycles_per_mb figure: only %0d first-column tiles seen", x0_tiles));
      return;
    end
    $display("FIGURE cycles_per_mb %0.2f",
             real'(x0_tile_cycle[2] - x0_tile_cycle[1]) / real'(picture_width[entry_picture[0]]));
    $display("FIGURE cycles %0d", out_last_cycle - in_first_cycle);
  endtask

  task automatic test_stalls();
    valid_percent = 60;
    ready_percent = 55;
    add_case("frame_mixed", READY_RANDOM);
    add_case("field_pair", READY_RANDOM);
    if (failures > 0)
      return;
    entry_late[entry_count - 1] = 1'b1;
    cycle_limit = 3 * work_cycles();
    wait_released();
    run_schedule();

    // The queue sweep is the same for every seed, so it runs in one of the stalls runs only
    if (seed == 1)
      stalls_queue();
  endtask

  // A push and a pop in one cycle. A step is held at its start by its macroblock's last input beat, and the head
  // tile of the write-back queue, complete in a store that the step does not touch, by the output at its
  // penultimate beat. The bench lets both go, the output a swept number of cycles after the input. With two
  // tiles queued the step is the first of a picture's second row and the head the tile before the row-end flush.
  // With one, the step is the next picture's first and the head the last tile of a picture one macroblock wide.
  task automatic hold_step_and_head(input int entry, input int in_beat_held, input int out_beat_held);
    int picture;
    picture = entry_picture[entry];
    gate_entry = entry + (in_beat_held >= picture_in_beats[picture] ? 1 : 0);
    gate_beat = in_beat_held % picture_in_beats[picture];
    out_gate_entry = entry;
    out_gate_beat = out_beat_held;
  endtask

  task automatic release_step_and_head(input int entry, input int offset);
    while (!(in_entry == gate_entry && in_beat == gate_beat && out_entry == entry && out_beat == out_gate_beat
             && po_valid === 1'b1))
      @(posedge clk);
    repeat (QUEUE_SETTLE)
      @(posedge clk);
    #(DRIVE_DELAY);
    gate_beat = picture_in_beats[entry_picture[gate_entry]];
    repeat (offset)
      @(posedge clk);
    #(DRIVE_DELAY);
    out_gate_entry = -1;
  endtask

  function automatic int tile_end_beat(input int picture, input int tile);
    int seen;
    seen = 0;
    for (int beat = 0; beat < picture_out_beats[picture]; beat++) begin
      if (tile_final(picture, beat)) begin
        if (seen == tile)
          return beat;
        seen++;
      end
    end
    return -1;
  endfunction

  task automatic stalls_queue();
    int wide;
    int narrow;
    int first_entry;
    int entry;
    wide = first_of("small_pictures") + 5;
    narrow = first_of("small_pictures") + 1;
    if (picture_width[wide] < 2 || picture_height[wide] < 2 || macroblocks(narrow) != 1) begin
      fail("the queue sweep needs a picture of two macroblock rows and columns and one of a single macroblock");
      return;
    end
    first_entry = entry_count;
    for (int trial = 0; trial < QUEUE_OFFSETS; trial++)
      add_entry(wide, 1'b1, READY_ALWAYS);
    for (int trial = 0; trial <= QUEUE_OFFSETS; trial++)
      add_entry(narrow, 1'b1, READY_ALWAYS);
    if (failures > 0)
      return;
    valid_percent = 100;
    cycle_limit = cycle + 2 * work_cycles();

    // Two tiles queued
    for (int trial = 0; trial < QUEUE_OFFSETS; trial++) begin
      entry = first_entry + trial;
      hold_step_and_head(entry, picture_width[wide] * BEATS_PER_MB + BEATS_PER_MB - 1,
                         tile_end_beat(wide, picture_width[wide] - 1) - 1);
      configure(entry);
      take_config(entry, 1'b1);
      release_step_and_head(entry, QUEUE_TWO_OFFSET + trial);
    end

    // One tile queued
    entry = first_entry + QUEUE_OFFSETS;
    configure(entry);
    take_config(entry, 1'b1);
    for (int trial = 0; trial < QUEUE_OFFSETS; trial++) begin
      hold_step_and_head(entry, picture_in_beats[narrow] + BEATS_PER_MB - 1, picture_out_beats[narrow] - 2);
      configure(entry + 1);
      release_step_and_head(entry, QUEUE_ONE_OFFSET + trial);
      take_config(entry + 1, 1'b1);
      entry++;
    end
    gate_entry = -1;
    wait_outputs(entry_count);
    expect_pictures_done(entry_count, "pictures completed after the queue sweep");
  endtask

  task automatic test_pictures();
    add_case("field_pair", READY_ALWAYS);
    add_case("geometry_change", READY_ALWAYS);
    if (failures > 0)
      return;

    // Second field and second geometry: CONFIG written only once the picture waits for it
    entry_late[1] = 1'b1;
    entry_late[3] = 1'b1;
    cycle_limit = work_cycles();
    wait_released();
    run_schedule();
    expect_register(ADDR_IRQ_STATUS, 32'h0, INPUT_ERROR, "no input error on a clean stream");
  endtask

  // A picture offered while CONFIG still holds what the previous picture copied. Only word writes count,
  // so byte and halfword writes during the wait must neither change CONFIG nor release the request.
  task automatic offer_unwritten(input int entry, input logic [31:0] kept);
    string label;
    longint start;
    longint last_beat;
    logic [31:0] attempt;
    label = picture_label[entry_picture[entry]];
    attempt = picture_config[entry_picture[entry]];
    config_ready[entry] = 1'b1;
    wait_outputs(entry);
    wait_register(ADDR_STATUS, 32'h3, 32'h3, $sformatf("cfg_waiting for %s with CONFIG unwritten", label));

    // Narrow writes
    for (int index = 0; index < 6; index++) begin
      logic [11:0] address;
      logic [2:0] size;
      case (index)
        0: begin address = 12'h004; size = 3'b000; end
        1: begin address = 12'h005; size = 3'b000; end
        2: begin address = 12'h006; size = 3'b000; end
        3: begin address = 12'h007; size = 3'b000; end
        4: begin address = 12'h004; size = 3'b001; end
        default: begin address = 12'h006; size = 3'b001; end
      endcase
      batch_request[0] = request(1'b1, NONSEQ, 1'b1, address, size, {attempt[15:0], attempt[15:0]} | attempt);
      run_batch(1);
      check_error(0, $sformatf("CONFIG write of size %0d at %03h while %s waits", size, address, label));
      expect_register(ADDR_CONFIG, kept, ALL, $sformatf("CONFIG after a write of size %0d at %03h", size, address));
    end

    // The request stays open and the input stays held
    start = cycle;
    last_beat = in_progress;
    while (cycle < start + LATE_DELAY) begin
      expect_register(ADDR_STATUS, 32'h3, 32'h3, $sformatf("STATUS while %s waits for a word write", label));
      repeat (20)
        @(posedge hclk);
    end
    expect_register(ADDR_IRQ_STATUS, 32'h0, CFG_TAKEN, $sformatf("cfg_taken while %s waits for a word write", label));
    if (in_progress != last_beat || in_entry != entry || in_beat > 2 * BEATS_PER_MB || pi_valid !== 1'b1)
      fail($sformatf("input of %s not held while CONFIG is unwritten: beat %0d, last taken at %0d, pi_valid %b",
                     label, in_beat, in_progress, pi_valid));
    if (out_entry != entry || out_beat != 0)
      fail($sformatf("%s sent output before CONFIG was written", label));
  endtask

  task automatic test_config_set();
    int field_first;
    int geometry_first;
    field_first = first_of("field_pair");
    geometry_first = first_of("geometry_change");
    add_entry(field_first, 1'b1, READY_ALWAYS);
    add_entry(geometry_first + 1, 1'b1, READY_ALWAYS);
    add_entry(geometry_first + 1, 1'b1, READY_ALWAYS);
    add_entry(field_first + 1, 1'b1, READY_ALWAYS);
    if (failures > 0)
      return;
    if (picture_config[field_first] == picture_config[geometry_first + 1]
        || picture_config[field_first][20] == picture_config[geometry_first + 1][20]) begin
      fail("config_set needs two pictures of different geometry and structure");
      return;
    end
    cycle_limit = 2 * work_cycles() + 20 * LATE_DELAY;
    wait_released();

    configure(0);
    take_config(0, 1'b1);

    // New geometry and structure, written only after the picture has stalled
    offer_unwritten(1, picture_config[entry_picture[0]]);
    write_register(ADDR_CONFIG, picture_config[entry_picture[1]]);
    take_config(1, 1'b1);

    // The same value again: the request waits for it
    offer_unwritten(2, picture_config[entry_picture[1]]);
    write_register(ADDR_CONFIG, picture_config[entry_picture[2]]);
    take_config(2, 1'b1);

    // Two writes before the request: the copy holds the second
    wait_register(ADDR_STATUS, 32'h1, 32'h1, "cfg_free before the last picture");
    write_register(ADDR_CONFIG, picture_config[entry_picture[0]] ^ 32'h0000_0101);
    configure_now(3);
    take_config(3, 1'b1);

    wait_outputs(entry_count);
    expect_pictures_done(entry_count, "pictures completed");
    expect_register(ADDR_IRQ_STATUS, PICTURE_DONE, ALL, "IRQ_STATUS after the last picture");
  endtask

  task automatic test_sweep();
    int frame_first;
    int frame_count;
    int field_first;
    int field_count;
    int frame_picture;
    int field_picture;
    int sweep_tiles;
    frame_first = first_of("frame_mixed");
    frame_count = count_of("frame_mixed");
    field_first = first_of("field_pair");
    field_count = count_of("field_pair");
    frame_picture = smallest_picture(frame_first, frame_count, 4);
    field_picture = smallest_picture(field_first, field_count, 4);
    if (frame_picture < 0 || field_picture < 0) begin
      fail("no picture of four or more macroblocks for the backpressure sweep");
      return;
    end
    sweep_tiles = 0;
    while (sweep_tiles < SWEEP_OFFSETS && entry_count + 2 <= MAX_ENTRIES) begin
      add_entry(frame_picture, 1'b1, READY_SWEEP);
      add_entry(field_picture, 1'b1, READY_SWEEP);
      sweep_tiles += (picture_width[frame_picture] + 1) * (picture_height[frame_picture] + 1);
      sweep_tiles += (picture_width[field_picture] + 1) * (picture_height[field_picture] + 1);
    end
    cycle_limit = 2 * work_cycles();
    wait_released();
    run_schedule();
    if (tiles < SWEEP_OFFSETS)
      fail($sformatf("backpressure sweep covered %0d tiles, fewer than %0d offsets", tiles, SWEEP_OFFSETS));
    sweep_picture_end();
  endtask

  // po_ready falls as a picture's last input beat is taken and rises a hold later, with the next picture
  // offered at once. From a hold of about 200 cycles the write-back queue fills, and the flush row's first
  // step starts in the cycle after the head tile leaves, while the rows of the row-end flush have still to
  // leave into the store of the next tile. The gap before each tile's last beat keeps that tile unread then.
  task automatic sweep_picture_end();
    int picture;
    int first_entry;
    longint start;
    picture = first_of("small_pictures");
    first_entry = entry_count;
    for (int trial = 0; trial < PICTURE_END_TRIALS; trial++) begin
      add_entry(picture, 1'b1, READY_TILE_GAP);
      entry_hold[entry_count - 1] = PICTURE_END_FIRST + trial * PICTURE_END_STEP;
    end
    if (failures > 0)
      return;
    cycle_limit = cycle + work_cycles() + PICTURE_END_TRIALS * (PICTURE_END_FIRST + PICTURE_END_TRIALS * PICTURE_END_STEP);
    start = cycle;
    for (int entry = first_entry; entry < entry_count; entry++) begin
      configure(entry);
      take_config(entry, 1'b1);
    end
    wait_outputs(entry_count);
    expect_pictures_done(entry_count, "pictures completed after the picture-end holds");
    $display("olf_tb: picture-end holds, %0d pictures in %0d cycles", PICTURE_END_TRIALS, cycle - start);
  endtask

  // Output stalls of several hundred cycles, long enough for the input to back up, so that the stores are
  // refilled while older tiles in them are still unsent
  task automatic test_backlog();
    add_case("frame_mixed", READY_BACKLOG);
    add_case("field_pair", READY_BACKLOG);
    add_case("frame_mixed", READY_BACKLOG);
    if (failures > 0)
      return;
    cycle_limit = 3 * work_cycles();
    wait_released();
    run_schedule();
    $display("olf_tb: backlog, %0d stalls in %0d cycles, %0d with the input held", backlog_stalls, cycle, backlog_held);
    $display("olf_tb: backlog stalls at row ends: field %0d, frame %0d; in last rows: field %0d, frame %0d",
             backlog_row_end[1], backlog_row_end[0], backlog_last_row[1], backlog_last_row[0]);
    if (backlog_stalls < BACKLOG_STALLS)
      fail($sformatf("backlog run placed %0d stalls, fewer than %0d", backlog_stalls, BACKLOG_STALLS));
    if (backlog_held < backlog_stalls / 2)
      fail($sformatf("the input backed up in only %0d of %0d stalls", backlog_held, backlog_stalls));
    for (int field = 0; field < 2; field++) begin
      if (backlog_row_end[field] == 0 || backlog_last_row[field] == 0)
        fail($sformatf("no stall at a row end or in the last row of a %s picture", field ? "field" : "frame"));
    end
  endtask

  task automatic test_core_reset();
    int first;
    int count;
    int picture;
    logic [31:0] value;
    first = first_of("small_pictures");
    count = count_of("small_pictures");
    picture = smallest_picture(first, count, 4);
    add_entry(picture, 1'b1, READY_ALWAYS);
    add_entry(picture, 1'b0, READY_ALWAYS);
    if (failures > 0)
      return;
    cycle_limit = 2 * work_cycles();
    restart_entry = 1;
    wait_released();

    configure(0);
    take_config(0, 1'b1);
    write_register(ADDR_IRQ_ENABLE, CFG_TAKEN | PICTURE_DONE);
    // Reset falls inside a luma tile, with po_valid high
    while (!(out_entry == 0 && out_beat >= picture_out_beats[picture] / 2 && po_valid === 1'b1
             && po_chroma === 1'b0 && po_y[3:0] == 4'd8))
      @(posedge clk);
    // The reset is taken in test mode, which passes rst_n around both reset synchronizers
    core_reset_in_test_mode = 1'b1;
    core_reset_begin = cycle + 1;
    core_reset_end = core_reset_begin + 10;
    config_ready[1] = 1'b1;

    // Register traffic goes on while the core is in reset; nothing is written once it leaves reset
    while (cycle < core_reset_end) begin
      value = (cycle % 2 == 0) ? PICTURE_DONE : CFG_TAKEN | PICTURE_DONE;
      write_register(ADDR_IRQ_ENABLE, value);
      expect_register(ADDR_IRQ_ENABLE, value, ALL, "IRQ_ENABLE written during the core reset");
    end
    while (cycle <= core_reset_end + 20) begin
      expect_register(ADDR_ID, ID_VALUE, ALL, "ID after the core reset");
      expect_register(ADDR_CONFIG, picture_config[picture], ALL, "CONFIG kept through the core reset");
    end
    expect_register(ADDR_STATUS, 32'h1, 32'hFFFF_0001, "STATUS after the core reset: no picture completed");

    // The restarted picture takes a fresh copy of the unchanged CONFIG
    take_config(1, 1'b0);
    wait_outputs(entry_count);
    expect_pictures_done(1, "pictures completed after the core reset");
    expect_register(ADDR_IRQ_STATUS, CFG_TAKEN | PICTURE_DONE, ALL, "IRQ_STATUS after the restarted picture");
    write_register(ADDR_IRQ_STATUS, IRQ_MASK);
    core_reset_in_test_mode = 1'b0;
    sweep_core_reset(first_of("small_pictures") + 4, first_of("small_pictures") + 3);
  endtask

  task automatic test_bus_reset();
    int small_first;
    int small_count;
    int geometry_first;
    int geometry_count;
    int picture;
    int next_picture;
    int last_picture;
    longint start;
    small_first = first_of("small_pictures");
    small_count = count_of("small_pictures");
    geometry_first = first_of("geometry_change");
    geometry_count = count_of("geometry_change");
    picture = smallest_picture(small_first, small_count, 4);
    next_picture = geometry_first;
    for (int candidate = geometry_first; candidate < geometry_first + geometry_count; candidate++) begin
      if (picture >= 0 && picture_config[candidate] != picture_config[picture]) begin
        next_picture = candidate;
        break;
      end
    end
    last_picture = -1;
    for (int candidate = geometry_first; candidate < geometry_first + geometry_count; candidate++) begin
      if (picture_config[candidate] != picture_config[next_picture]
          && (last_picture < 0 || macroblocks(candidate) < macroblocks(last_picture)))
        last_picture = candidate;
    end
    add_entry(picture, 1'b1, READY_ALWAYS);
    add_entry(next_picture, 1'b0, READY_ALWAYS);
    add_entry(last_picture, 1'b0, READY_ALWAYS);
    if (failures > 0)
      return;
    cycle_limit = 2 * work_cycles();
    wait_released();

    write_register(ADDR_IRQ_ENABLE, IRQ_MASK);
    configure(0);
    take_config(0, 1'b0);
    expect_irq(1'b1, "cfg_taken enabled");
    while (!(out_entry == 0 && out_beat >= picture_out_beats[picture] / 4))
      @(posedge clk);

    // First pulse lands in the first cycle of an ERROR response
    @(posedge hclk);
    bus_reset_begin = hcycle + 1;
    bus_reset_end = hcycle + 6;
    batch_request[0] = request(1'b1, NONSEQ, 1'b0, 12'h018, WORD, 32'h0);
    drive_address(0);
    @(posedge hclk);
    drive_address(-1);
    while (hcycle < bus_reset_end)
      @(posedge hclk);
    expect_register(ADDR_CONFIG, 32'h0, ALL, "CONFIG after hresetn");
    expect_register(ADDR_STATUS, 32'h1, ALL, "STATUS after hresetn");
    expect_register(ADDR_IRQ_STATUS, 32'h0, ALL, "IRQ_STATUS after hresetn");
    expect_register(ADDR_IRQ_ENABLE, 32'h0, ALL, "IRQ_ENABLE after hresetn");
    expect_register(ADDR_ERR_INFO, 32'h0, ALL, "ERR_INFO after hresetn");
    expect_register(ADDR_ID, ID_VALUE, ALL, "ID after hresetn");
    expect_irq(1'b0, "after hresetn");

    // Second pulse, then a write on the first edge after hresetn rises
    while (!(out_entry == 0 && out_beat >= picture_out_beats[picture] / 2))
      @(posedge clk);
    @(posedge hclk);
    bus_reset_begin = hcycle + 1;
    bus_reset_end = hcycle + 5;
    while (hcycle != bus_reset_end)
      @(posedge hclk);
    write_register(ADDR_CONFIG, picture_config[next_picture]);
    expect_register(ADDR_CONFIG, picture_config[next_picture], CONFIG_MASK, "CONFIG written on the first edge after hresetn");
    expect_register(ADDR_STATUS, 32'h0, ALL, "STATUS after hresetn and a CONFIG write");

    // The core finishes its picture with its own copy, then takes the new CONFIG
    config_ready[1] = 1'b1;
    take_config(1, 1'b1);
    wait_outputs(2);
    expect_pictures_done(2, "pictures completed after hresetn");

    // Third pulse while the next picture waits for a CONFIG write
    config_ready[2] = 1'b1;
    wait_register(ADDR_STATUS, 32'h3, 32'h3, "cfg_waiting with no CONFIG write for the third picture");
    @(posedge hclk);
    bus_reset_begin = hcycle + 1;
    bus_reset_end = hcycle + 5;
    while (hcycle <= bus_reset_end + 4)
      @(posedge hclk);
    start = cycle;
    while (cycle < start + LATE_DELAY) begin
      expect_register(ADDR_STATUS, 32'h3, ALL, "STATUS of a request waiting through hresetn");
      repeat (20)
        @(posedge hclk);
    end
    expect_register(ADDR_IRQ_STATUS, 32'h0, ALL, "no copy after hresetn without a CONFIG write");
    if (out_entry != 2 || out_beat != 0)
      fail("the picture waiting through hresetn sent output before its CONFIG was written");
    write_register(ADDR_CONFIG, picture_config[last_picture]);
    take_config(2, 1'b1);
    wait_outputs(entry_count);
    expect_pictures_done(1, "pictures completed since the third hresetn");
    write_register(ADDR_IRQ_STATUS, IRQ_MASK);
    sweep_bus_reset(first_of("small_pictures") + 4, first_of("small_pictures") + 1);
  endtask

  task automatic test_registers();
    int first;
    int count;
    int picture;
    logic [31:0] value;
    first = first_of("width1");
    count = count_of("width1");
    picture = smallest_picture(first, count, 1);
    add_entry(picture, 1'b1, READY_ALWAYS);
    if (failures > 0)
      return;
    cycle_limit = work_cycles();
    wait_released();

    // Reset values
    expect_register(ADDR_ID, ID_VALUE, ALL, "ID");
    expect_register(ADDR_CONFIG, 32'h0, ALL, "CONFIG reset value");
    expect_register(ADDR_STATUS, 32'h1, ALL, "STATUS reset value");
    expect_register(ADDR_IRQ_STATUS, 32'h0, ALL, "IRQ_STATUS reset value");
    expect_register(ADDR_IRQ_ENABLE, 32'h0, ALL, "IRQ_ENABLE reset value");
    expect_register(ADDR_ERR_INFO, 32'h0, ALL, "ERR_INFO reset value");
    expect_irq(1'b0, "after reset");

    // Read and write
    write_register(ADDR_CONFIG, ALL);
    expect_register(ADDR_CONFIG, CONFIG_MASK, ALL, "CONFIG written with all ones");
    expect_register(ADDR_STATUS, 32'h0, ALL, "STATUS after a CONFIG write");
    write_register(ADDR_CONFIG, 32'h0012_3456);
    expect_register(ADDR_CONFIG, 32'h0012_3456 & CONFIG_MASK, ALL, "CONFIG pattern");
    write_register(ADDR_IRQ_ENABLE, ALL);
    expect_register(ADDR_IRQ_ENABLE, IRQ_MASK, ALL, "IRQ_ENABLE written with all ones");
    write_register(ADDR_IRQ_ENABLE, 32'h0);
    expect_register(ADDR_IRQ_ENABLE, 32'h0, ALL, "IRQ_ENABLE cleared");

    // Accesses started just before an hclk edge, as from a process on clk
    @(posedge hclk);
    #(HCLK_PERIOD - EDGE_LEAD);
    write_register(ADDR_IRQ_ENABLE, 32'h5);
    @(posedge hclk);
    #(HCLK_PERIOD - EDGE_LEAD);
    expect_register(ADDR_IRQ_ENABLE, 32'h5, ALL, "IRQ_ENABLE written and read from 50 ps before an hclk edge");
    write_register(ADDR_IRQ_ENABLE, 32'h0);

    // Writes to read-only registers
    batch_request[0] = request(1'b1, NONSEQ, 1'b1, ADDR_ID, WORD, 32'h0);
    run_batch(1);
    check_error(0, "write to ID");
    batch_request[0] = request(1'b1, NONSEQ, 1'b1, ADDR_STATUS, WORD, ALL);
    run_batch(1);
    check_error(0, "write to STATUS");
    batch_request[0] = request(1'b1, NONSEQ, 1'b1, ADDR_ERR_INFO, WORD, ALL);
    run_batch(1);
    check_error(0, "write to ERR_INFO");
    expect_register(ADDR_ID, ID_VALUE, ALL, "ID after a write");
    expect_register(ADDR_STATUS, 32'h0, ALL, "STATUS after a write");
    expect_register(ADDR_ERR_INFO, 32'h0, ALL, "ERR_INFO after a write");

    // Unmapped offsets, wrong sizes, unaligned addresses
    for (int index = 0; index < 8; index++) begin
      logic [11:0] address;
      case (index)
        0: address = 12'h018;
        1: address = 12'h01C;
        2: address = 12'h020;
        3: address = 12'h104;
        4: address = 12'h804;
        5: address = 12'hFFC;
        6: address = 12'h005;
        default: address = 12'h007;
      endcase
      batch_request[0] = request(1'b1, NONSEQ, 1'b0, address, WORD, 32'h0);
      run_batch(1);
      check_error(0, $sformatf("read of %03h", address));
      batch_request[0] = request(1'b1, NONSEQ, 1'b1, address, WORD, 32'h0000_0101);
      run_batch(1);
      check_error(0, $sformatf("write to %03h", address));
    end
    for (int size = 0; size < 8; size++) begin
      if (size == WORD)
        continue;
      batch_request[0] = request(1'b1, NONSEQ, 1'b1, ADDR_CONFIG, 3'(size), 32'h0000_0101);
      run_batch(1);
      check_error(0, $sformatf("CONFIG write with hsize %0d", size));
      batch_request[0] = request(1'b1, NONSEQ, 1'b0, ADDR_CONFIG, 3'(size), 32'h0);
      run_batch(1);
      check_error(0, $sformatf("CONFIG read with hsize %0d", size));
    end
    batch_request[0] = request(1'b1, NONSEQ, 1'b1, 12'h006, WORD, 32'h0000_0202);
    run_batch(1);
    check_error(0, "write to 006");
    expect_register(ADDR_CONFIG, 32'h0012_3456 & CONFIG_MASK, ALL, "CONFIG after ERROR transfers");

    // IDLE and BUSY, another slave, and hready low from that slave
    other_wait_states = 3;
    batch_request[0] = request(1'b1, IDLE, 1'b1, ADDR_CONFIG, WORD, 32'h0000_0303);
    batch_request[1] = request(1'b1, BUSY, 1'b1, ADDR_CONFIG, WORD, 32'h0000_0404);
    batch_request[2] = request(1'b0, NONSEQ, 1'b1, ADDR_CONFIG, WORD, 32'h0000_0505);
    batch_request[3] = request(1'b1, NONSEQ, 1'b1, ADDR_CONFIG, WORD, 32'h0001_0606);
    batch_request[4] = request(1'b1, NONSEQ, 1'b0, ADDR_CONFIG, WORD, 32'h0);
    run_batch(5);
    check_okay(0, "IDLE transfer");
    check_okay(1, "BUSY transfer");
    if (batch_waits[2] != 3)
      fail($sformatf("other slave: expected 3 wait states, seen %0d", batch_waits[2]));
    if (batch_olf_stalled)
      fail("hreadyout fell while another slave held the bus");
    check_okay(3, "CONFIG write held by hready low");
    check_okay(4, "CONFIG read after the write");
    if (batch_rdata[4] !== 32'h0001_0606)
      fail($sformatf("read beside a CONFIG write: expected the written value 00010606, seen %08h", batch_rdata[4]));
    expect_register(ADDR_CONFIG, 32'h0001_0606, ALL, "CONFIG written once after hready low");

    // Reads beside a write to the same register see the written value
    batch_request[0] = request(1'b1, NONSEQ, 1'b1, ADDR_IRQ_ENABLE, WORD, 32'h0000_0005);
    batch_request[1] = request(1'b1, NONSEQ, 1'b0, ADDR_IRQ_ENABLE, WORD, 32'h0);
    batch_request[2] = request(1'b1, NONSEQ, 1'b1, ADDR_CONFIG, WORD, 32'h0020_1B2C);
    batch_request[3] = request(1'b1, NONSEQ, 1'b0, ADDR_CONFIG, WORD, 32'h0);
    batch_request[4] = request(1'b1, NONSEQ, 1'b1, ADDR_IRQ_ENABLE, WORD, 32'h0000_0002);
    batch_request[5] = request(1'b1, NONSEQ, 1'b0, ADDR_IRQ_ENABLE, WORD, 32'h0);
    run_batch(6);
    for (int index = 0; index < 6; index++)
      check_okay(index, $sformatf("write and read pair, transfer %0d", index));
    if (batch_rdata[1] !== 32'h5 || batch_rdata[3] !== 32'h0020_1B2C || batch_rdata[5] !== 32'h2)
      fail($sformatf("reads beside writes: expected 00000005 00201b2c 00000002, seen %08h %08h %08h",
                     batch_rdata[1], batch_rdata[3], batch_rdata[5]));
    write_register(ADDR_IRQ_ENABLE, 32'h0);
    write_register(ADDR_CONFIG, 32'h0001_0606);

    // ERROR followed at once by a write, and back-to-back reads
    batch_request[0] = request(1'b1, NONSEQ, 1'b1, ADDR_STATUS, WORD, ALL);
    batch_request[1] = request(1'b1, NONSEQ, 1'b1, ADDR_CONFIG, WORD, 32'h0000_0707);
    batch_request[2] = request(1'b1, NONSEQ, 1'b0, ADDR_ID, WORD, 32'h0);
    batch_request[3] = request(1'b1, NONSEQ, 1'b0, ADDR_CONFIG, WORD, 32'h0);
    batch_request[4] = request(1'b1, NONSEQ, 1'b0, ADDR_IRQ_ENABLE, WORD, 32'h0);
    batch_request[5] = request(1'b1, NONSEQ, 1'b0, ADDR_CONFIG, WORD, 32'h0);
    run_batch(6);
    check_error(0, "write to STATUS before a pipelined write");
    for (int index = 1; index < 6; index++)
      check_okay(index, $sformatf("pipelined transfer %0d", index));
    if (batch_rdata[2] !== ID_VALUE || batch_rdata[3] !== 32'h0000_0707 || batch_rdata[4] !== 32'h0 || batch_rdata[5] !== 32'h0000_0707)
      fail($sformatf("back-to-back reads: expected %08h 00000707 00000000 00000707, seen %08h %08h %08h %08h",
                     ID_VALUE, batch_rdata[2], batch_rdata[3], batch_rdata[4], batch_rdata[5]));

    // A picture raises cfg_taken and picture_done
    configure_now(0);
    wait_register(ADDR_IRQ_STATUS, CFG_TAKEN, CFG_TAKEN, "cfg_taken");
    wait_outputs(1);
    expect_pictures_done(1, "pictures completed");
    expect_register(ADDR_IRQ_STATUS, CFG_TAKEN | PICTURE_DONE, ALL, "IRQ_STATUS after a picture");
    expect_register(ADDR_STATUS, 32'h0001_0001, ALL, "STATUS after a picture");
    expect_register(ADDR_ERR_INFO, 32'h0, ALL, "ERR_INFO after a clean picture");
    expect_irq(1'b0, "all causes masked");

    // Enables and write-one-to-clear
    write_register(ADDR_IRQ_ENABLE, PICTURE_DONE);
    read_register(ADDR_ID, value);
    expect_irq(1'b1, "picture_done enabled");
    write_register(ADDR_IRQ_ENABLE, INPUT_ERROR);
    read_register(ADDR_ID, value);
    expect_irq(1'b0, "only input_error enabled");
    write_register(ADDR_IRQ_ENABLE, CFG_TAKEN);
    read_register(ADDR_ID, value);
    expect_irq(1'b1, "cfg_taken enabled");
    write_register(ADDR_IRQ_STATUS, 32'h0);
    expect_register(ADDR_IRQ_STATUS, CFG_TAKEN | PICTURE_DONE, ALL, "IRQ_STATUS after writing zeros");
    write_register(ADDR_IRQ_STATUS, PICTURE_DONE | INPUT_ERROR);
    expect_register(ADDR_IRQ_STATUS, CFG_TAKEN, ALL, "IRQ_STATUS after clearing picture_done");
    expect_irq(1'b1, "cfg_taken still pending");
    write_register(ADDR_IRQ_STATUS, CFG_TAKEN);
    expect_register(ADDR_IRQ_STATUS, 32'h0, ALL, "IRQ_STATUS after clearing cfg_taken");
    expect_irq(1'b0, "no cause pending");
    expect_register(ADDR_STATUS, 32'h0001_0001, ALL, "STATUS after the interrupt tests");
  endtask

  task automatic test_widths();
    int first;
    int count;
    first = first_of("width1");
    count = count_of("width1");
    for (int picture = first; picture < first + count; picture++)
      add_entry(picture, 1'b1, READY_SWEEP);
    ready_percent = 80;
    add_case("width128", READY_RANDOM);
    if (failures > 0)
      return;
    cycle_limit = 2 * work_cycles();
    wait_released();
    run_schedule();
  endtask

  function automatic logic [31:0] error_info(input int entry, input logic [1:0] code, input int mb);
    int width;
    width = picture_width[entry_picture[entry]];
    return {9'h0, 7'(mb / width), 1'b0, 7'(mb % width), 6'h0, code};
  endfunction

  task automatic check_input_error(input int entry, input logic [1:0] code, input int mb, input string label);
    logic [31:0] expected;
    expected = error_info(entry, code, mb);
    wait_outputs(entry + 1);
    expect_pictures_done(entry + 1, $sformatf("pictures completed after %s", label));
    if (code == 2'd0) begin
      expect_register(ADDR_IRQ_STATUS, 32'h0, INPUT_ERROR, label);
      expect_irq(1'b0, label);
    end else begin
      expect_register(ADDR_IRQ_STATUS, INPUT_ERROR, INPUT_ERROR, label);
      expect_register(ADDR_ERR_INFO, expected, ALL, label);
      expect_irq(1'b1, label);
      write_register(ADDR_IRQ_STATUS, IRQ_MASK);
      expect_register(ADDR_IRQ_STATUS, 32'h0, INPUT_ERROR, $sformatf("%s, cleared", label));
      expect_irq(1'b0, $sformatf("%s, cleared", label));
    end
  endtask

  // Gated input. Every gated beat is released so that it is taken at the same phase against hclk as
  // the first one, so that its event meets the synchronizers alike and lands in the same hclk cycle
  // counted from the beat. The phase pattern of the two clocks repeats within a few thousand clk edges.
  localparam int GATE_SETTLE = 300;
  localparam int ALIGN_LIMIT = 10000;

  realtime hclk_rise_time = 0.0;
  longint align_phase = -1;

  always @(posedge hclk)
    hclk_rise_time = $realtime;

  task automatic wait_gate();
    while (!(in_entry == gate_entry && in_beat == gate_beat))
      @(posedge clk);
    repeat (GATE_SETTLE)
      @(posedge clk);
  endtask

  // Returns on the first hclk edge after the gated beat is taken
  task automatic release_gate(input int next_beat, output longint accept_cycle);
    longint phase;
    int edges;
    edges = 0;
    forever begin
      @(posedge clk);
      phase = longint'(($realtime - hclk_rise_time) * 1000.0 + 0.5);
      if (pi_ready === 1'b1 && (align_phase < 0 || phase == align_phase))
        break;
      edges++;
      if (edges > ALIGN_LIMIT) begin
        fail($sformatf("no clk edge at %0d ps after hclk within %0d edges", align_phase, ALIGN_LIMIT));
        finish_run();
      end
    end
    align_phase = phase;
    accept_cycle = cycle + 2;
    #(DRIVE_DELAY);
    gate_released = gate_beat;
    gate_beat = next_beat;
    repeat (2)
      @(posedge clk);
    @(posedge hclk);
  endtask

  task automatic check_release(input longint accept_cycle, input string label);
    if (gate_accept_cycle != accept_cycle)
      fail($sformatf("%s: the gated beat was taken at clk edge %0d, not at the aligned edge %0d",
                     label, gate_accept_cycle, accept_cycle));
  endtask

  // IRQ_STATUS[2] cleared around the hclk cycle in which a new input error arrives. Each pair of
  // macroblocks first measures that cycle with IRQ_STATUS[2] clear (a read in address phase k sees
  // what edge k - 1 set), then raises a second error with the bit set and clears it one cycle early,
  // in the same cycle or one cycle late.
  task automatic test_clear_meets_error(input int entry);
    int first_mb [4];
    int offset [4];
    int arrival;
    int clear_index;
    int next_beat;
    longint accept_cycle;
    string label;
    first_mb = '{1, 3, 6, 8};
    offset = '{-1, 0, 1, 0};
    for (int pair = 0; pair < 4; pair++) begin
      add_fault(entry, FAULT_FIRST_EXTRA, first_mb[pair], 5);
      add_fault(entry, FAULT_FIRST_EXTRA, first_mb[pair] + 1, 5);
    end
    gate_entry = entry;
    gate_beat = first_mb[0] * BEATS_PER_MB + 5;
    configure(entry);
    take_config(entry, 1'b1);

    for (int pair = 0; pair < 4; pair++) begin
      if (offset[pair] < 0)
        label = "clear one cycle before a new input error";
      else if (offset[pair] == 0)
        label = "clear in the cycle of a new input error";
      else
        label = "clear one cycle after a new input error";

      // Arrival cycle, measured
      wait_gate();
      write_register(ADDR_IRQ_STATUS, INPUT_ERROR);
      expect_register(ADDR_IRQ_STATUS, 32'h0, INPUT_ERROR, $sformatf("%s: bit clear before the measurement", label));
      release_gate((first_mb[pair] + 1) * BEATS_PER_MB + 5, accept_cycle);
      for (int index = 0; index < BATCH_SIZE; index++)
        batch_request[index] = request(1'b1, NONSEQ, 1'b0, ADDR_IRQ_STATUS, WORD, 32'h0);
      run_batch(BATCH_SIZE);
      check_release(accept_cycle, label);
      arrival = -1;
      for (int index = BATCH_SIZE - 1; index >= 0; index--) begin
        if (batch_rdata[index][2] === 1'b1)
          arrival = index;
      end
      if (arrival < 3) begin
        fail($sformatf("%s: input error seen at read %0d of %0d, outside the range the clear can meet",
                       label, arrival, BATCH_SIZE));
        return;
      end
      expect_register(ADDR_ERR_INFO, error_info(entry, 2'd1, first_mb[pair]), ALL, $sformatf("%s: first error", label));

      // Second error, with the clear placed against the measured cycle
      wait_gate();
      expect_register(ADDR_IRQ_STATUS, INPUT_ERROR, INPUT_ERROR, $sformatf("%s: bit set before the second error", label));
      next_beat = pair < 3 ? first_mb[pair + 1] * BEATS_PER_MB + 5 : picture_in_beats[entry_picture[entry]];
      release_gate(next_beat, accept_cycle);
      clear_index = arrival - 2 + offset[pair];
      for (int index = 0; index < clear_index + 3; index++)
        batch_request[index] = request(1'b1, NONSEQ, index == clear_index, index == clear_index ? ADDR_IRQ_STATUS : ADDR_ID,
                                       WORD, INPUT_ERROR);
      run_batch(clear_index + 3);
      check_release(accept_cycle, label);
      repeat (40)
        @(posedge hclk);
      if (offset[pair] <= 0) begin
        expect_register(ADDR_IRQ_STATUS, INPUT_ERROR, INPUT_ERROR, label);
        expect_register(ADDR_ERR_INFO, error_info(entry, 2'd1, first_mb[pair] + 1), ALL, label);
      end else begin
        expect_register(ADDR_IRQ_STATUS, 32'h0, INPUT_ERROR, label);
        expect_register(ADDR_ERR_INFO, error_info(entry, 2'd1, first_mb[pair]), ALL, label);
      end
    end
    gate_entry = -1;
    wait_outputs(entry + 1);
    expect_pictures_done(entry + 1, "pictures completed after the clear and error sweep");
  endtask

  task automatic test_input_errors();
    int first;
    int count;
    int picture;
    int last_mb;

    // Single errors in a picture of two rows, then the clear and error sweep, which needs ten macroblocks
    first = first_of("geometry_change");
    count = count_of("geometry_change");
    picture = first_of("small_pictures") + 5;
    for (int entry = 0; entry < 5; entry++)
      add_entry(picture, 1'b1, READY_ALWAYS);
    add_entry(smallest_picture(first, count, 10), 1'b1, READY_ALWAYS);
    entry_late[3] = 1'b1;
    if (failures > 0)
      return;
    last_mb = macroblocks(picture) - 1;
    add_fault(0, FAULT_FIRST_EXTRA, 1, 5);
    add_fault(0, FAULT_PICTURE_INSIDE, 2, 0);
    add_fault(1, FAULT_FIRST_MISSING, 2, 0);
    add_fault(1, FAULT_FIRST_EXTRA, 3, 19);
    add_fault(2, FAULT_PICTURE_INSIDE, last_mb, 0);
    add_fault(3, FAULT_PICTURE_MISSING, 0, 0);
    cycle_limit = 2 * work_cycles();
    wait_released();
    write_register(ADDR_IRQ_ENABLE, INPUT_ERROR);

    // Each picture runs alone so that its error is read before the next one starts
    for (int entry = 0; entry < 5; entry++) begin
      if (entry_late[entry])
        configure_late(entry);
      else
        configure(entry);
      take_config(entry, 1'b1);
      case (entry)
        0: check_input_error(entry, 2'd1, 1, "pi_first on beat 5, then first_of_picture inside");
        1: check_input_error(entry, 2'd1, 2, "pi_first missing on beat 0");
        2: check_input_error(entry, 2'd3, last_mb, "first_of_picture on the last macroblock");
        3: check_input_error(entry, 2'd2, 0, "first_of_picture missing");
        default: check_input_error(entry, 2'd0, 0, "clean picture");
      endcase
    end
    test_clear_meets_error(5);
    errors_without_config();
  endtask

  // Input errors in pictures whose CONFIG is written late. Software writes the next CONFIG only once it has
  // seen picture_done, as a driver that waits for the interrupt does, and the pixel source offers the next
  // picture at once. Neither the count nor picture_done may wait for that write, and ERR_INFO must name the
  // core's macroblock of the first error.
  localparam int DONE_BOUND = 100;

  task automatic expect_done_soon(input int entry, input string label);
    logic [31:0] status;
    logic [31:0] irq_status;
    longint start;
    wait_outputs(entry + 1);
    start = hcycle;
    do
      read_register(ADDR_STATUS, status);
    while (status[31:16] != 16'(entry + 1) && hcycle < start + DONE_BOUND);
    read_register(ADDR_IRQ_STATUS, irq_status);
    if (status[31:16] != 16'(entry + 1) || irq_status[1] !== 1'b1)
      fail($sformatf("%s: %0d hclk cycles after the last beat, STATUS %08h (expected count %0d), IRQ_STATUS %08h",
                     label, DONE_BOUND, status, entry + 1, irq_status));
  endtask

  // The next picture is offered with its CONFIG unwritten, and software waits for picture_done first
  task automatic late_after_done(input int entry, input bit irq_enabled, input string label);
    config_ready[entry + 1] = 1'b1;
    expect_done_soon(entry, label);
    if (irq_enabled)
      expect_irq(1'b1, $sformatf("%s: picture_done", label));
    expect_register(ADDR_STATUS, 32'h3, 32'h3, $sformatf("%s: next picture waits for its CONFIG", label));
    write_register(ADDR_IRQ_STATUS, PICTURE_DONE);
    write_register(ADDR_CONFIG, picture_config[entry_picture[entry + 1]]);
    take_config(entry + 1, 1'b1);
  endtask

  // Software clears IRQ_STATUS[2] each time it sees it set, and every ERR_INFO it reads must be the one expected
  task automatic clear_each_error(input int entry, input logic [31:0] expected, input string label);
    logic [31:0] status;
    logic [31:0] info;
    int seen;
    longint finish;
    seen = 0;
    finish = -1;
    while (finish < 0 || hcycle < finish) begin
      read_register(ADDR_IRQ_STATUS, status);
      if (status[2] === 1'b1) begin
        read_register(ADDR_ERR_INFO, info);
        if (info !== expected)
          fail($sformatf("%s: event %0d reads ERR_INFO %08h, expected %08h", label, seen + 1, info, expected));
        write_register(ADDR_IRQ_STATUS, INPUT_ERROR);
        seen++;
      end
      if (finish < 0 && out_entry > entry)
        finish = hcycle + DONE_BOUND;
    end
    if (seen == 0)
      fail($sformatf("%s: no input error seen", label));
  endtask

  task automatic errors_without_config();
    int first;
    int entry;
    logic [31:0] status;
    first = first_of("small_pictures");
    entry = entry_count;
    add_entry(first + 3, 1'b1, READY_ALWAYS);
    add_entry(first + 1, 1'b0, READY_ALWAYS);
    add_entry(first + 3, 1'b1, READY_ALWAYS);
    add_entry(first + 4, 1'b0, READY_ALWAYS);
    add_entry(first + 7, 1'b1, READY_ALWAYS);
    add_entry(first + 2, 1'b0, READY_ALWAYS);
    add_entry(first + 3, 1'b1, READY_ALWAYS);
    add_entry(first + 2, 1'b0, READY_ALWAYS);
    if (failures > 0)
      return;
    if (macroblocks(first + 1) != 1 || macroblocks(first + 2) != 1 || picture_width[first + 4] < 2
        || picture_height[first + 3] < 2) begin
      fail("the late CONFIG cases need pictures of one macroblock, of two columns and of two rows");
      return;
    end
    cycle_limit = cycle + 2 * work_cycles();
    write_register(ADDR_IRQ_STATUS, IRQ_MASK);
    write_register(ADDR_IRQ_ENABLE, PICTURE_DONE);

    // Two errors in one macroblock of the next picture
    add_fault(entry + 1, FAULT_FIRST_MISSING, 0, 0);
    add_fault(entry + 1, FAULT_FIRST_EXTRA, 0, 21);
    configure(entry);
    take_config(entry, 1'b1);
    late_after_done(entry, 1'b1, "two errors in the next picture's macroblock");
    expect_done_soon(entry + 1, "two errors in one macroblock");
    expect_register(ADDR_IRQ_STATUS, INPUT_ERROR, INPUT_ERROR, "two errors in one macroblock");
    expect_register(ADDR_ERR_INFO, error_info(entry + 1, 2'd1, 0), ALL, "two errors in one macroblock");
    write_register(ADDR_IRQ_STATUS, IRQ_MASK);

    // Errors in consecutive macroblocks, two in each, all before the picture's CONFIG is written
    entry += 2;
    add_fault(entry + 1, FAULT_FIRST_EXTRA, 0, 4);
    add_fault(entry + 1, FAULT_FIRST_EXTRA, 0, 10);
    add_fault(entry + 1, FAULT_FIRST_MISSING, 1, 0);
    add_fault(entry + 1, FAULT_FIRST_EXTRA, 1, 17);
    configure(entry);
    take_config(entry, 1'b1);
    late_after_done(entry, 1'b1, "errors in consecutive macroblocks of the next picture");
    expect_done_soon(entry + 1, "errors in consecutive macroblocks");
    expect_register(ADDR_IRQ_STATUS, INPUT_ERROR, INPUT_ERROR, "errors in consecutive macroblocks");
    expect_register(ADDR_ERR_INFO, error_info(entry + 1, 2'd1, 0), ALL, "errors in consecutive macroblocks: the first kept");
    write_register(ADDR_IRQ_STATUS, IRQ_MASK);
    repeat (DONE_BOUND)
      @(posedge hclk);
    expect_register(ADDR_IRQ_STATUS, 32'h0, INPUT_ERROR, "errors in consecutive macroblocks: IRQ_STATUS[2] set once");

    // Errors on both sides of a picture boundary. The next picture's error may arrive before software
    // clears the first, and is then lost with it.
    entry += 2;
    add_fault(entry, FAULT_FIRST_EXTRA, macroblocks(first + 7) - 1, 9);
    add_fault(entry + 1, FAULT_FIRST_MISSING, 0, 0);
    add_fault(entry + 1, FAULT_FIRST_EXTRA, 0, 13);
    configure(entry);
    take_config(entry, 1'b1);
    late_after_done(entry, 1'b1, "errors across a picture boundary");
    expect_register(ADDR_ERR_INFO, error_info(entry, 2'd1, macroblocks(first + 7) - 1), ALL,
                    "errors across a picture boundary: the first picture's error");
    write_register(ADDR_IRQ_STATUS, INPUT_ERROR);
    expect_done_soon(entry + 1, "errors across a picture boundary");
    read_register(ADDR_IRQ_STATUS, status);
    if (status[2] === 1'b1)
      expect_register(ADDR_ERR_INFO, error_info(entry + 1, 2'd1, 0), ALL, "errors across a picture boundary: the second");
    write_register(ADDR_IRQ_STATUS, IRQ_MASK);

    // CONFIG of the next picture written after the first output beat, each error read and cleared as it comes
    entry += 2;
    add_fault(entry + 1, FAULT_FIRST_MISSING, 0, 0);
    add_fault(entry + 1, FAULT_FIRST_EXTRA, 0, 13);
    configure(entry);
    take_config(entry, 1'b1);
    config_ready[entry + 1] = 1'b1;
    while (out_entry == entry && out_beat == 0)
      @(posedge clk);
    write_register(ADDR_CONFIG, picture_config[entry_picture[entry + 1]]);
    clear_each_error(entry + 1, error_info(entry + 1, 2'd1, 0), "errors after a picture of two rows, read one by one");
    expect_pictures_done(entry + 2, "pictures completed after the errors read one by one");
    write_register(ADDR_IRQ_STATUS, IRQ_MASK);
  endtask

  // hresetn across the configuration handshake. Each trial holds a picture at its first beat, lets it go at a
  // clk edge in one phase bin against hclk, has software poll IRQ_STATUS for a number of hclk cycles and then
  // pulses hresetn. On the first edge after the pulse, software writes CONFIG again with the value of the
  // picture whose cfg_taken it has not seen, or with the next picture's value if it has seen it.
  localparam int PHASE_BINS = 6;
  localparam int HANDSHAKE_READS = 40;
  localparam int RESOLVE_LIMIT = 4000;

  int trials_copied_before = 0;
  int trials_copied_after = 0;
  int trials_taken_seen = 0;
  string trial_outcome = "";

  task automatic release_at_phase(input int entry, input int bin);
    longint phase;
    int edges;
    edges = 0;
    forever begin
      @(posedge clk);
      phase = longint'(($realtime - hclk_rise_time) * 1000.0 + 0.5);
      if (pi_ready === 1'b1 && phase * PHASE_BINS / 2500 == bin)
        break;
      edges++;
      if (edges > ALIGN_LIMIT) begin
        fail($sformatf("no clk edge in phase bin %0d within %0d edges", bin, ALIGN_LIMIT));
        finish_run();
      end
    end
    #(DRIVE_DELAY);
    config_ready[entry] = 1'b1;
    gate_beat = picture_in_beats[entry_picture[entry]];
  endtask

  // Back-to-back STATUS reads from the release of a picture, without reset, to place the sweep window
  task automatic measure_handshake(input int entry, output int request_read, output int taken_read);
    write_register(ADDR_CONFIG, picture_config[entry_picture[entry]]);
    gate_entry = entry;
    gate_beat = 0;
    release_at_phase(entry, 0);
    for (int index = 0; index < HANDSHAKE_READS; index++)
      batch_request[index] = request(1'b1, NONSEQ, 1'b0, ADDR_STATUS, WORD, 32'h0);
    run_batch(HANDSHAKE_READS);
    request_read = -1;
    taken_read = -1;
    for (int index = 0; index < HANDSHAKE_READS; index++) begin
      if (request_read < 0 && batch_rdata[index][1] === 1'b1)
        request_read = index;
      if (taken_read < 0 && batch_rdata[index][0] === 1'b1)
        taken_read = index;
    end
    gate_entry = -1;
    wait_outputs(entry + 1);
    if (request_read < 0 || taken_read < request_read) begin
      fail($sformatf("handshake not seen within %0d reads of the release (request at %0d, copy at %0d)",
                     HANDSHAKE_READS, request_read, taken_read));
      return;
    end
    $display("olf_tb: configuration request seen at read %0d after the release, copy at read %0d", request_read, taken_read);
    wait_register(ADDR_IRQ_STATUS, PICTURE_DONE, PICTURE_DONE, "picture_done before the hresetn sweep");
    write_register(ADDR_IRQ_STATUS, IRQ_MASK);
  endtask

  task automatic bus_reset_trial(input int entry, input int bin, input int reads, input int length, inout bit next_written);
    logic [31:0] value;
    bit taken_seen;
    bit resolved;
    longint start;
    string label;
    label = $sformatf("%s, phase bin %0d, hresetn after %0d reads for %0d cycles", picture_label[entry_picture[entry]],
                      bin, reads, length);

    // CONFIG for this picture, unless software already wrote it after the last reset
    if (!next_written)
      write_register(ADDR_CONFIG, picture_config[entry_picture[entry]]);
    expect_register(ADDR_STATUS, 32'h0, 32'h3, $sformatf("%s: STATUS before the release", label));
    expect_register(ADDR_IRQ_STATUS, 32'h0, ALL, $sformatf("%s: IRQ_STATUS before the release", label));
    gate_entry = entry;
    gate_beat = 0;
    release_at_phase(entry, bin);

    // Software polls, then the bus resets
    for (int index = 0; index < reads; index++)
      batch_request[index] = request(1'b1, NONSEQ, 1'b0, ADDR_IRQ_STATUS, WORD, 32'h0);
    if (reads > 0)
      run_batch(reads);
    taken_seen = 1'b0;
    for (int index = 0; index < reads; index++) begin
      if (batch_rdata[index][0] === 1'b1)
        taken_seen = 1'b1;
    end
    @(negedge hclk);
    bus_reset_begin = hcycle;
    bus_reset_end = hcycle + length;
    @(posedge hresetn);
    gate_entry = -1;
    if (taken_seen) begin
      write_register(ADDR_CONFIG, picture_config[entry_picture[entry + 1]]);
      trials_taken_seen++;
      trial_outcome = {trial_outcome, "S"};
    end else begin
      write_register(ADDR_CONFIG, picture_config[entry_picture[entry]]);
    end

    // Which copy the picture ran with
    if (taken_seen) begin
      next_written = 1'b1;
      wait_outputs(entry + 1);
      expect_register(ADDR_IRQ_STATUS, 32'h0, CFG_TAKEN,
                      $sformatf("%s: CONFIG written after hresetn for the next picture was taken with no request", label));
      expect_register(ADDR_STATUS, 32'h0, 32'h3, $sformatf("%s: next picture's CONFIG pending", label));
    end else begin
      next_written = 1'b0;
      resolved = 1'b0;
      start = cycle;
      while (!resolved) begin
        read_register(ADDR_IRQ_STATUS, value);
        if (value[0] === 1'b1) begin
          write_register(ADDR_IRQ_STATUS, CFG_TAKEN);
          trials_copied_after++;
          trial_outcome = {trial_outcome, "A"};
          resolved = 1'b1;
        end else if (out_entry > entry) begin
          expect_register(ADDR_STATUS, 32'h0, 32'h3, $sformatf("%s: CONFIG written again after a copy taken before hresetn", label));
          trials_copied_before++;
          trial_outcome = {trial_outcome, "B"};
          resolved = 1'b1;
        end else if (cycle > start + RESOLVE_LIMIT) begin
          read_register(ADDR_STATUS, value);
          fail($sformatf("%s: no copy and no output %0d cycles after the reset (STATUS %08h, input beat %0d)",
                         label, RESOLVE_LIMIT, value, in_beat));
          finish_run();
        end
      end
      wait_outputs(entry + 1);
    end
    expect_pictures_done(1, $sformatf("%s: pictures completed since hresetn", label));
    expect_register(ADDR_IRQ_STATUS, PICTURE_DONE, ALL, $sformatf("%s: IRQ_STATUS after the picture", label));
    write_register(ADDR_IRQ_STATUS, IRQ_MASK);
  endtask

  task automatic sweep_bus_reset(input int large_picture, input int small_picture);
    int request_read;
    int taken_read;
    int first_read;
    int last_read;
    int trial;
    bit next_written;
    if (picture_config[large_picture] == picture_config[small_picture]) begin
      fail("the hresetn sweep needs two pictures of different CONFIG");
      return;
    end
    add_entry(small_picture, 1'b1, READY_ALWAYS);
    measure_handshake(entry_count - 1, request_read, taken_read);
    if (failures > 0)
      return;

    // From before the request to past the acknowledge falling
    first_read = request_read > 2 ? request_read - 2 : 0;
    last_read = taken_read + 2 < HANDSHAKE_READS ? taken_read + 2 : HANDSHAKE_READS;
    trial = 0;
    for (int reads = first_read; reads <= last_read; reads++) begin
      for (int bin = 0; bin < PHASE_BINS; bin++) begin
        add_entry(trial % 2 == 0 ? large_picture : small_picture, 1'b1, READY_ALWAYS);
        trial++;
      end
    end
    add_entry(trial % 2 == 0 ? large_picture : small_picture, 1'b1, READY_ALWAYS);
    if (failures > 0)
      return;
    cycle_limit = cycle + 2 * work_cycles();

    trial = 0;
    next_written = 1'b0;
    for (int reads = first_read; reads <= last_read; reads++) begin
      trial_outcome = "";
      for (int bin = 0; bin < PHASE_BINS; bin++) begin
        bus_reset_trial(entry_count - 1 - (last_read - first_read + 1) * PHASE_BINS + trial, bin, reads, 1 + trial % 3,
                        next_written);
        trial++;
      end
      $display("olf_tb: hresetn after %0d reads, phase bins 0 to %0d: %s", reads, PHASE_BINS - 1, trial_outcome);
    end

    // Last picture, with no reset
    if (!next_written)
      write_register(ADDR_CONFIG, picture_config[entry_picture[entry_count - 1]]);
    config_ready[entry_count - 1] = 1'b1;
    take_config(entry_count - 1, 1'b1);
    wait_outputs(entry_count);
    $display("olf_tb: hresetn sweep, %0d trials: copy before the reset %0d (%0d seen by software), after it %0d",
             trial, trials_copied_before + trials_taken_seen, trials_taken_seen, trials_copied_after);
    if (trials_copied_before == 0 || trials_copied_after == 0 || trials_taken_seen == 0)
      fail("the hresetn sweep did not reach both sides of the copy");
  endtask

  // rst_n across the event transfers. A trial holds the picture's last output beat, or a beat that raises an
  // input error, lets it go at a clk edge in one phase bin against hclk and pulls rst_n a number of clk cycles
  // later. The event may be counted or dropped, but never twice and never changed, and the next picture must
  // run with its own CONFIG.
  localparam int EVENT_BINS = 2;
  localparam int EVENT_READS = 60;
  localparam int EVENT_SETTLE = 40;

  int events_counted = 0;
  int events_dropped = 0;

  task automatic wait_clk_phase(input int bin, input int bin_count, input bit need_ready);
    longint phase;
    int edges;
    edges = 0;
    forever begin
      @(posedge clk);
      phase = longint'(($realtime - hclk_rise_time) * 1000.0 + 0.5);
      if ((!need_ready || pi_ready === 1'b1) && phase * bin_count / 2500 == bin)
        break;
      edges++;
      if (edges > ALIGN_LIMIT) begin
        fail($sformatf("no clk edge in phase bin %0d of %0d within %0d edges", bin, bin_count, ALIGN_LIMIT));
        finish_run();
      end
    end
    #(DRIVE_DELAY);
  endtask

  // Holds the event's cause: the beat that carries the input error, or the picture's last output beat
  task automatic arm_event(input int entry, input bit error);
    int picture;
    picture = entry_picture[entry];
    if (error) begin
      gate_entry = entry;
      gate_beat = (macroblocks(picture) - 1) * BEATS_PER_MB + 5;
    end else begin
      out_gate_entry = entry;
      out_gate_beat = picture_out_beats[picture] - 1;
    end
    config_ready[entry] = 1'b1;
  endtask

  // Lets the held beat go. Returns the clk edge at which it is taken.
  task automatic release_event(input int entry, input bit error, input int bin, output longint accept_cycle);
    int picture;
    picture = entry_picture[entry];
    if (error) begin
      wait_gate();
      wait_clk_phase(bin, EVENT_BINS, 1'b1);
      accept_cycle = cycle + 1;
      gate_released = gate_beat;
      gate_beat = picture_in_beats[picture];
    end else begin
      while (!(out_entry == entry && out_beat == out_gate_beat && po_valid === 1'b1))
        @(posedge clk);
      repeat (EVENT_SETTLE)
        @(posedge clk);
      wait_clk_phase(bin, EVENT_BINS, 1'b0);
      accept_cycle = cycle + 1;
      out_gate_entry = -1;
    end
  endtask

  // Reads of IRQ_STATUS from the release, without reset, to place the sweep window
  task automatic measure_event(input int entry, input bit error, output int arrival_cycles);
    longint accept_cycle;
    longint start;
    int arrival;
    write_register(ADDR_CONFIG, picture_config[entry_picture[entry]]);
    arm_event(entry, error);
    release_event(entry, error, 0, accept_cycle);
    start = cycle;
    for (int index = 0; index < EVENT_READS; index++)
      batch_request[index] = request(1'b1, NONSEQ, 1'b0, ADDR_IRQ_STATUS, WORD, 32'h0);
    run_batch(EVENT_READS);
    arrival = -1;
    for (int index = EVENT_READS - 1; index >= 0; index--) begin
      if (batch_rdata[index][error ? 2 : 1] === 1'b1)
        arrival = index;
    end
    gate_entry = -1;
    wait_outputs(entry + 1);
    if (arrival < 0) begin
      fail($sformatf("%s event not seen within %0d reads", error ? "input error" : "picture_done", EVENT_READS));
      arrival_cycles = 0;
      return;
    end
    arrival_cycles = int'(real'(start - accept_cycle) + real'(arrival) * 2.5 / clk_period);
    $display("olf_tb: %s seen at read %0d, about %0d clk cycles after the beat", error ? "input error" : "picture_done",
             arrival, arrival_cycles);
    wait_register(ADDR_IRQ_STATUS, PICTURE_DONE, PICTURE_DONE, "picture_done after the measurement");
    write_register(ADDR_IRQ_STATUS, IRQ_MASK);
  endtask

  task automatic core_reset_trial(input int entry, input bit error, input int bin, input int offset, input int length,
                                  output bit counted);
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] status;
    logic [31:0] error_before;
    longint accept_cycle;
    int last_mb;
    string label;
    label = $sformatf("%s, %s, phase bin %0d, rst_n %0d cycles after the beat for %0d cycles",
                      picture_label[entry_picture[entry]], error ? "input error" : "picture_done", bin, offset, length);
    last_mb = macroblocks(entry_picture[entry]) - 1;
    read_register(ADDR_STATUS, count_before);
    read_register(ADDR_ERR_INFO, error_before);

    arm_event(entry, error);
    take_config(entry, 1'b1);
    write_register(ADDR_CONFIG, picture_config[entry_picture[entry + 1]]);
    release_event(entry, error, bin, accept_cycle);
    restart_entry = entry + 1;
    core_reset_begin = accept_cycle + offset;
    core_reset_end = core_reset_begin + length;
    while (cycle < core_reset_end + EVENT_SETTLE)
      @(posedge clk);
    repeat (EVENT_SETTLE)
      @(posedge hclk);
    gate_entry = -1;
    if (!error && out_last_cycle != accept_cycle)
      fail($sformatf("%s: last beat taken at clk edge %0d, not %0d", label, out_last_cycle, accept_cycle));
    if (error && gate_accept_cycle != accept_cycle)
      fail($sformatf("%s: faulty beat taken at clk edge %0d, not %0d", label, gate_accept_cycle, accept_cycle));

    read_register(ADDR_STATUS, count_after);
    read_register(ADDR_IRQ_STATUS, status);
    if (error) begin
      counted = status[2] === 1'b1;
      if (count_after[31:16] != count_before[31:16])
        fail($sformatf("%s: picture count moved from %0d to %0d for an interrupted picture", label, count_before[31:16], count_after[31:16]));
      if (status[1] !== 1'b0)
        fail($sformatf("%s: picture_done set for an interrupted picture", label));
      if (counted)
        expect_register(ADDR_ERR_INFO, error_info(entry, 2'd1, last_mb), ALL, $sformatf("%s: ERR_INFO", label));
      else
        expect_register(ADDR_ERR_INFO, error_before, ALL, $sformatf("%s: ERR_INFO after a dropped error", label));
    end else begin
      counted = count_after[31:16] == count_before[31:16] + 16'd1;
      if (!counted && count_after[31:16] != count_before[31:16])
        fail($sformatf("%s: picture count moved from %0d to %0d", label, count_before[31:16], count_after[31:16]));
      if (status[1] !== counted)
        fail($sformatf("%s: IRQ_STATUS.picture_done %b with the count moving by %0d", label, status[1],
                       count_after[31:16] - count_before[31:16]));
      if (status[2] !== 1'b0)
        fail($sformatf("%s: input error with no fault", label));
    end
    if (status[0] !== 1'b0)
      fail($sformatf("%s: cfg_taken with no request", label));
    write_register(ADDR_IRQ_STATUS, IRQ_MASK);
  endtask

  task automatic sweep_core_reset(input int large_picture, input int small_picture);
    int arrival [2];
    int first_offset [2];
    int last_offset [2];
    int trial;
    int entry;
    bit counted;
    string outcome;
    logic [31:0] status;

    // One measured picture of each kind, then the trials
    for (int kind = 0; kind < 2; kind++) begin
      add_entry(small_picture, 1'b1, READY_ALWAYS);
      if (kind == 1)
        add_fault(entry_count - 1, FAULT_FIRST_EXTRA, macroblocks(small_picture) - 1, 5);
      measure_event(entry_count - 1, kind == 1, arrival[kind]);
      // A reset decides the event some ten cycles before software sees it, so the window ends there
      first_offset[kind] = arrival[kind] > 14 ? arrival[kind] - 14 : 1;
      last_offset[kind] = arrival[kind] - 8 > first_offset[kind] + 4 ? arrival[kind] - 8 : first_offset[kind] + 4;
    end
    if (failures > 0)
      return;
    trial = 0;
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = first_offset[kind]; offset <= last_offset[kind]; offset++) begin
        for (int bin = 0; bin < EVENT_BINS; bin++) begin
          add_entry(trial % 2 == 0 ? large_picture : small_picture, 1'b1, READY_ALWAYS);
          if (kind == 1)
            add_fault(entry_count - 1, FAULT_FIRST_EXTRA, macroblocks(entry_picture[entry_count - 1]) - 1, 5);
          trial++;
        end
      end
    end
    add_entry(trial % 2 == 0 ? large_picture : small_picture, 1'b1, READY_ALWAYS);
    if (failures > 0)
      return;
    cycle_limit = cycle + 2 * work_cycles();

    // Each picture's CONFIG goes in ahead of its start, so the copy after a core reset finds it written
    entry = entry_count - 1 - trial;
    write_register(ADDR_CONFIG, picture_config[entry_picture[entry]]);
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = first_offset[kind]; offset <= last_offset[kind]; offset++) begin
        outcome = "";
        for (int bin = 0; bin < EVENT_BINS; bin++) begin
          core_reset_trial(entry, kind == 1, bin, offset, 3 + (offset + bin) % 3, counted);
          outcome = {outcome, counted ? "C" : "D"};
          if (counted)
            events_counted++;
          else
            events_dropped++;
          entry++;
        end
        $display("olf_tb: rst_n %0d clk cycles after the %s beat, phase bins 0 to %0d: %s", offset,
                 kind == 1 ? "input error" : "picture_done", EVENT_BINS - 1, outcome);
      end
    end

    // Last picture, with no reset
    read_register(ADDR_STATUS, status);
    config_ready[entry] = 1'b1;
    take_config(entry, 1'b1);
    wait_outputs(entry_count);
    expect_pictures_done(int'(status[31:16]) + 1, "picture count after the last picture of the rst_n sweep");
    $display("olf_tb: rst_n sweep, %0d trials: event counted %0d, dropped %0d", trial, events_counted, events_dropped);
    if (events_counted == 0 || events_dropped == 0)
      fail("the rst_n sweep did not reach both sides of the event transfer");
  endtask

  task automatic test_patterns();
    valid_percent = 85;
    ready_percent = 80;
    add_case("o1_pattern", READY_RANDOM);
    add_case("o2_pattern", READY_RANDOM);
    add_case("corner_above_left", READY_RANDOM);
    add_case("intra_overlap", READY_RANDOM);
    add_case("overlap_clamp", READY_RANDOM);
    add_case("d3_pattern", READY_RANDOM);
    if (failures > 0)
      return;
    cycle_limit = 2 * work_cycles();
    wait_released();
    run_schedule();
  endtask

  // Main sequence
  initial begin
    string text;
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("cases=%s", text))
      case_dir = text;
    in_random = 32'h9E37_79B9 ^ (32'(seed) * 32'h0001_0001);
    out_random = 32'h85EB_CA6B ^ (32'(seed) * 32'h0100_0001);
    if (in_random == 0)
      in_random = 32'h1;
    if (out_random == 0)
      out_random = 32'h2;
    $display("olf_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);

    plan_cases();
    for (int index = 0; index < case_total; index++)
      load_case(case_name[index], case_first[index], case_count[index]);
    if (failures > 0)
      finish_run();

    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "pictures": test_pictures();
      "config_set": test_config_set();
      "sweep": test_sweep();
      "backlog": test_backlog();
      "core_reset": test_core_reset();
      "bus_reset": test_bus_reset();
      "registers": test_registers();
      "widths": test_widths();
      "input_errors": test_input_errors();
      "patterns": test_patterns();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (failures == 0 && entry_count > 0 && out_entry != entry_count)
      fail($sformatf("run ended with %0d of %0d pictures received", out_entry, entry_count));
    if (failures == 0 && entry_count == 0)
      fail("run sent no picture");

    // Idle tail: nothing more may come out
    repeat (200)
      @(posedge clk);
    if (pi_valid === 1'b1)
      fail("input beats left over at the end of the run");
    finish_run();
  end

endmodule

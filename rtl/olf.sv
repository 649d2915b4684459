// olf: VC-1 overlap smoothing and loop filter, top level
module olf #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         pi_valid,
  output logic         pi_ready,
  input  logic [127:0] pi_data,
  input  logic         pi_first,
  input  logic [63:0]  pi_side,

  output logic         po_valid,
  input  logic         po_ready,
  output logic [127:0] po_data,
  output logic [1:0]   po_keep,
  output logic [10:0]  po_x,
  output logic [10:0]  po_y,
  output logic         po_chroma,
  output logic         po_last,

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  output logic         irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int GROUPS = LANES / 4;
  localparam int J4 = (4 + GROUPS - 1) / GROUPS;
  localparam int J2 = (2 + GROUPS - 1) / GROUPS;
  localparam int SLOTS = 2 * (3 * J4 + 4 * J2) + 2 * (4 * J4 + 4 * J2) + 5 * J4 + 6 * J4;

  // Chains are stitched after synthesis.
  assign scan_out = 16'd0;

  // Core reset
  logic rst_n_sync;
  logic rst;

  olf_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_sync)
  );

  assign rst = ~rst_n_sync;

  // Port reset
  // pi_ready and po_valid must drop as soon as rst_n falls, not at the next clk edge, so that no transfer
  // completes while the logic behind the port is in reset. A synchronizer of their own keeps the gate off the
  // reset tree of the core, which would not meet the port budgets.
  logic port_rst_n;
  logic pi_ready_q;
  logic po_valid_q;

  olf_reset_sync u_port_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (port_rst_n)
  );

  assign pi_ready = pi_ready_q & port_rst_n;
  assign po_valid = po_valid_q & port_rst_n;

  // Pixel input
  logic        fill_we;
  logic        fill_store;
  logic [5:0]  fill_waddr;
  logic [63:0] fill_wdata;
  logic        fill_grant;
  logic [1:0]  pending0;
  logic [1:0]  pending1;
  logic [4:0]  drained0;
  logic [4:0]  drained1;
  logic [1:0]  mb_avail;
  logic [63:0] side0;
  logic [63:0] side1;
  logic        mb_take;
  logic        mb_take_store;
  logic        mb_start;
  logic [1:0]  framing_error;

  olf_in u_in (
    .clk           (clk),
    .rst           (rst),
    .pi_valid      (pi_valid),
    .pi_ready      (pi_ready_q),
    .pi_data       (pi_data),
    .pi_first      (pi_first),
    .pi_side       (pi_side),
    .fill_we       (fill_we),
    .fill_store    (fill_store),
    .fill_waddr    (fill_waddr),
    .fill_wdata    (fill_wdata),
    .fill_grant    (fill_grant),
    .pending0      (pending0),
    .pending1      (pending1),
    .drained0      (drained0),
    .drained1      (drained1),
    .avail         (mb_avail),
    .side0         (side0),
    .side1         (side1),
    .mb_take       (mb_take),
    .mb_take_store (mb_take_store),
    .mb_start      (mb_start),
    .framing_error (framing_error)
  );

  // Current stores. The entry reads of the filter role go ahead of the write-back's reads, and the exit
  // writes ahead of the input's fill; a refused request waits.
  logic        ent_re;
  logic        ent_store;
  logic [5:0]  ent_raddr;
  logic        ex_we;
  logic        ex_store;
  logic [5:0]  ex_waddr;
  logic        ex_chroma;
  logic [63:0] luma_out_word;
  logic [63:0] chroma_out_word;
  logic        dr_re;
  logic        dr_store;
  logic [5:0]  dr_raddr;
  logic        dr_grant;
  logic [1:0]  cur_we;
  logic [5:0]  cur_waddr [2];
  logic [63:0] cur_wdata [2];
  logic [1:0]  cur_re;
  logic [5:0]  cur_raddr [2];
  logic [63:0] cur_rdata [2];

  assign fill_grant = fill_we & ~(ex_we & (ex_store == fill_store));
  assign dr_grant = dr_re & ~(ent_re & (ent_store == dr_store));

  for (genvar n = 0; n < 2; n++) begin : g_store
    logic exit_here;
    logic entry_here;

    assign exit_here = ex_we & (ex_store == 1'(n));
    assign entry_here = ent_re & (ent_store == 1'(n));
    assign cur_we[n] = exit_here | (fill_grant & (fill_store == 1'(n)));
    assign cur_waddr[n] = exit_here ? ex_waddr : fill_waddr;
    assign cur_wdata[n] = exit_here ? (ex_chroma ? chroma_out_word : luma_out_word) : fill_wdata;
    assign cur_re[n] = entry_here | (dr_grant & (dr_store == 1'(n)));
    assign cur_raddr[n] = entry_here ? ent_raddr : dr_raddr;
  end

  olf_rf_current u_current0 (
    .clk     (clk),
    .scan_en (scan_en),
    .we      (cur_we[0]),
    .waddr   (cur_waddr[0]),
    .wdata   (cur_wdata[0]),
    .re      (cur_re[0]),
    .raddr   (cur_raddr[0]),
    .rdata   (cur_rdata[0])
  );

  olf_rf_current u_current1 (
    .clk     (clk),
    .scan_en (scan_en),
    .we      (cur_we[1]),
    .waddr   (cur_waddr[1]),
    .wdata   (cur_wdata[1]),
    .re      (cur_re[1]),
    .raddr   (cur_raddr[1]),
    .rdata   (cur_rdata[1])
  );

  // Flag store
  logic        flag_ce;
  logic        flag_we;
  logic [6:0]  flag_addr;
  logic [63:0] flag_wdata;
  logic [63:0] flag_rdata;

  olf_ram_flags u_flags (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (flag_ce),
    .we      (flag_we),
    .addr    (flag_addr),
    .wdata   (flag_wdata),
    .rdata   (flag_rdata)
  );

  // Row buffers
  logic [3:0]   rb_rd_en;
  logic [6:0]   rb_rd_mbx;
  logic [3:0]   rb_rd_pair;
  logic [3:0]   rb_rd_grant;
  logic [255:0] rd_luma0;
  logic [255:0] rd_luma1;
  logic [255:0] rd_chroma0;
  logic [255:0] rd_chroma1;
  logic         rb_wr_luma;
  logic [2:0]   rb_wr_luma_line;
  logic         rb_wr_chroma;
  logic [2:0]   rb_wr_chroma_line;
  logic         rb_wr_field;
  logic         rb_wr_keep;
  logic [6:0]   rb_wr_mbx;
  logic [127:0] luma_line;
  logic [127:0] chroma_line;
  logic [3:0]   rb_ce;
  logic [3:0]   rb_we;
  logic [7:0]   rb_addr [4];
  logic [255:0] rb_wdata [4];
  logic [255:0] rb_rdata [4];

  olf_rowbuf u_rowbuf (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .rd_en           (rb_rd_en),
    .rd_mbx          (rb_rd_mbx),
    .rd_pair         (rb_rd_pair),
    .rd_grant        (rb_rd_grant),
    .rd_luma0        (rd_luma0),
    .rd_luma1        (rd_luma1),
    .rd_chroma0      (rd_chroma0),
    .rd_chroma1      (rd_chroma1),
    .wr_luma         (rb_wr_luma),
    .wr_luma_line    (rb_wr_luma_line),
    .luma_line       (luma_line),
    .wr_chroma       (rb_wr_chroma),
    .wr_chroma_line  (rb_wr_chroma_line),
    .chroma_line     (chroma_line),
    .wr_field        (rb_wr_field),
    .wr_keep         (rb_wr_keep),
    .wr_mbx          (rb_wr_mbx),
    .luma_p0_ce      (rb_ce[0]),
    .luma_p0_we      (rb_we[0]),
    .luma_p0_addr    (rb_addr[0]),
    .luma_p0_wdata   (rb_wdata[0]),
    .luma_p0_rdata   (rb_rdata[0]),
    .luma_p1_ce      (rb_ce[1]),
    .luma_p1_we      (rb_we[1]),
    .luma_p1_addr    (rb_addr[1]),
    .luma_p1_wdata   (rb_wdata[1]),
    .luma_p1_rdata   (rb_rdata[1]),
    .chroma_p0_ce    (rb_ce[2]),
    .chroma_p0_we    (rb_we[2]),
    .chroma_p0_addr  (rb_addr[2]),
    .chroma_p0_wdata (rb_wdata[2]),
    .chroma_p0_rdata (rb_rdata[2]),
    .chroma_p1_ce    (rb_ce[3]),
    .chroma_p1_we    (rb_we[3]),
    .chroma_p1_addr  (rb_addr[3]),
    .chroma_p1_wdata (rb_wdata[3]),
    .chroma_p1_rdata (rb_rdata[3])
  );

  olf_ram_rowbuf u_rowbuf_luma_p0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (rb_ce[0]),
    .we      (rb_we[0]),
    .addr    (rb_addr[0]),
    .wdata   (rb_wdata[0]),
    .rdata   (rb_rdata[0])
  );

  olf_ram_rowbuf u_rowbuf_luma_p1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (rb_ce[1]),
    .we      (rb_we[1]),
    .addr    (rb_addr[1]),
    .wdata   (rb_wdata[1]),
    .rdata   (rb_rdata[1])
  );

  olf_ram_rowbuf u_rowbuf_chroma_p0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (rb_ce[2]),
    .we      (rb_we[2]),
    .addr    (rb_addr[2]),
    .wdata   (rb_wdata[2]),
    .rdata   (rb_rdata[2])
  );

  olf_ram_rowbuf u_rowbuf_chroma_p1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (rb_ce[3]),
    .we      (rb_we[3]),
    .addr    (rb_addr[3]),
    .wdata   (rb_wdata[3]),
    .rdata   (rb_rdata[3])
  );

  // Register block
  logic        cfg_req;
  logic        cfg_ack;
  logic [31:0] cfg_word;
  logic        evt_req;
  logic [31:0] evt_word;
  logic        evt_ack;

  olf_regs u_regs (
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
    .clk       (clk),
    .rst       (rst),
    .cfg_req   (cfg_req),
    .cfg_ack   (cfg_ack),
    .cfg_word  (cfg_word),
    .evt_req   (evt_req),
    .evt_word  (evt_word),
    .evt_ack   (evt_ack)
  );

  // Sequencer and edge decoder
  logic                  tile_push;
  logic                  tile_room;
  logic                  tile_store;
  logic [3:0]            tile_row0;
  logic [4:0]            tile_rows;
  logic [10:0]           tile_luma_x;
  logic [10:0]           tile_luma_y;
  logic                  tile_ystep;
  logic [1:0]            tile_keep;
  logic                  tile_chroma_en;
  logic [10:0]           tile_chroma_x;
  logic [10:0]           tile_chroma_y;
  logic                  tile_last;
  logic                  luma_row_done;
  logic                  chroma_row_done;
  logic                  cur_store;
  logic [1:0]            luma_e;
  logic [4:0]            luma_row;
  logic                  luma_left;
  logic                  luma_half0;
  logic                  luma_half1;
  logic                  luma_rb;
  logic [1:0]            luma_rb_line;
  logic                  luma_shift;
  logic [1:0]            luma_shift_e;
  logic                  luma_exit_bank;
  logic [4:0]            luma_exit_row;
  logic                  luma_carry;
  logic                  luma_hold;
  logic                  luma_out_half;
  logic                  chroma_e;
  logic [3:0]            chroma_row;
  logic                  chroma_left;
  logic                  chroma_cb;
  logic                  chroma_cr;
  logic                  chroma_rb;
  logic [1:0]            chroma_rb_line;
  logic                  chroma_shift;
  logic                  chroma_shift_e;
  logic                  chroma_out_plane;
  logic [SLOTS-1:0]      slot_hot;
  logic                  slot_valid;
  logic [6:0]            slot_index;
  logic                  entry_luma;
  logic [1:0]            entry_luma_e;
  logic                  entry_chroma;
  logic                  entry_chroma_e;
  logic                  frame;
  logic [3:0]            fieldtx_below;
  logic [LANES-1:0]      line_en;
  logic [LANES-1:0]      line_loop;
  logic [LANES-1:0]      line_a1;
  logic [LANES-1:0]      line_odd;
  logic [5*LANES-1:0]    line_pq;
  logic                  pic_done;

  olf_edge #(
    .LANES (LANES)
  ) u_edge (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .mb_avail          (mb_avail),
    .side0             (side0),
    .side1             (side1),
    .mb_take           (mb_take),
    .mb_take_store     (mb_take_store),
    .mb_start          (mb_start),
    .framing_error     (framing_error),
    .ent_re            (ent_re),
    .ent_store         (ent_store),
    .ent_raddr         (ent_raddr),
    .ex_we             (ex_we),
    .ex_store          (ex_store),
    .ex_waddr          (ex_waddr),
    .ex_chroma         (ex_chroma),
    .pending0          (pending0),
    .pending1          (pending1),
    .drained0          (drained0),
    .drained1          (drained1),
    .flag_ce           (flag_ce),
    .flag_we           (flag_we),
    .flag_addr         (flag_addr),
    .flag_wdata        (flag_wdata),
    .flag_rdata        (flag_rdata),
    .rb_rd_en          (rb_rd_en),
    .rb_rd_mbx         (rb_rd_mbx),
    .rb_rd_pair        (rb_rd_pair),
    .rb_rd_grant       (rb_rd_grant),
    .rb_wr_luma        (rb_wr_luma),
    .rb_wr_luma_line   (rb_wr_luma_line),
    .rb_wr_chroma      (rb_wr_chroma),
    .rb_wr_chroma_line (rb_wr_chroma_line),
    .rb_wr_field       (rb_wr_field),
    .rb_wr_keep        (rb_wr_keep),
    .rb_wr_mbx         (rb_wr_mbx),
    .cfg_req           (cfg_req),
    .cfg_ack           (cfg_ack),
    .cfg_word          (cfg_word),
    .evt_req           (evt_req),
    .evt_word          (evt_word),
    .evt_ack           (evt_ack),
    .tile_push         (tile_push),
    .tile_room         (tile_room),
    .tile_store        (tile_store),
    .tile_row0         (tile_row0),
    .tile_rows         (tile_rows),
    .tile_luma_x       (tile_luma_x),
    .tile_luma_y       (tile_luma_y),
    .tile_ystep        (tile_ystep),
    .tile_keep         (tile_keep),
    .tile_chroma_en    (tile_chroma_en),
    .tile_chroma_x     (tile_chroma_x),
    .tile_chroma_y     (tile_chroma_y),
    .tile_last         (tile_last),
    .luma_row_done     (luma_row_done),
    .chroma_row_done   (chroma_row_done),
    .pic_done          (pic_done),
    .cur_store         (cur_store),
    .luma_e            (luma_e),
    .luma_row          (luma_row),
    .luma_left         (luma_left),
    .luma_half0        (luma_half0),
    .luma_half1        (luma_half1),
    .luma_rb           (luma_rb),
    .luma_rb_line      (luma_rb_line),
    .luma_shift        (luma_shift),
    .luma_shift_e      (luma_shift_e),
    .luma_exit_bank    (luma_exit_bank),
    .luma_exit_row     (luma_exit_row),
    .luma_carry        (luma_carry),
    .luma_hold         (luma_hold),
    .luma_out_half     (luma_out_half),
    .chroma_e          (chroma_e),
    .chroma_row        (chroma_row),
    .chroma_left       (chroma_left),
    .chroma_cb         (chroma_cb),
    .chroma_cr         (chroma_cr),
    .chroma_rb         (chroma_rb),
    .chroma_rb_line    (chroma_rb_line),
    .chroma_shift      (chroma_shift),
    .chroma_shift_e    (chroma_shift_e),
    .chroma_out_plane  (chroma_out_plane),
    .slot_hot          (slot_hot),
    .slot_valid        (slot_valid),
    .slot_index        (slot_index),
    .entry_luma        (entry_luma),
    .entry_luma_e      (entry_luma_e),
    .entry_chroma      (entry_chroma),
    .entry_chroma_e    (entry_chroma_e),
    .frame             (frame),
    .fieldtx_below     (fieldtx_below),
    .line_en           (line_en),
    .line_loop         (line_loop),
    .line_a1           (line_a1),
    .line_odd          (line_odd),
    .line_pq           (line_pq)
  );

  // Transpose arrays
  logic [LANES*64-1:0] lane_pix;
  logic [LANES*8-1:0]  lane_pix_high;
  logic [LANES-1:0]    ovl_wr;
  logic [LANES*32-1:0] ovl_pix;
  logic [LANES*40-1:0] ovl_raw;
  logic [LANES-1:0]    lf_wr;
  logic [LANES*16-1:0] lf_pix;
  logic [LANES-1:0]    decision;

  olf_xpose #(
    .LANES (LANES)
  ) u_xpose (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .frame             (frame),
    .fieldtx_below     (fieldtx_below),
    .cur_rdata0        (cur_rdata[0]),
    .cur_rdata1        (cur_rdata[1]),
    .cur_store         (cur_store),
    .rb_luma0          (rd_luma0),
    .rb_luma1          (rd_luma1),
    .rb_chroma0        (rd_chroma0),
    .rb_chroma1        (rd_chroma1),
    .luma_e            (luma_e),
    .luma_row          (luma_row),
    .luma_left         (luma_left),
    .luma_half0        (luma_half0),
    .luma_half1        (luma_half1),
    .luma_rb           (luma_rb),
    .luma_rb_line      (luma_rb_line),
    .luma_shift        (luma_shift),
    .luma_shift_e      (luma_shift_e),
    .luma_exit_bank    (luma_exit_bank),
    .luma_exit_row     (luma_exit_row),
    .luma_carry        (luma_carry),
    .luma_hold         (luma_hold),
    .luma_out_half     (luma_out_half),
    .luma_out_word     (luma_out_word),
    .luma_line         (luma_line),
    .chroma_e          (chroma_e),
    .chroma_row        (chroma_row),
    .chroma_left       (chroma_left),
    .chroma_cb         (chroma_cb),
    .chroma_cr         (chroma_cr),
    .chroma_rb         (chroma_rb),
    .chroma_rb_line    (chroma_rb_line),
    .chroma_shift      (chroma_shift),
    .chroma_shift_e    (chroma_shift_e),
    .chroma_out_plane  (chroma_out_plane),
    .chroma_out_word   (chroma_out_word),
    .chroma_line       (chroma_line),
    .slot_hot          (slot_hot),
    .slot_valid        (slot_valid),
    .slot_index        (slot_index),
    .entry_luma        (entry_luma),
    .entry_luma_e      (entry_luma_e),
    .entry_chroma      (entry_chroma),
    .entry_chroma_e    (entry_chroma_e),
    .lane_pix          (lane_pix),
    .lane_pix_high     (lane_pix_high),
    .ovl_wr            (ovl_wr),
    .ovl_pix           (ovl_pix),
    .ovl_raw           (ovl_raw),
    .lf_wr             (lf_wr),
    .lf_pix            (lf_pix)
  );

  // Lanes. A segment occupies lanes 4g..4g+3, and lane 4g+2 holds its third line. Lanes past the last
  // whole group only take overlap lines.
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    localparam bit Loop = k < 4 * GROUPS;
    logic decision_in;

    if (Loop) begin : g_segment
      assign decision_in = decision[4*(k/4) + 2];
    end else begin : g_single
      assign decision_in = 1'b0;
    end

    olf_lane #(
      .LOOP (Loop)
    ) u_lane (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .line_en     (line_en[k]),
      .loop        (line_loop[k]),
      .a1_copy     (line_a1[k]),
      .odd         (line_odd[k]),
      .pq          (line_pq[5*k +: 5]),
      .pix         (lane_pix[64*k +: 64]),
      .pix_high    (lane_pix_high[8*k +: 8]),
      .decision_in (decision_in),
      .decision    (decision[k]),
      .ovl_wr      (ovl_wr[k]),
      .ovl_pix     (ovl_pix[32*k +: 32]),
      .ovl_raw     (ovl_raw[40*k +: 40]),
      .lf_wr       (lf_wr[k]),
      .lf_pix      (lf_pix[16*k +: 16])
    );
  end

  // Write-back
  olf_wb u_wb (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .tile_push       (tile_push),
    .tile_room       (tile_room),
    .tile_store      (tile_store),
    .tile_row0       (tile_row0),
    .tile_rows       (tile_rows),
    .tile_luma_x     (tile_luma_x),
    .tile_luma_y     (tile_luma_y),
    .tile_ystep      (tile_ystep),
    .tile_keep       (tile_keep),
    .tile_chroma_en  (tile_chroma_en),
    .tile_chroma_x   (tile_chroma_x),
    .tile_chroma_y   (tile_chroma_y),
    .tile_last       (tile_last),
    .luma_row_done   (luma_row_done),
    .chroma_row_done (chroma_row_done),
    .dr_re           (dr_re),
    .dr_store        (dr_store),
    .dr_raddr        (dr_raddr),
    .dr_grant        (dr_grant),
    .dr_rdata0       (cur_rdata[0]),
    .dr_rdata1       (cur_rdata[1]),
    .pending0        (pending0),
    .pending1        (pending1),
    .drained0        (drained0),
    .drained1        (drained1),
    .po_valid        (po_valid_q),
    .po_ready        (po_ready),
    .po_data         (po_data),
    .po_keep         (po_keep),
    .po_x            (po_x),
    .po_y            (po_y),
    .po_chroma       (po_chroma),
    .po_last         (po_last),
    .pic_done        (pic_done)
  );

endmodule

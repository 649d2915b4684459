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
  localparam int SLOTS = 2 * ((32 + LANES - 1) / LANES) + 2 * ((16 + LANES - 1) / LANES) +
                         6 * ((8 + GROUPS - 1) / GROUPS) + 6 * ((4 + GROUPS - 1) / GROUPS);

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

  // Pixel input and current stores
  logic [1:0]  cur_we;
  logic [5:0]  cur_waddr;
  logic [63:0] cur_wdata;
  logic        cur_re0;
  logic        cur_re1;
  logic [5:0]  cur_raddr;
  logic [63:0] cur_rdata0;
  logic [63:0] cur_rdata1;
  logic        mb_avail;
  logic        mb_store;
  logic [63:0] mb_side;
  logic        mb_take;
  logic        err_first;

  olf_in u_in (
    .clk       (clk),
    .rst       (rst),
    .pi_valid  (pi_valid),
    .pi_ready  (pi_ready_q),
    .pi_data   (pi_data),
    .pi_first  (pi_first),
    .pi_side   (pi_side),
    .cur_we    (cur_we),
    .cur_waddr (cur_waddr),
    .cur_wdata (cur_wdata),
    .mb_avail  (mb_avail),
    .mb_store  (mb_store),
    .mb_side   (mb_side),
    .mb_take   (mb_take),
    .err_first (err_first)
  );

  olf_rf_current u_current0 (
    .clk     (clk),
    .scan_en (scan_en),
    .we      (cur_we[0]),
    .waddr   (cur_waddr),
    .wdata   (cur_wdata),
    .re      (cur_re0),
    .raddr   (cur_raddr),
    .rdata   (cur_rdata0)
  );

  olf_rf_current u_current1 (
    .clk     (clk),
    .scan_en (scan_en),
    .we      (cur_we[1]),
    .waddr   (cur_waddr),
    .wdata   (cur_wdata),
    .re      (cur_re1),
    .raddr   (cur_raddr),
    .rdata   (cur_rdata1)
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
  logic          rd_start;
  logic [6:0]    rd_mbx;
  logic          rd_field;
  logic          rd_done;
  logic [1023:0] rd_luma;
  logic [1023:0] rd_chroma;
  logic          wr_start;
  logic [6:0]    wr_mbx;
  logic          wr_field;
  logic [1023:0] wr_luma;
  logic [1023:0] wr_chroma;
  logic          wr_done;
  logic [3:0]    rb_ce;
  logic [3:0]    rb_we;
  logic [7:0]    rb_addr [4];
  logic [255:0]  rb_wdata [4];
  logic [255:0]  rb_rdata [4];

  olf_rowbuf u_rowbuf (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .rd_start        (rd_start),
    .rd_mbx          (rd_mbx),
    .rd_field        (rd_field),
    .rd_done         (rd_done),
    .rd_luma         (rd_luma),
    .rd_chroma       (rd_chroma),
    .wr_start        (wr_start),
    .wr_mbx          (wr_mbx),
    .wr_field        (wr_field),
    .wr_luma         (wr_luma),
    .wr_chroma       (wr_chroma),
    .wr_done         (wr_done),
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
  logic                tile_free;
  logic                tile_load;
  logic [3:0]          tile_row0;
  logic [4:0]          tile_rows;
  logic [10:0]         tile_luma_x;
  logic [10:0]         tile_luma_y;
  logic                tile_ystep;
  logic [1:0]          tile_keep;
  logic                tile_chroma_en;
  logic [10:0]         tile_chroma_x;
  logic [10:0]         tile_chroma_y;
  logic                tile_last;
  logic [2047:0]       tile_luma;
  logic [1023:0]       tile_chroma;
  logic                pic_done;
  logic                slot_valid;
  logic [6:0]          slot_index;
  logic [SLOTS-1:0]    slot_hot;
  logic                frame;
  logic [3:0]          fieldtx_below;
  logic [LANES-1:0]    line_en;
  logic                line_loop;
  logic                line_a1;
  logic [LANES-1:0]    line_odd;
  logic [5*LANES-1:0]  line_pq;

  olf_edge #(
    .LANES (LANES)
  ) u_edge (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .mb_avail       (mb_avail),
    .mb_store       (mb_store),
    .mb_side        (mb_side),
    .mb_take        (mb_take),
    .err_first      (err_first),
    .cur_we         (cur_we),
    .cur_waddr      (cur_waddr),
    .cur_re0        (cur_re0),
    .cur_re1        (cur_re1),
    .cur_raddr      (cur_raddr),
    .flag_ce        (flag_ce),
    .flag_we        (flag_we),
    .flag_addr      (flag_addr),
    .flag_wdata     (flag_wdata),
    .flag_rdata     (flag_rdata),
    .rd_start       (rd_start),
    .rd_mbx         (rd_mbx),
    .rd_field       (rd_field),
    .rd_done        (rd_done),
    .wr_start       (wr_start),
    .wr_mbx         (wr_mbx),
    .wr_field       (wr_field),
    .wr_done        (wr_done),
    .cfg_req        (cfg_req),
    .cfg_ack        (cfg_ack),
    .cfg_word       (cfg_word),
    .evt_req        (evt_req),
    .evt_word       (evt_word),
    .evt_ack        (evt_ack),
    .tile_free      (tile_free),
    .tile_load      (tile_load),
    .tile_row0      (tile_row0),
    .tile_rows      (tile_rows),
    .tile_luma_x    (tile_luma_x),
    .tile_luma_y    (tile_luma_y),
    .tile_ystep     (tile_ystep),
    .tile_keep      (tile_keep),
    .tile_chroma_en (tile_chroma_en),
    .tile_chroma_x  (tile_chroma_x),
    .tile_chroma_y  (tile_chroma_y),
    .tile_last      (tile_last),
    .pic_done       (pic_done),
    .slot_valid     (slot_valid),
    .slot_index     (slot_index),
    .slot_hot       (slot_hot),
    .frame          (frame),
    .fieldtx_below  (fieldtx_below),
    .line_en        (line_en),
    .line_loop      (line_loop),
    .line_a1        (line_a1),
    .line_odd       (line_odd),
    .line_pq        (line_pq)
  );

  // Windows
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
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .cur_re0     (cur_re0),
    .cur_re1     (cur_re1),
    .cur_raddr   (cur_raddr),
    .cur_rdata0  (cur_rdata0),
    .cur_rdata1  (cur_rdata1),
    .rd_done     (rd_done),
    .rd_luma     (rd_luma),
    .rd_chroma   (rd_chroma),
    .slot_valid  (slot_valid),
    .slot_index  (slot_index),
    .slot_hot    (slot_hot),
    .frame         (frame),
    .fieldtx_below (fieldtx_below),
    .lane_pix    (lane_pix),
    .lane_pix_high (lane_pix_high),
    .ovl_wr      (ovl_wr),
    .ovl_pix     (ovl_pix),
    .ovl_raw     (ovl_raw),
    .lf_wr       (lf_wr),
    .lf_pix      (lf_pix),
    .tile_load   (tile_load),
    .tile_luma   (tile_luma),
    .tile_chroma (tile_chroma),
    .wr_luma     (wr_luma),
    .wr_chroma   (wr_chroma)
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
      .loop        (line_loop),
      .a1_copy     (line_a1),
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
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .tile_free      (tile_free),
    .tile_load      (tile_load),
    .tile_luma      (tile_luma),
    .tile_chroma    (tile_chroma),
    .tile_row0      (tile_row0),
    .tile_rows      (tile_rows),
    .tile_luma_x    (tile_luma_x),
    .tile_luma_y    (tile_luma_y),
    .tile_ystep     (tile_ystep),
    .tile_keep      (tile_keep),
    .tile_chroma_en (tile_chroma_en),
    .tile_chroma_x  (tile_chroma_x),
    .tile_chroma_y  (tile_chroma_y),
    .tile_last      (tile_last),
    .po_valid       (po_valid_q),
    .po_ready       (po_ready),
    .po_data        (po_data),
    .po_keep        (po_keep),
    .po_x           (po_x),
    .po_y           (po_y),
    .po_chroma      (po_chroma),
    .po_last        (po_last),
    .pic_done       (pic_done)
  );

endmodule

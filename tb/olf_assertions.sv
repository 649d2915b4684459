// Properties of the sequencer, the current stores, the write-back queue and the register block, bound into the RTL
// from the bench

module olf_edge_assertions #(
  parameter int EN_BITS = 168
) (
  input logic               clk,
  input logic               rst,
  input logic               tables_in_use,
  input logic [EN_BITS-1:0] en_next,
  input logic [EN_BITS-1:0] en_table
);

  // The enable tables are registered once, in run cycle 2, and the lanes read them through the whole
  // issue, so everything they decode must hold still until the step ends. scan_en also opens the gate of
  // the above word, so this holds with scan_en low only.
  tables_hold: assert property (@(posedge clk) disable iff (rst) tables_in_use |-> en_next == en_table)
    else $error("olf_edge: the enable tables' inputs changed after they were registered");

endmodule

module olf_store_assertions (
  input logic       clk,
  input logic       rst,
  input logic       ent_re,
  input logic       ent_store,
  input logic [5:0] ent_raddr,
  input logic       ex_we,
  input logic       ex_store,
  input logic [5:0] ex_waddr,
  input logic       fill_write,
  input logic       fill_store,
  input logic [5:0] fill_waddr,
  input logic       drain_read,
  input logic       dr_store,
  input logic [5:0] dr_raddr
);

  // Word state per store: filled but not yet entered, written by a leaving row since the fill, and holding
  // a tile word that the write-back has not read
  logic [63:0] unread [2];
  logic [63:0] exited [2];
  logic [63:0] unsent [2];

  // Reads are applied before writes, because the register file returns the old word when a read and a
  // write of one address meet in a cycle. An unknown rst counts as reset, as it is in four states until
  // the first edge.
  always_ff @(posedge clk) begin
    if (rst !== 1'b0) begin
      unread <= '{2{64'd0}};
      exited <= '{2{64'd0}};
      unsent <= '{2{64'd0}};
    end else begin
      if (ent_re)
        unread[ent_store][ent_raddr] <= 1'b0;
      if (drain_read)
        unsent[dr_store][dr_raddr] <= 1'b0;
      if (fill_write) begin
        unread[fill_store][fill_waddr] <= 1'b1;
        exited[fill_store][fill_waddr] <= 1'b0;
      end
      if (ex_we) begin
        exited[ex_store][ex_waddr] <= 1'b1;
        unsent[ex_store][ex_waddr] <= 1'b1;
      end
    end
  end

  entry_reads_fill: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    ent_re |-> !exited[ent_store][ent_raddr])
    else $error("olf: entry read a current-store word that a leaving row had written since its fill");

  exit_after_entry: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    ex_we && ex_waddr < 6'd48 |-> !unread[ex_store][ex_waddr])
    else $error("olf: leaving row wrote a current-store word before the entry had read it");

  exit_after_drain: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    ex_we |-> !unsent[ex_store][ex_waddr])
    else $error("olf: leaving row wrote a current-store word before the write-back had read its tile");

  fill_after_drain: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    fill_write |-> !unsent[fill_store][fill_waddr])
    else $error("olf: fill wrote a current-store word before the write-back had read its tile");

endmodule

module olf_wb_assertions #(
  parameter int TILE_BITS = 55
) (
  input logic                 clk,
  input logic                 rst,
  input logic                 tile_push,
  input logic                 tile_room,
  input logic                 push,
  input logic                 pop,
  input logic [1:0]           used,
  input logic [TILE_BITS-1:0] incoming,
  input logic [TILE_BITS-1:0] head
);

  // Tiles in push order. The head is compared before this cycle's pop and push are applied, which the
  // assertions see through their sampled values.
  logic [TILE_BITS-1:0] kept [4];
  int kept_count;

  always @(posedge clk) begin
    if (rst !== 1'b0) begin
      kept_count = 0;
    end else begin
      if (pop && kept_count > 0) begin
        for (int i = 0; i < 3; i++)
          kept[i] = kept[i + 1];
        kept_count--;
      end
      if (push && kept_count < 4) begin
        kept[kept_count] = incoming;
        kept_count++;
      end
    end
  end

  // A step offers its tile only when the queue has room, since a refused push is not repeated.
  queue_push_with_room: assert property (@(posedge clk) disable iff (rst !== 1'b0) tile_push |-> tile_room)
    else $error("olf_wb: a tile was offered with the queue full");

  queue_pop_with_tile: assert property (@(posedge clk) disable iff (rst !== 1'b0) pop |-> used != 2'd0)
    else $error("olf_wb: a tile left an empty queue");

  queue_pops_oldest: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    pop |-> kept_count == int'(used) && head == kept[0])
    else $error("olf_wb: the tile that left the queue was not the oldest one pushed");

endmodule

module olf_regs_assertions (
  input logic hclk,
  input logic hresetn,
  input logic cfg_take
);

  // The register block is judged from its second edge on, because in four states its flops are unknown
  // until the first edge in reset has cleared them.
  bit cleared = 1'b0;

  always @(posedge hclk)
    cleared <= 1'b1;

  // The request synchronizer clears as soon as hresetn falls, so no copy is taken in reset or on the
  // first edge after it.
  no_copy_in_reset: assert property (@(posedge hclk) cleared && (!hresetn || $rose(hresetn)) |-> !cfg_take)
    else $error("olf_regs: CONFIG copied while hresetn was low or had just risen");

endmodule

// Bindings
bind olf_edge olf_edge_assertions #(
  .EN_BITS (EnBits)
) u_assertions (
  .clk           (clk),
  .rst           (rst),
  .tables_in_use (state == Run && decoded),
  .en_next       (en_next),
  .en_table      (en_table)
);

bind olf olf_store_assertions u_store_assertions (
  .clk        (clk),
  .rst        (rst),
  .ent_re     (ent_re),
  .ent_store  (ent_store),
  .ent_raddr  (ent_raddr),
  .ex_we      (ex_we),
  .ex_store   (ex_store),
  .ex_waddr   (ex_waddr),
  .fill_write (fill_we & fill_grant),
  .fill_store (fill_store),
  .fill_waddr (fill_waddr),
  .drain_read (dr_re & dr_grant),
  .dr_store   (dr_store),
  .dr_raddr   (dr_raddr)
);

bind olf_wb olf_wb_assertions #(
  .TILE_BITS ($bits(head))
) u_wb_assertions (
  .clk       (clk),
  .rst       (rst),
  .tile_push (tile_push),
  .tile_room (tile_room),
  .push      (push),
  .pop       (pop),
  .used      (used),
  .incoming  (incoming),
  .head      (head)
);

bind olf_regs olf_regs_assertions u_assertions (
  .hclk     (hclk),
  .hresetn  (hresetn),
  .cfg_take (cfg_take)
);

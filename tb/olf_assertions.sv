// Properties of the sequencer and the register block, bound into the RTL from the bench

module olf_edge_assertions #(
  parameter int EN_BITS = 168
) (
  input logic               clk,
  input logic               rst,
  input logic               tables_in_use,
  input logic [EN_BITS-1:0] en_next,
  input logic [EN_BITS-1:0] en_table,
  input logic               finish_next,
  input logic               busy_next
);

  // The enable tables are registered once, in run cycle 2, and the lanes read them through the whole
  // issue, so everything they decode must hold still until the step ends. scan_en also opens the gate of
  // the above word, so this holds with scan_en low only.
  tables_hold: assert property (@(posedge clk) disable iff (rst) tables_in_use |-> en_next == en_table)
    else $error("olf_edge: the enable tables' inputs changed after they were registered");

  // The row-buffer write of the previous step ends before the filter passes do, so a step never
  // finishes while a write is still open.
  finish_after_write: assert property (@(posedge clk) disable iff (rst) !(finish_next && busy_next))
    else $error("olf_edge: step finished while the row-buffer write was open");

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
  .en_table      (en_table),
  .finish_next   (finish_next),
  .busy_next     (busy_next)
);

bind olf_regs olf_regs_assertions u_assertions (
  .hclk     (hclk),
  .hresetn  (hresetn),
  .cfg_take (cfg_take)
);

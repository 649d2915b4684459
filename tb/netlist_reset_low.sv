// Control outputs of the reset check held low through reset and just after it, checked beside reset_xcheck
`timescale 1ns / 1ps

module netlist_reset_low;

  localparam int SETTLE_EDGES = 2;
  localparam int AFTER_EDGES = 2;

  // Edges since each reset fell and since it rose
  int clk_in_reset = 0;
  int clk_after = -1;
  int hclk_in_reset = 0;
  int hclk_after = -1;

  // Sampled at the falling edges, away from the edges that change the outputs
  always @(negedge reset_xcheck.clk) begin
    if (reset_xcheck.rst_n === 1'b0) begin
      clk_in_reset++;
      clk_after = -1;
    end else if (clk_in_reset > 0 && clk_after < AFTER_EDGES) begin
      clk_after++;
    end
    if (clk_in_reset >= SETTLE_EDGES && reset_xcheck.rst_n === 1'b0
        && (reset_xcheck.pi_ready !== 1'b0 || reset_xcheck.po_valid !== 1'b0))
      reset_xcheck.fail($sformatf("core in reset: pi_ready=%b po_valid=%b, expected 0", reset_xcheck.pi_ready,
                                  reset_xcheck.po_valid));
    if (clk_after >= 0 && clk_after < AFTER_EDGES && (reset_xcheck.po_valid !== 1'b0 || reset_xcheck.po_last !== 1'b0))
      reset_xcheck.fail($sformatf("core just out of reset: po_valid=%b po_last=%b, expected 0", reset_xcheck.po_valid,
                                  reset_xcheck.po_last));
  end

  always @(negedge reset_xcheck.hclk) begin
    if (reset_xcheck.hresetn === 1'b0) begin
      hclk_in_reset++;
      hclk_after = -1;
    end else if (hclk_in_reset > 0 && hclk_after < AFTER_EDGES) begin
      hclk_after++;
    end
    if (hclk_in_reset >= SETTLE_EDGES && (reset_xcheck.hresetn === 1'b0 || hclk_after < AFTER_EDGES)
        && (reset_xcheck.hresp !== 1'b0 || reset_xcheck.irq !== 1'b0))
      reset_xcheck.fail($sformatf("AHB side in reset or just out of it: hresp=%b irq=%b, expected 0", reset_xcheck.hresp,
                                  reset_xcheck.irq));
  end

endmodule

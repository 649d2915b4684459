// Write address of the row-buffer macros at their second-half loads, bound into the bench. The write column and
// pair registers load with a line's second half, and the write then uses them. For each macro the probe counts the
// second-half loads, those whose address (the macroblock column and the pair) differs from that of the cycle
// before, and those that follow another second-half load directly. A register that loaded in every other cycle
// would hold the right address at every write where the last two counts are zero.
module olf_write_address_probe;

  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic [7:0] address;
    logic [7:0] address_before;
    logic       second;
    logic       second_before;
    int         loads;
    int         changed;
    int         adjacent;

    assign address = {olf_tb.dut.u_rowbuf.wr_mbx, olf_tb.dut.u_rowbuf.g_macro[m].pair};
    assign second = olf_tb.dut.u_rowbuf.g_macro[m].load && olf_tb.dut.u_rowbuf.g_macro[m].half;

    always @(posedge olf_tb.dut.clk) begin
      if (second) begin
        loads++;
        if (address != address_before)
          changed++;
        if (second_before)
          adjacent++;
      end
      address_before <= address;
      second_before <= second;
    end

    final
      $display("FIGURE write_address macro %0d loads %0d changed %0d adjacent %0d", m, loads, changed, adjacent);
  end

endmodule

bind olf_tb olf_write_address_probe u_write_address_probe ();

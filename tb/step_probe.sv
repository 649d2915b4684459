// Longest macroblock step and longest period between macroblock steps of a row, bound into the bench
module olf_step_probe;

  int  start;
  int  cycle;
  int  longest [2];
  bit  running;

  // Step start to the next step start, both macroblock steps, which leaves out the row-end flush. A period
  // counts only if the input was valid and the output ready in each of its cycles, so bench stalls stay out.
  int  mb_go;
  bit  mb_before;
  bit  free_flow;
  int  period [2];

  // frame only follows a new picture after its first step has started, so the period takes the structure
  // from field_pic, which the CONFIG copy sets before that step.
  always @(posedge olf_tb.dut.clk) begin
    cycle++;
    if (olf_tb.dut.u_edge.go && olf_tb.dut.u_edge.need_mb) begin
      start = cycle;
      running = 1'b1;
    end else if (running && olf_tb.dut.u_edge.step_done) begin
      running = 1'b0;
      if (cycle - start > longest[olf_tb.dut.u_edge.frame])
        longest[olf_tb.dut.u_edge.frame] = cycle - start;
    end

    free_flow &= olf_tb.pi_valid === 1'b1 && olf_tb.po_ready === 1'b1;
    if (olf_tb.dut.u_edge.rst) begin
      mb_before = 1'b0;
    end else if (olf_tb.dut.u_edge.go) begin
      if (olf_tb.dut.u_edge.need_mb && mb_before && free_flow
          && cycle - mb_go > period[!olf_tb.dut.u_edge.field_pic])
        period[!olf_tb.dut.u_edge.field_pic] = cycle - mb_go;
      mb_before = olf_tb.dut.u_edge.need_mb;
      mb_go = cycle;
      free_flow = 1'b1;
    end
  end

  final begin
    $display("FIGURE longest_step field %0d frame %0d", longest[0], longest[1]);
    $display("FIGURE longest_period field %0d frame %0d", period[0], period[1]);
  end

endmodule

bind olf_tb olf_step_probe u_step_probe ();

// Longest macroblock step, from its start to the end of both bands' phases, bound into the bench
module olf_step_probe;

  int  start;
  int  cycle;
  int  longest [2];
  bit  running;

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
  end

  final
    $display("FIGURE longest_step field %0d frame %0d", longest[0], longest[1]);

endmodule

bind olf_tb olf_step_probe u_step_probe ();

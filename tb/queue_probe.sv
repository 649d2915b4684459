// Cycles in which the write-back queue takes a push and a pop at once, by tiles queued, bound into the bench
module olf_queue_probe;

  int both [4];

  always @(posedge olf_tb.dut.clk) begin
    if (olf_tb.dut.u_wb.push && olf_tb.dut.u_wb.pop)
      both[olf_tb.dut.u_wb.used]++;
  end

  final
    $display("FIGURE queue_push_pop one %0d two %0d three %0d", both[1], both[2], both[3]);

endmodule

bind olf_tb olf_queue_probe u_queue_probe ();

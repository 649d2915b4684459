// Cycles from an overlap result in the window to the first loop-filter read after it, luma and chroma apart
`timescale 1ns / 1ps

module netlist_overlap_monitor;

  int limit = 6;
  localparam string PLANE_NAME [2] = '{"luma  ", "chroma"};

  logic [1:0] overlap_read;
  logic [1:0] overlap_write;
  logic [1:0] loop_read;

  netlist_overlap_taps taps (
    .overlap_read  (overlap_read),
    .overlap_write (overlap_write),
    .loop_read     (loop_read)
  );

  // The selects are registered, so a select seen high in cycle n acts on the window at the edge that ends
  // cycle n. They are sampled at the falling edge, away from the edge that changes them. An overlap pass
  // of a plane is followed by that plane's loop-filter passes, whose first read is the one measured.
  // Cycles in which the other plane holds the issue port are contention and are counted apart. The limit
  // applies from the overlap write, the quantity of the ordering loop. The distance from the overlap read is
  // reported only, because a frame step whose one vertical overlap edge is column 16 reads 7 cycles after it.
  longint cycle = 0;
  longint last_read [2] = '{-1, -1};
  longint last_write [2] = '{-1, -1};
  int busy [2];
  bit pending [2];
  int transitions [2];
  int write_longest [2];
  int read_longest [2];
  int free_longest [2];
  int contended [2];
  int over_limit = 0;

  initial begin
    if ($value$plusargs("overlap_limit=%d", limit))
      $display("overlap to loop filter: limit %0d cycles", limit);
  end

  always @(negedge olf_tb.clk) begin
    cycle++;
    for (int plane = 0; plane < 2; plane++) begin
      if (overlap_read[plane] === 1'b1) begin
        last_read[plane] = cycle;
        busy[plane] = 0;
      end else if (overlap_read[1 - plane] === 1'b1 || loop_read[1 - plane] === 1'b1) begin
        busy[plane]++;
      end
      if (overlap_write[plane] === 1'b1) begin
        last_write[plane] = cycle;
        pending[plane] = 1'b1;
      end
      if (loop_read[plane] === 1'b1 && pending[plane]) begin
        int from_write;
        int from_read;
        pending[plane] = 1'b0;
        transitions[plane]++;
        from_write = int'(cycle - last_write[plane]);
        from_read = int'(cycle - last_read[plane]);
        write_longest[plane] = from_write > write_longest[plane] ? from_write : write_longest[plane];
        read_longest[plane] = from_read > read_longest[plane] ? from_read : read_longest[plane];
        if (busy[plane] > 0)
          contended[plane]++;
        if (from_read - busy[plane] > free_longest[plane])
          free_longest[plane] = from_read - busy[plane];
        if (from_write > limit) begin
          over_limit++;
          if (over_limit <= 5)
            $display("FAIL at %t: %s loop-filter read %0d cycles after the overlap write, %0d after its read (%0d contended)",
                     $realtime, PLANE_NAME[plane], from_write, from_read, busy[plane]);
        end
      end
    end
  end

  final begin
    int longest;
    longest = 0;
    for (int plane = 0; plane < 2; plane++) begin
      $display("overlap to loop filter, %s: %0d transitions, write to read at most %0d cycles, overlap read to loop read at most %0d (%0d without contention, %0d transitions contended)",
               PLANE_NAME[plane], transitions[plane], write_longest[plane], read_longest[plane],
               free_longest[plane], contended[plane]);
      longest = write_longest[plane] > longest ? write_longest[plane] : longest;
    end
    $display("FIGURE overlap_to_loop_cycles %0d", longest);
    if (transitions[0] == 0 || transitions[1] == 0)
      $display("OVERLAP FAIL: a plane had no overlap pass followed by a loop-filter pass");
    else if (over_limit > 0)
      $display("OVERLAP FAIL: %0d transitions over %0d cycles", over_limit, limit);
    else
      $display("OVERLAP PASS");
  end

endmodule

// Pixel input. We count beats, hold one accepted beat and write it as two words into the current store of its
// macroblock, the stores taking macroblocks in turn. A word waits until the store's previous macroblock has been
// taken and the write-back has read the tile word it replaces. A misplaced pi_first is flagged with the store, like
// the side-band word, and reported by the sequencer when it takes the macroblock.
module olf_in (
  input  logic         clk,
  input  logic         rst,

  input  logic         pi_valid,
  output logic         pi_ready,
  input  logic [127:0] pi_data,
  input  logic         pi_first,
  input  logic [63:0]  pi_side,

  output logic         fill_we,
  output logic         fill_store,
  output logic [5:0]   fill_waddr,
  output logic [63:0]  fill_wdata,
  input  logic         fill_grant,

  input  logic [1:0]   pending0,
  input  logic [1:0]   pending1,
  input  logic [4:0]   drained0,
  input  logic [4:0]   drained1,

  output logic [1:0]   avail,
  output logic [63:0]  side0,
  output logic [63:0]  side1,
  input  logic         mb_take,
  input  logic         mb_take_store,
  input  logic         mb_start,

  output logic [1:0]   framing_error
);

  localparam logic [4:0] LastBeat = 5'd23;

  logic         accept;
  logic [4:0]   beat;
  logic         in_store;
  logic         in_store_next;
  logic         misplaced;

  logic         full;
  logic [4:0]   word_beat;
  logic         word_high;
  logic [127:0] data;
  logic [4:0]   word_rank;
  logic [1:0]   pending;
  logic [4:0]   drained;
  logic         read_done;
  logic         beat_written;
  logic         mb_written;
  logic [1:0]   avail_next;
  logic [1:0]   waiting;
  logic [1:0]   waiting_next;

  assign accept = pi_valid & pi_ready;
  assign misplaced = (beat == 5'd0) ? ~pi_first : pi_first;

  // Beat count
  assign in_store_next = (accept && beat == LastBeat) ? ~in_store : in_store;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= 5'd0;
      in_store <= 1'b0;
    end else begin
      if (accept) begin
        beat <= (beat == LastBeat) ? 5'd0 : beat + 5'd1;
      end
      in_store <= in_store_next;
    end
  end

  // A misplaced or missing pi_first is only reported. The beat counter alone decides where a macroblock
  // starts. Beat 0 restarts the flag of its store, which by then the sequencer has read for the macroblock
  // before, because the store is filled only after that macroblock was taken.
  always_ff @(posedge clk) begin
    if (rst) begin
      framing_error <= 2'b00;
    end else if (accept) begin
      framing_error[in_store] <= misplaced | (framing_error[in_store] & (beat != 5'd0));
    end
  end

  // Side-band words
  always_ff @(posedge clk) begin
    if (accept && beat == 5'd0 && !in_store) begin
      side0 <= pi_side;
    end
    if (accept && beat == 5'd0 && in_store) begin
      side1 <= pi_side;
    end
  end

  // Beat register
  always_ff @(posedge clk) begin
    if (accept) begin
      data <= pi_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      full <= 1'b0;
      word_beat <= 5'd0;
      word_high <= 1'b0;
      fill_store <= 1'b0;
    end else if (accept) begin
      full <= 1'b1;
      word_beat <= beat;
      word_high <= 1'b0;
      fill_store <= in_store;
    end else if (fill_grant) begin
      full <= ~word_high;
      word_high <= 1'b1;
    end
  end

  // Store write
  // The rank is the tile beat whose reads free the word. Words 16 to 31 hold no tile row and wait for the
  // whole luma part, because the fill writes in address order.
  always_comb begin
    if (!word_beat[4] && !word_beat[3]) begin
      word_rank = {1'b0, word_beat[2:0], word_high};
    end else if (!word_beat[4]) begin
      word_rank = 5'd15;
    end else begin
      word_rank = word_beat;
    end
  end

  assign pending = fill_store ? pending1 : pending0;
  assign drained = fill_store ? drained1 : drained0;
  assign read_done = (pending == 2'd0) || (pending == 2'd1 && drained > word_rank);

  assign fill_we = full & ~avail[fill_store] & read_done;
  assign fill_waddr = {word_beat, word_high};
  assign fill_wdata = word_high ? data[127:64] : data[63:0];

  // Store ownership
  assign beat_written = fill_grant & word_high;
  assign mb_written = beat_written & (word_beat == LastBeat);

  always_comb begin
    avail_next = avail;
    if (mb_written) begin
      avail_next[fill_store] = 1'b1;
    end
    if (mb_take) begin
      avail_next[mb_take_store] = 1'b0;
    end
  end

  // Macroblocks complete but not yet started by the sequencer. A macroblock's first beat waits until the one
  // before it has started, because flush steps keep writing tiles into the store of the macroblock before
  // that until then.
  assign waiting_next = waiting + {1'b0, mb_written} - {1'b0, mb_start};

  // One beat every second cycle at most, none while a beat is still being written, and none into a store
  // whose macroblock has not been taken yet.
  always_ff @(posedge clk) begin
    if (rst) begin
      pi_ready <= 1'b0;
      avail <= 2'b00;
      waiting <= 2'd0;
    end else begin
      pi_ready <= ~accept & (~full | beat_written) & ~avail_next[in_store_next] &
                  ((beat != 5'd0 && !(accept && beat == LastBeat)) || waiting_next == 2'd0);
      avail <= avail_next;
      waiting <= waiting_next;
    end
  end

endmodule

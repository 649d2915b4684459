// Pixel input: fills the two current stores in macroblock order
module olf_in (
  input  logic         clk,
  input  logic         rst,

  input  logic         pi_valid,
  output logic         pi_ready,
  input  logic [127:0] pi_data,
  input  logic         pi_first,
  input  logic [63:0]  pi_side,

  output logic [1:0]   cur_we,
  output logic [5:0]   cur_waddr,
  output logic [63:0]  cur_wdata,

  output logic         mb_avail,
  output logic         mb_store,
  output logic [63:0]  mb_side,
  input  logic         mb_take,

  output logic         err_first
);

  localparam logic [4:0] LastBeat = 5'd23;

  logic        accept;
  logic        release_store;
  logic [4:0]  beat;
  logic        fill_store;
  logic        fill_store_next;
  logic        read_store;
  logic [1:0]  held;
  logic [1:0]  held_next;
  logic [1:0]  avail;
  logic [63:0] side [2];
  logic [63:0] high_word;
  logic        second_word;
  logic        last_word;
  logic        write_store;
  logic        high_write;

  assign accept = pi_valid & pi_ready;
  assign release_store = mb_take & avail[read_store];

  // Store ownership
  always_comb begin
    held_next = held;
    if (release_store) begin
      held_next[read_store] = 1'b0;
    end
    if (accept && beat == LastBeat) begin
      held_next[fill_store] = 1'b1;
    end
  end

  assign high_write = (|cur_we) & cur_waddr[0];

  assign fill_store_next = (accept && beat == LastBeat) ? ~fill_store : fill_store;

  always_ff @(posedge clk) begin
    if (rst) begin
      pi_ready <= 1'b0;
      beat <= 5'd0;
      fill_store <= 1'b0;
      read_store <= 1'b0;
      held <= 2'b00;
      avail <= 2'b00;
      err_first <= 1'b0;
    end else begin
      // One beat every second cycle, and only into a released store
      pi_ready <= ~accept & ~held_next[fill_store_next];
      held <= held_next;
      fill_store <= fill_store_next;

      if (accept) begin
        beat <= (beat == LastBeat) ? 5'd0 : beat + 5'd1;
      end

      // A misplaced or missing pi_first is only reported. The beat counter alone decides where a
      // macroblock starts.
      err_first <= accept & ((beat == 5'd0) ? ~pi_first : pi_first);

      if (high_write && last_word) begin
        avail[write_store] <= 1'b1;
      end
      if (release_store) begin
        avail[read_store] <= 1'b0;
        read_store <= ~read_store;
      end
    end
  end

  // Side-band word of each store
  always_ff @(posedge clk) begin
    if (accept && beat == 5'd0) begin
      side[fill_store] <= pi_side;
    end
  end

  // Store write, low word then high word
  always_ff @(posedge clk) begin
    if (rst) begin
      cur_we <= 2'b00;
      cur_waddr <= 6'd0;
      second_word <= 1'b0;
      last_word <= 1'b0;
      write_store <= 1'b0;
    end else if (accept) begin
      cur_we <= fill_store ? 2'b10 : 2'b01;
      cur_waddr <= {beat, 1'b0};
      second_word <= 1'b1;
      last_word <= beat == LastBeat;
      write_store <= fill_store;
    end else if (second_word) begin
      cur_waddr[0] <= 1'b1;
      second_word <= 1'b0;
    end else begin
      cur_we <= 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      cur_wdata <= pi_data[63:0];
      high_word <= pi_data[127:64];
    end else if (second_word) begin
      cur_wdata <= high_word;
    end
  end

  assign mb_avail = avail[read_store];
  assign mb_store = read_store;
  assign mb_side = side[read_store];

endmodule

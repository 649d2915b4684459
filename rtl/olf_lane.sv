// Filter lane. A lane takes one overlap line (P3..P6) or one loop-filter line (P1..P8) per cycle from the
// window read register. Overlap results leave after two stages, loop-filter results after three. Overlap
// lines take signed 10-bit pixels and give each result both raw and clamped to 0..255, because the overlap
// on horizontal edges reads the vertical edges' results before the clamp. The loop filter's pass test is
// done in stage 2 and sent out as this lane's decision, and stage 3 applies the filter only if the decision
// of the segment's third line, taken from its lane, is also set. On the row-4 edges of a frame picture P1
// and P2 are not in the window, and A1 is taken equal to A2.
module olf_lane #(
  parameter bit LOOP = 1'b1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        line_en,
  input  logic        loop,
  input  logic        a1_copy,
  input  logic        odd,
  input  logic [4:0]  pq,
  input  logic [63:0] pix,
  input  logic [7:0]  pix_high,

  input  logic        decision_in,
  output logic        decision,

  output logic        ovl_wr,
  output logic [31:0] ovl_pix,
  output logic [39:0] ovl_raw,
  output logic        lf_wr,
  output logic [15:0] lf_pix
);

  logic        gclk;
  logic        active;
  logic        ovl_v1;
  logic        lf_v1;
  logic        lf_v2;

  logic [7:0]  p [8];

  for (genvar q = 0; q < 8; q++) begin : g_pixel
    assign p[q] = pix[8*q +: 8];
  end

  // Overlap pipeline. Stage 1 reduces each output's terms (eight times its centre pixel with the rounding in its
  // three zero bits, the other positive pixels, and the negated pixels as their complements) to a sum word and a
  // carry word in carry-save form, so that no carry ripples the width of the word ahead of the register. The two
  // words' low three bits, which the final shift drops, are added there too, and only their carry into bit 3 is
  // kept. Stage 2 adds the upper bits, which are the result shifted by three, and registers it both raw and clamped
  // to 0..255, so that no clamp sits between the lane and the window. A negated pixel is its complement plus one,
  // and the ones join the rounding constant. Every partial sum of the filter fits the 14-bit words.
  logic signed [13:0] w [4];
  logic signed [13:0] nw [4];
  logic [2:0]         k0;
  logic [2:0]         k1;
  logic [2:0]         k2;
  logic [2:0]         k3;
  logic [13:0]        term [4][3];
  logic [13:0]        extra [1:2][2];
  logic [13:0]        sum_next [4];
  logic [13:0]        carry_next [4];
  logic               round_next [4];
  logic [10:0]        ovl_sum [4];
  logic [10:0]        ovl_carry [4];
  logic               ovl_round [4];

  for (genvar q = 0; q < 4; q++) begin : g_overlap_pixel
    assign w[q] = 14'(signed'({pix_high[2*q +: 2], p[q+2]}));
    assign nw[q] = ~w[q];
  end

  // Rounding 4 - odd (outputs 0 and 2) or 3 + odd (outputs 1 and 3), plus one for each negated pixel
  assign k0 = odd ? 3'd4 : 3'd5;
  assign k1 = odd ? 3'd6 : 3'd5;
  assign k2 = odd ? 3'd5 : 3'd6;
  assign k3 = odd ? 3'd5 : 3'd4;

  // Output 0: 8 P3 + P6 - P3
  assign term[0][0] = {w[0][10:0], k0};
  assign term[0][1] = w[3];
  assign term[0][2] = nw[0];
  // Output 1: 8 P4 + P5 + P6 - P3 - P4
  assign term[1][0] = {w[1][10:0], k1};
  assign term[1][1] = w[2];
  assign term[1][2] = w[3];
  assign extra[1][0] = nw[0];
  assign extra[1][1] = nw[1];
  // Output 2: 8 P5 + P3 + P4 - P5 - P6
  assign term[2][0] = {w[2][10:0], k2};
  assign term[2][1] = w[0];
  assign term[2][2] = w[1];
  assign extra[2][0] = nw[2];
  assign extra[2][1] = nw[3];
  // Output 3: 8 P6 + P3 - P6
  assign term[3][0] = {w[3][10:0], k3};
  assign term[3][1] = w[0];
  assign term[3][2] = nw[3];

  // One row of full adders takes three terms to two; outputs 1 and 2 take their two further terms in two more rows
  for (genvar n = 0; n < 4; n++) begin : g_reduce
    logic [13:0] s1;
    logic [13:0] c1;

    assign s1 = term[n][0] ^ term[n][1] ^ term[n][2];
    assign c1 = ((term[n][0] & term[n][1]) | (term[n][0] & term[n][2]) | (term[n][1] & term[n][2])) << 1;

    if (n == 1 || n == 2) begin : g_five
      logic [13:0] s2;
      logic [13:0] c2;

      assign s2 = s1 ^ c1 ^ extra[n][0];
      assign c2 = ((s1 & c1) | (s1 & extra[n][0]) | (c1 & extra[n][0])) << 1;
      assign sum_next[n] = s2 ^ c2 ^ extra[n][1];
      assign carry_next[n] = ((s2 & c2) | (s2 & extra[n][1]) | (c2 & extra[n][1])) << 1;
    end else begin : g_three
      assign sum_next[n] = s1;
      assign carry_next[n] = c1;
    end

    // Carry into bit 3 of the two words' low three bits
    assign round_next[n] = 4'(sum_next[n][2:0]) + 4'(carry_next[n][2:0]) > 4'd7;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ovl_v1 <= 1'b0;
      ovl_wr <= 1'b0;
    end else begin
      ovl_v1 <= line_en & ~loop;
      ovl_wr <= ovl_v1;
    end
  end

  always_ff @(posedge gclk) begin
    for (int n = 0; n < 4; n++) begin
      ovl_sum[n] <= sum_next[n][13:3];
      ovl_carry[n] <= carry_next[n][13:3];
      ovl_round[n] <= round_next[n];
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_clamp
    logic signed [10:0] scaled;

    assign scaled = signed'(ovl_sum[n] + ovl_carry[n] + 11'(ovl_round[n]));

    always_ff @(posedge gclk) begin
      ovl_raw[10*n +: 10] <= scaled[9:0];
      if (scaled < 0) begin
        ovl_pix[8*n +: 8] <= 8'd0;
      end else if (scaled > 11'sd255) begin
        ovl_pix[8*n +: 8] <= 8'd255;
      end else begin
        ovl_pix[8*n +: 8] <= scaled[7:0];
      end
    end
  end

  // Loop filter pipeline
  if (LOOP) begin : g_loop
    // Stage 1: |a0|, |a1|, |a2| and the clip value. The magnitude of a floored eighth is taken from the
    // sum (t) or from 7 - t, both formed in parallel, so no negation follows the adder.
    logic signed [12:0] t0;
    logic signed [12:0] t1;
    logic signed [12:0] t2;
    logic signed [12:0] u0;
    logic signed [12:0] u1;
    logic signed [12:0] u2;
    logic signed [12:0] x [8];
    logic signed [8:0]  diff45;
    logic signed [8:0]  diff54;

    for (genvar q = 0; q < 8; q++) begin : g_wide
      assign x[q] = signed'({5'd0, p[q]});
    end

    assign t0 = ((x[2] - x[5]) <<< 1) - ((x[3] - x[4]) <<< 2) - (x[3] - x[4]) + 13'sd4;
    assign u0 = ((x[5] - x[2]) <<< 1) + ((x[3] - x[4]) <<< 2) + (x[3] - x[4]) + 13'sd3;
    assign t1 = ((x[0] - x[3]) <<< 1) - ((x[1] - x[2]) <<< 2) - (x[1] - x[2]) + 13'sd4;
    assign u1 = ((x[3] - x[0]) <<< 1) + ((x[1] - x[2]) <<< 2) + (x[1] - x[2]) + 13'sd3;
    assign t2 = ((x[4] - x[7]) <<< 1) - ((x[5] - x[6]) <<< 2) - (x[5] - x[6]) + 13'sd4;
    assign u2 = ((x[7] - x[4]) <<< 1) + ((x[5] - x[6]) <<< 2) + (x[5] - x[6]) + 13'sd3;
    assign diff45 = signed'({1'b0, p[3]}) - signed'({1'b0, p[4]});
    assign diff54 = signed'({1'b0, p[4]}) - signed'({1'b0, p[3]});

    logic [7:0] abs0_s1;
    logic [7:0] abs1_s1;
    logic [7:0] abs2_s1;
    logic [6:0] clip_s1;
    logic       up_s1;
    logic       down_s1;
    logic [4:0] pq_s1;
    logic       copy_s1;
    logic [7:0] p4_s1;
    logic [7:0] p5_s1;

    always_ff @(posedge gclk) begin
      abs0_s1 <= t0[12] ? u0[10:3] : t0[10:3];
      abs1_s1 <= t1[12] ? u1[10:3] : t1[10:3];
      abs2_s1 <= t2[12] ? u2[10:3] : t2[10:3];
      clip_s1 <= diff45[8] ? diff54[7:1] : diff45[7:1];
      up_s1 <= ~t0[12] & diff45[8];
      down_s1 <= t0[12] & diff54[8];
      pq_s1 <= pq;
      copy_s1 <= a1_copy;
      p4_s1 <= p[3];
      p5_s1 <= p[4];
    end

    // Stage 2: pass test and step size. Both candidates for A3 are carried through the subtraction and
    // the multiply by 5, and the smaller one is picked at the end. Where A1 is taken equal to A2, A3 is A2.
    logic signed [8:0]  gap1;
    logic signed [8:0]  gap2;
    logic signed [11:0] five1;
    logic signed [11:0] five2;
    logic               first_smaller;
    logic signed [8:0]  gap;
    logic signed [11:0] five;
    logic               passes;

    assign gap1 = signed'({1'b0, abs0_s1}) - signed'({1'b0, abs1_s1});
    assign gap2 = signed'({1'b0, abs0_s1}) - signed'({1'b0, abs2_s1});
    assign five1 = (12'(gap1) <<< 2) + 12'(gap1);
    assign five2 = (12'(gap2) <<< 2) + 12'(gap2);
    assign first_smaller = ~copy_s1 & (abs1_s1 <= abs2_s1);
    assign gap = first_smaller ? gap1 : gap2;
    assign five = first_smaller ? five1 : five2;
    assign passes = ({3'd0, pq_s1} > abs0_s1) & (gap > 9'sd0) & (clip_s1 != 7'd0);

    logic [7:0] step_s2;
    logic [6:0] clip_s2;
    logic       pass_s2;
    logic       up_s2;
    logic       down_s2;
    logic [7:0] p4_s2;
    logic [7:0] p5_s2;

    always_ff @(posedge gclk) begin
      step_s2 <= five[10:3];
      clip_s2 <= clip_s1;
      pass_s2 <= passes;
      up_s2 <= up_s1;
      down_s2 <= down_s1;
      p4_s2 <= p4_s1;
      p5_s2 <= p5_s1;
    end

    // Stage 3: the correction, if this line and the segment's third line both pass
    logic [7:0] m;
    logic       apply;

    assign m = (step_s2 < {1'b0, clip_s2}) ? step_s2 : {1'b0, clip_s2};
    assign apply = pass_s2 & decision_in & (up_s2 | down_s2);

    always_ff @(posedge clk) begin
      if (rst) begin
        lf_v1 <= 1'b0;
        lf_v2 <= 1'b0;
        lf_wr <= 1'b0;
      end else begin
        lf_v1 <= line_en & loop;
        lf_v2 <= lf_v1;
        lf_wr <= lf_v2 & apply;
      end
    end

    always_ff @(posedge gclk) begin
      lf_pix[7:0] <= up_s2 ? p4_s2 + m : p4_s2 - m;
      lf_pix[15:8] <= up_s2 ? p5_s2 - m : p5_s2 + m;
    end

    assign decision = lf_v2 & pass_s2;
  end else begin : g_no_loop
    assign lf_v1 = 1'b0;
    assign lf_v2 = 1'b0;
    assign lf_wr = 1'b0;
    assign lf_pix = 16'd0;
    assign decision = 1'b0;
  end

  // The pipeline registers only move while a line is in flight.
  assign active = line_en | ovl_v1 | lf_v1 | lf_v2;

  olf_clock_gate u_gate (
    .clk     (clk),
    .en      (active),
    .test_en (scan_en),
    .gclk    (gclk)
  );

endmodule

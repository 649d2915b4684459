// Scan shift through every chain of the olf netlist: a walking one, then a pseudo-random stream
`timescale 1ns / 1ps

module netlist_scan_tb;

  localparam int CHAINS = 16;
  localparam int RANDOM_BITS = 2048;
  localparam int REPORT_LIMIT = 5;

  // Shift mode runs both clocks at 10 ns. Inputs change 1 ns after the falling edge, and scan_out is
  // sampled at the falling edge, away from the rising edge that shifts.
  localparam real PERIOD = 10.0;
  localparam real HCLK_OFFSET = 3.7;
  localparam real DRIVE_DELAY = 1.0;

  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    forever begin
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
    end
  end

  initial begin
    #(HCLK_OFFSET);
    forever begin
      #(PERIOD / 2) hclk = 1'b1;
      #(PERIOD / 2) hclk = 1'b0;
    end
  end

  // Ports
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic pi_ready;
  logic po_valid;
  logic [127:0] po_data;
  logic [1:0] po_keep;
  logic [10:0] po_x;
  logic [10:0] po_y;
  logic po_chroma;
  logic po_last;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic irq;

  olf_netlist dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .pi_valid  (1'b0),
    .pi_ready  (pi_ready),
    .pi_data   (128'd0),
    .pi_first  (1'b0),
    .pi_side   (64'd0),
    .po_valid  (po_valid),
    .po_ready  (1'b0),
    .po_data   (po_data),
    .po_keep   (po_keep),
    .po_x      (po_x),
    .po_y      (po_y),
    .po_chroma (po_chroma),
    .po_last   (po_last),
    .hclk      (hclk),
    .hresetn   (1'b1),
    .hsel      (1'b0),
    .haddr     (12'd0),
    .htrans    (2'b00),
    .hwrite    (1'b0),
    .hsize     (3'b010),
    .hwdata    (32'd0),
    .hready    (1'b1),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .irq       (irq),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Chain lengths and clocks from the stitching report
  int length [CHAINS];
  logic [CHAINS-1:0] on_hclk = 16'h8000;

  initial begin
    string text;
    int chain;
    int value;
    int digits;
    if (!$value$plusargs("chain_lengths=%s", text)) begin
      $display("FAIL: no +chain_lengths");
      $display("BENCH FAIL");
      $finish;
    end
    chain = 0;
    value = 0;
    digits = 0;
    for (int n = 0; n <= text.len(); n++) begin
      if (n == text.len() || text[n] == ",") begin
        if (chain < CHAINS && digits > 0)
          length[chain] = value;
        chain++;
        value = 0;
        digits = 0;
      end else begin
        value = value * 10 + (text[n] - "0");
        digits++;
      end
    end
    if (chain != CHAINS) begin
      $display("FAIL: +chain_lengths gives %0d chains, not %0d", chain, CHAINS);
      $display("BENCH FAIL");
      $finish;
    end
    if ($value$plusargs("hclk_chains=%d", value))
      on_hclk = CHAINS'(value);
  end

  // Stream of one chain: zeros to flush, a single one, zeros again, then a 32-bit xorshift stream
  function automatic logic stream_bit(input int chain, input int step, input int flush, ref logic [31:0] state);
    if (step < flush)
      return 1'b0;
    if (step == flush)
      return 1'b1;
    if (step < 2 * flush)
      return 1'b0;
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state[0];
  endfunction

  // Results
  int measured [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  bit domain_done [2];

  // One shift loop for each clock. Before rising edge n the chain's input is stream[n]; after it the
  // last flop holds stream[n - length], inverted when the length is odd, since every hop leaves on QN.
  task automatic shift_domain(input bit hclk_domain);
    int longest;
    int flush;
    int steps;
    logic history [CHAINS][];
    logic [31:0] state [CHAINS];
    logic baseline [CHAINS];

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (on_hclk[chain] == hclk_domain && length[chain] > longest)
        longest = length[chain];
    end
    flush = longest + 8;
    steps = 2 * flush + RANDOM_BITS + longest;
    for (int chain = 0; chain < CHAINS; chain++) begin
      history[chain] = new[steps];
      state[chain] = 32'h1357_9BDF ^ (32'(chain) << 20);
      measured[chain] = -1;
    end

    for (int step = 0; step < steps; step++) begin
      if (hclk_domain)
        @(negedge hclk);
      else
        @(negedge clk);

      for (int chain = 0; chain < CHAINS; chain++) begin
        logic seen;
        logic expected;
        int depth;
        if (on_hclk[chain] != hclk_domain)
          continue;
        depth = length[chain];
        seen = scan_out[chain];

        // Output of the walking one
        if (step == flush)
          baseline[chain] = seen;
        if (step > flush && measured[chain] < 0 && seen !== baseline[chain])
          measured[chain] = step - flush;

        // Every bit once the chain has filled
        if (step >= depth) begin
          expected = history[chain][step - depth] ^ logic'(depth % 2);
          compared[chain]++;
          if ($isunknown(seen)) begin
            unknowns[chain]++;
            if (unknowns[chain] + mismatches[chain] <= REPORT_LIMIT)
              $display("FAIL chain %0d: scan_out unknown at shift %0d", chain, step);
          end else if (seen !== expected) begin
            mismatches[chain]++;
            if (unknowns[chain] + mismatches[chain] <= REPORT_LIMIT)
              $display("FAIL chain %0d: scan_out %b at shift %0d, expected %b", chain, seen, step, expected);
          end
        end

        history[chain][step] = stream_bit(chain, step, flush, state[chain]);
        scan_in[chain] <= #(DRIVE_DELAY) history[chain][step];
      end
    end
    domain_done[hclk_domain] = 1'b1;
  endtask

  initial begin
    #(0.1);
    fork
      shift_domain(1'b0);
      shift_domain(1'b1);
    join
  end

  // Verdict
  initial begin
    int failed;
    int flops;
    #(0.2);
    wait (domain_done[0] && domain_done[1]);
    failed = 0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit good;
      good = measured[chain] == length[chain] && mismatches[chain] == 0 && unknowns[chain] == 0
             && compared[chain] > 0;
      flops += length[chain];
      $display("chain %2d %s length %4d measured %4d %s compared %5d mismatches %0d unknown %0d %s",
               chain, on_hclk[chain] ? "hclk" : "clk ", length[chain], measured[chain],
               length[chain] % 2 ? "inverting" : "true     ", compared[chain], mismatches[chain], unknowns[chain],
               good ? "ok" : "FAIL");
      if (!good)
        failed++;
    end
    $display("scan shift: %0d chains, %0d flops, %0d chains failed", CHAINS, flops, failed);
    if (failed == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule

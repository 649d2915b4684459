// Four-state check that olf's control outputs are known once reset has acted
`timescale 1ns / 1ps

module reset_xcheck;

  localparam real DRIVE_DELAY = 0.1;
  localparam int CORE_RESET_EDGES = 10;
  localparam int BUS_RESET_EDGES = 5;
  localparam int CYCLE_LIMIT = 6000;

  // Clocks
  real clk_period = 0.943;
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    string text;
    real high;
    if ($value$plusargs("period_ns=%s", text))
      clk_period = text.atoreal();
    high = $floor(clk_period * 500.0) / 1000.0;
    forever begin
      #(clk_period - high) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  initial begin
    #(0.37);
    forever begin
      #(1.25) hclk = 1'b1;
      #(1.25) hclk = 1'b0;
    end
  end

  // Ports
  logic rst_n;
  logic pi_valid = 1'b0;
  logic pi_ready;
  logic [127:0] pi_data = '0;
  logic pi_first = 1'b0;
  logic [63:0] pi_side = '0;
  logic po_valid;
  logic po_ready = 1'b1;
  logic [127:0] po_data;
  logic [1:0] po_keep;
  logic [10:0] po_x;
  logic [10:0] po_y;
  logic po_chroma;
  logic po_last;
  logic hresetn;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic irq;
  logic [15:0] scan_out;

  olf dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pi_valid  (pi_valid),
    .pi_ready  (pi_ready),
    .pi_data   (pi_data),
    .pi_first  (pi_first),
    .pi_side   (pi_side),
    .po_valid  (po_valid),
    .po_ready  (po_ready),
    .po_data   (po_data),
    .po_keep   (po_keep),
    .po_x      (po_x),
    .po_y      (po_y),
    .po_chroma (po_chroma),
    .po_last   (po_last),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hreadyout),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .irq       (irq),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (16'h0000),
    .scan_out  (scan_out)
  );

  // Verdict
  int failures = 0;
  bit early = 1'b0;

  task automatic finish_run();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic fail(input string message);
    failures++;
    $display("FAIL at %t: %s", $realtime, message);
    if (failures >= 10)
      finish_run();
  endtask

  // Edge counts from the fall of each reset
  int clk_edges = 0;
  int hclk_edges = 0;

  always @(posedge clk)
    clk_edges <= clk_edges + 1;

  always @(posedge hclk)
    hclk_edges <= hclk_edges + 1;

  // Two edges after each reset falls, the outputs must be known; +before_reset checks from the first edge
  // and must fail, which shows that the check sees unknown values.
  always @(posedge clk) begin
    if ((early || clk_edges >= 2) && $isunknown({pi_ready, po_valid, po_last, po_chroma, po_keep}))
      fail($sformatf("core outputs unknown at clk edge %0d: pi_ready=%b po_valid=%b po_last=%b po_chroma=%b po_keep=%b",
                     clk_edges, pi_ready, po_valid, po_last, po_chroma, po_keep));
  end

  always @(posedge hclk) begin
    if ((early || hclk_edges >= 2) && $isunknown({hreadyout, hresp, irq}))
      fail($sformatf("AHB outputs unknown at hclk edge %0d: hreadyout=%b hresp=%b irq=%b",
                     hclk_edges, hreadyout, hresp, irq));
  end

  // One AHB transfer, address phase then data phase
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waits;
    @(posedge hclk);
    hsel <= #(DRIVE_DELAY) 1'b1;
    htrans <= #(DRIVE_DELAY) 2'b10;
    hwrite <= #(DRIVE_DELAY) write;
    haddr <= #(DRIVE_DELAY) address;
    @(posedge hclk);
    hsel <= #(DRIVE_DELAY) 1'b0;
    htrans <= #(DRIVE_DELAY) 2'b00;
    hwdata <= #(DRIVE_DELAY) data;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (hreadyout !== 1'b1 && waits < 16);
  endtask

  // Stimulus: a one-macroblock I picture, CONFIG written as 0 (1x1)
  initial begin
    logic [31:0] random;
    int beat;
    int seen_last;
    $timeformat(-9, 3, " ns", 12);
    early = $test$plusargs("before_reset");

    #(0.05);
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (BUS_RESET_EDGES)
      @(posedge hclk);
    hresetn <= #(DRIVE_DELAY) 1'b1;
    while (clk_edges < CORE_RESET_EDGES)
      @(posedge clk);
    rst_n <= #(DRIVE_DELAY) 1'b1;

    transfer(1'b0, 12'h000, 32'h0);
    transfer(1'b1, 12'h010, 32'h7);
    transfer(1'b1, 12'h004, 32'h0);
    transfer(1'b0, 12'h008, 32'h0);

    // Intra blocks with overlap, so that every filter path runs
    random = 32'h1234_5678;
    beat = 0;
    seen_last = 0;
    @(posedge clk);
    while (seen_last == 0 && clk_edges < CYCLE_LIMIT) begin
      if (pi_valid === 1'b1 && pi_ready === 1'b1)
        beat++;
      if (po_valid === 1'b1 && po_ready === 1'b1 && po_last === 1'b1)
        seen_last = clk_edges;
      if (beat < 24 && !(pi_valid === 1'b1 && pi_ready !== 1'b1)) begin
        for (int word = 0; word < 4; word++) begin
          random = random ^ (random << 13);
          random = random ^ (random >> 17);
          random = random ^ (random << 5);
          pi_data[32 * word +: 32] <= #(DRIVE_DELAY) random;
        end
        pi_valid <= #(DRIVE_DELAY) 1'b1;
        pi_first <= #(DRIVE_DELAY) beat == 0;
        pi_side <= #(DRIVE_DELAY) beat == 0 ? {2'b00, {6{9'h001}}, 8'hA8} : 64'h0;
      end else if (beat >= 24) begin
        pi_valid <= #(DRIVE_DELAY) 1'b0;
      end
      @(posedge clk);
    end
    if (seen_last == 0)
      fail($sformatf("no po_last within %0d cycles of the one-macroblock picture", CYCLE_LIMIT));

    transfer(1'b0, 12'h00C, 32'h0);
    transfer(1'b1, 12'h00C, 32'h7);
    repeat (50)
      @(posedge clk);
    finish_run();
  end

endmodule

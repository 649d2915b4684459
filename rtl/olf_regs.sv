// The register block is the AHB-Lite slave on hclk that holds the picture configuration, status,
// interrupt and error registers. The core fetches a copy of CONFIG at each picture start and sends
// its events back, each over a four-phase request and acknowledge handshake with a held word and
// two-flop synchronizers in both directions. The clk-side halves of both handshakes live here too,
// so every crossing between hclk and clk starts and ends inside this module.
module olf_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_req,
  output logic        cfg_ack,
  output logic [31:0] cfg_word,
  input  logic        evt_req,
  input  logic [31:0] evt_word,
  output logic        evt_ack
);

  localparam logic [2:0]  IdIndex = 3'd0;
  localparam logic [2:0]  ConfigIndex = 3'd1;
  localparam logic [2:0]  StatusIndex = 3'd2;
  localparam logic [2:0]  IrqStatusIndex = 3'd3;
  localparam logic [2:0]  IrqEnableIndex = 3'd4;
  localparam logic [2:0]  ErrInfoIndex = 3'd5;
  localparam logic [31:0] IdValue = 32'h4F4C_4601;

  // Configuration fields {bottom, field, ptype, height_mb-1, width_mb-1}
  logic [17:0] config_fields;
  logic [31:0] config_value;
  logic [17:0] cfg_held;
  logic        cfg_free;

  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [2:0]  irq_set;
  logic [2:0]  irq_clear;
  logic [15:0] err_info;
  logic [15:0] pictures;

  logic        transfer;
  logic [2:0]  index;
  logic        known;
  logic        writable;
  logic        legal;
  logic [31:0] read_value;
  logic        data_write;
  logic [2:0]  data_index;
  logic        forward;
  logic        config_write;
  logic        config_set;
  logic [2:0]  irq_status_next;

  logic        cfg_req_hclk;
  logic        cfg_first_hclk;
  logic        cfg_ack_hclk;
  logic        cfg_waiting;
  logic        cfg_take;
  logic        evt_req_hclk;
  logic        evt_ack_hclk;
  logic        evt_take;
  logic        evt_apply;
  logic [17:0] evt_data;

  logic [5:0]  ack_hold;
  logic        cfg_req_clk;
  logic        cfg_first;
  logic        cfg_ack_sync;
  logic        cfg_capture;
  logic [17:0] cfg_fields_clk;
  logic        evt_req_clk;
  logic        evt_ack_sync;
  logic        evt_load;
  logic [17:0] evt_held;

  function automatic logic [31:0] config_word(input logic [17:0] fields);
    return {10'd0, fields[17:16], 2'd0, fields[15:14], 1'b0, fields[13:7], 1'b0, fields[6:0]};
  endfunction

  function automatic logic [17:0] config_fields_of(input logic [31:0] word);
    return {word[21:20], word[17:16], word[14:8], word[6:0]};
  endfunction

  assign config_value = config_word(config_fields);

  // Address phase decode
  assign transfer = hsel & htrans[1] & hready;
  assign index = haddr[4:2];
  assign known = (haddr[11:5] == 7'd0) & (index <= ErrInfoIndex);
  assign writable = (index == ConfigIndex) | (index == IrqStatusIndex) | (index == IrqEnableIndex);
  assign legal = known & (haddr[1:0] == 2'b00) & (hsize == 3'b010) & (~hwrite | writable);

  // A read that meets the data phase of a write to the same register sees the value after the write
  assign forward = data_write & (data_index == index);

  always_comb begin
    case (index)
      IdIndex:        read_value = IdValue;
      ConfigIndex:    read_value = forward ? config_word(config_fields_of(hwdata)) : config_value;
      StatusIndex:    read_value = {pictures, 14'd0, cfg_waiting, cfg_free};
      IrqStatusIndex: read_value = {29'd0, forward ? irq_status_next : irq_status};
      IrqEnableIndex: read_value = {29'd0, forward ? hwdata[2:0] : irq_enable};
      ErrInfoIndex:   read_value = {9'd0, err_info[15:9], 1'b0, err_info[8:2], 6'd0, err_info[1:0]};
      default:        read_value = 32'd0;
    endcase
  end

  // Bus response
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= 32'd0;
      data_write <= 1'b0;
      data_index <= 3'd0;
    end else begin
      data_write <= 1'b0;
      hrdata <= 32'd0;
      if (!hreadyout) begin
        hreadyout <= 1'b1;
      end else if (transfer && !legal) begin
        hreadyout <= 1'b0;
        hresp <= 1'b1;
      end else begin
        hresp <= 1'b0;
        if (transfer) begin
          data_write <= hwrite;
          data_index <= index;
          if (!hwrite) begin
            hrdata <= read_value;
          end
        end
      end
    end
  end

  // Register writes at the end of the data phase
  assign config_write = data_write & (data_index == ConfigIndex);
  assign irq_clear = (data_write && data_index == IrqStatusIndex) ? hwdata[2:0] : 3'b000;
  assign irq_set = {evt_apply & evt_data[1], evt_apply & evt_data[0], cfg_take};

  // Setting wins over a clear in the same cycle to avoid losing an event
  assign irq_status_next = (irq_status & ~irq_clear) | irq_set;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      config_fields <= 18'd0;
      irq_enable <= 3'b000;
      irq_status <= 3'b000;
      irq <= 1'b0;
      err_info <= 16'd0;
      pictures <= 16'd0;
    end else begin
      if (config_write) begin
        config_fields <= config_fields_of(hwdata);
      end
      if (data_write && data_index == IrqEnableIndex) begin
        irq_enable <= hwdata[2:0];
      end

      irq_status <= irq_status_next;
      irq <= |(irq_status & irq_enable);

      if (evt_apply && evt_data[1] && (!irq_status[2] || irq_clear[2])) begin
        err_info <= {evt_data[17:11], evt_data[10:4], evt_data[3:2]};
      end
      if (evt_apply && evt_data[0]) begin
        pictures <= pictures + 16'd1;
      end
    end
  end

  // Configuration handshake, hclk side
  olf_sync u_cfg_req_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (cfg_req_clk),
    .q     (cfg_req_hclk)
  );

  olf_sync u_cfg_first_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (cfg_first),
    .q     (cfg_first_hclk)
  );

  // A request is answered once CONFIG holds a value the core has not copied yet. The first request
  // after a core reset is answered with CONFIG as it stands, but only once software has written it
  // since hresetn, because the reset value is no picture's configuration.
  assign cfg_waiting = cfg_req_hclk & ~cfg_ack_hclk;
  assign cfg_take = cfg_waiting & (~cfg_free | (cfg_first_hclk & config_set));

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      cfg_ack_hclk <= 1'b0;
      cfg_free <= 1'b1;
      config_set <= 1'b0;
    end else begin
      if (config_write) begin
        config_set <= 1'b1;
      end
      if (cfg_take) begin
        cfg_ack_hclk <= 1'b1;
      end else if (!cfg_req_hclk) begin
        cfg_ack_hclk <= 1'b0;
      end

      // A CONFIG write in the copy cycle is not in the copy and leaves cfg_free clear
      if (config_write) begin
        cfg_free <= 1'b0;
      end else if (cfg_take) begin
        cfg_free <= 1'b1;
      end
    end
  end

  // Held while the acknowledge is up. Not reset, because the clk side may be sampling it when
  // hresetn falls.
  always_ff @(posedge hclk) begin
    if (cfg_take) begin
      cfg_held <= config_fields;
    end
  end

  // Event handshake, hclk side
  olf_sync u_evt_req_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (evt_req_clk),
    .q     (evt_req_hclk)
  );

  assign evt_take = evt_req_hclk & ~evt_ack_hclk;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      evt_ack_hclk <= 1'b0;
      evt_apply <= 1'b0;
    end else begin
      evt_apply <= evt_take;
      if (evt_take) begin
        evt_ack_hclk <= 1'b1;
      end else if (!evt_req_hclk) begin
        evt_ack_hclk <= 1'b0;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (evt_take) begin
      evt_data <= evt_held;
    end
  end

  // After a core reset the register block can still take a request that was open when rst rose,
  // for up to two hclk periods (5.3 clk periods). The acknowledge synchronizers come out of rst set,
  // so an acknowledge that is still high keeps the core waiting. We also hold both acknowledges high
  // for six cycles after rst, so the first low the core acts on was sampled after any such late
  // take, even after the shortest reset (three clk edges). Without the hold, the core could load a
  // new event word while the register block takes the old request.
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_hold <= 6'h3F;
    end else begin
      ack_hold <= {ack_hold[4:0], 1'b0};
    end
  end

  // Configuration handshake, clk side
  olf_sync #(
    .RESET_VALUE (1'b1)
  ) u_cfg_ack_sync (
    .clk   (clk),
    .rst_n (~rst),
    .d     (cfg_ack_hclk),
    .q     (cfg_ack_sync)
  );

  assign cfg_capture = cfg_ack_sync & ~cfg_ack & cfg_req_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_req_clk <= 1'b0;
      cfg_ack <= 1'b1;
      cfg_first <= 1'b1;
      cfg_fields_clk <= 18'd0;
    end else begin
      cfg_req_clk <= cfg_req & (cfg_req_clk | ~cfg_ack);
      cfg_ack <= cfg_ack_sync | ack_hold[5];
      if (cfg_capture) begin
        cfg_first <= 1'b0;
        cfg_fields_clk <= cfg_held;
      end
    end
  end

  assign cfg_word = config_word(cfg_fields_clk);

  // Event handshake, clk side
  olf_sync #(
    .RESET_VALUE (1'b1)
  ) u_evt_ack_sync (
    .clk   (clk),
    .rst_n (~rst),
    .d     (evt_ack_hclk),
    .q     (evt_ack_sync)
  );

  assign evt_load = evt_req & ~evt_req_clk & ~evt_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      evt_req_clk <= 1'b0;
      evt_ack <= 1'b1;
    end else begin
      evt_req_clk <= evt_req & (evt_req_clk | ~evt_ack);
      evt_ack <= evt_ack_sync | ack_hold[5];
    end
  end

  // Not reset, because the register block may still be taking it after a core reset.
  always_ff @(posedge clk) begin
    if (evt_load) begin
      evt_held <= {evt_word[22:16], evt_word[14:8], evt_word[3:0]};
    end
  end

endmodule

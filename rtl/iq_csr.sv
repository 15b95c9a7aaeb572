// AXI4-Lite configuration registers and event counters.
module iq_csr #(
  parameter int ENTRIES = 16
) (
  input  logic        aclk,
  input  logic        aclk_reset,
  input  logic        aresetn,
  input  logic        clk,
  input  logic        clk_reset,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  clk_reset_stages,  // stages 0 and 3 block the AXI ports
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        scan_en,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] axi_wdata,         // only bytes 0 and 1 are writable
  input  logic [3:0]  axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic        pred_enable,
  output logic        count_enable,
  input  logic [63:0] event_count
);

  localparam int COUNTERS = 16;
  localparam int LOW_W = 6;
  localparam int HIGH_W = 48 - LOW_W;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CONFIG = 10'h001;
  localparam logic [9:0] WORD_CLEAR = 10'h002;
  localparam logic [4:0] COUNTER_BLOCK = 5'b00010;  // 0x100 to 0x17F

  localparam logic [31:0] ID_VALUE = {16'h4951, 8'(ENTRIES), 8'h01};

  logic        blocked;

  logic        aw_held;
  logic        w_held;
  logic [11:0] write_addr;
  logic [15:0] write_data;
  logic [1:0]  write_strobe;
  logic        aw_handshake;
  logic        w_handshake;
  logic        perform;
  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;
  logic        write_config;
  logic        write_clear;

  logic        ar_handshake;
  logic        rvalid_next;
  logic [9:0]  read_word;
  logic        read_counter;
  logic [3:0]  read_select;
  logic [31:0] read_value;
  logic [1:0]  read_resp;
  logic        latch_high;
  logic [15:0] high_latch;

  logic [1:0]  config_bits;
  logic        clear_toggle;
  logic [15:0] clear_mask;
  logic        clear_seen;
  logic        clear_hit;

  logic [COUNTERS*48-1:0] count_value;

  // PORT BLOCKING
  // The ready flops look at the aresetn pin and at the first and last core
  // reset stages, so they are already low at the first edge at which either
  // domain behind them is cleared. The valid flops take the aresetn pin as
  // well, so a response is dropped at the first edge that samples it low.
  assign blocked = !aresetn | aclk_reset | !clk_reset_stages[0] | !clk_reset_stages[3];

  // WRITE CHANNELS
  assign aw_handshake = axi_awvalid & axi_awready;
  assign w_handshake = axi_wvalid & axi_wready;
  assign perform = aw_held & w_held;
  assign aw_held_next = aw_handshake | (aw_held & !perform);
  assign w_held_next = w_handshake | (w_held & !perform);
  assign bvalid_next = perform | (axi_bvalid & !axi_bready);

  always_ff @(posedge aclk) begin
    if (aclk_reset) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      axi_awready <= !aw_held_next & !bvalid_next & !blocked;
      axi_wready <= !w_held_next & !bvalid_next & !blocked;
      axi_bvalid <= bvalid_next & aresetn;
    end
  end

  always_ff @(posedge aclk) begin
    if (aw_handshake) begin
      write_addr <= axi_awaddr;
    end
    if (w_handshake) begin
      write_data <= axi_wdata[15:0];
      write_strobe <= axi_wstrb[1:0];
    end
  end

  // WRITE DECODE
  assign write_config = write_addr[1:0] == 2'b00 && write_addr[11:2] == WORD_CONFIG;
  assign write_clear = write_addr[1:0] == 2'b00 && write_addr[11:2] == WORD_CLEAR;

  always_ff @(posedge aclk) begin
    if (aclk_reset) begin
      axi_bresp <= RESP_OKAY;
      config_bits <= 2'b11;
      clear_toggle <= 1'b0;
      clear_mask <= '0;
    end else if (perform) begin
      axi_bresp <= (write_config || write_clear) ? RESP_OKAY : RESP_SLVERR;
      if (write_config && write_strobe[0]) begin
        config_bits <= write_data[1:0];
      end
      if (write_clear) begin
        clear_toggle <= !clear_toggle;
        clear_mask[7:0] <= write_strobe[0] ? write_data[7:0] : 8'h00;
        clear_mask[15:8] <= write_strobe[1] ? write_data[15:8] : 8'h00;
      end
    end
  end

  assign pred_enable = config_bits[0];
  assign count_enable = config_bits[1];

  // READ DECODE
  assign read_word = axi_araddr[11:2];
  assign read_counter = axi_araddr[11:7] == COUNTER_BLOCK;
  assign read_select = axi_araddr[6:3];

  always_comb begin
    read_value = '0;
    read_resp = RESP_OKAY;
    latch_high = 1'b0;
    if (axi_araddr[1:0] != 2'b00) begin
      read_resp = RESP_SLVERR;
    end else if (read_counter) begin
      if (axi_araddr[2]) begin
        read_value = {16'h0000, high_latch};
      end else begin
        read_value = count_value[read_select*48 +: 32];
        latch_high = 1'b1;
      end
    end else if (read_word == WORD_ID) begin
      read_value = ID_VALUE;
    end else if (read_word == WORD_CONFIG) begin
      read_value = {30'h0, config_bits};
    end else if (read_word != WORD_CLEAR) begin
      read_resp = RESP_SLVERR;
    end
  end

  // READ CHANNEL
  assign ar_handshake = axi_arvalid & axi_arready;
  assign rvalid_next = ar_handshake | (axi_rvalid & !axi_rready);

  always_ff @(posedge aclk) begin
    if (aclk_reset) begin
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rresp <= RESP_OKAY;
      high_latch <= '0;
    end else begin
      axi_arready <= !rvalid_next & !blocked;
      axi_rvalid <= rvalid_next & aresetn;
      if (ar_handshake) begin
        axi_rresp <= read_resp;
      end
      if (ar_handshake && latch_high) begin
        high_latch <= count_value[read_select*48+32 +: 16];
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (ar_handshake) begin
      axi_rdata <= read_value;
    end
  end

  // COUNTER CLEAR
  // The clear request crosses as a toggle. During a core reset the seen copy
  // follows the toggle as well, so neither reset leaves a stale request.
  always_ff @(posedge clk) begin
    clear_seen <= clear_toggle;
  end

  assign clear_hit = clear_toggle ^ clear_seen;

  // EVENT REGISTER
  // The event counts are registered once before they are added, so the late
  // event sources end at this register and not at the counter gate enables.
  logic [63:0] event_q;

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      event_q <= '0;
    end else begin
      event_q <= count_enable ? event_count : 64'h0;
    end
  end

  // EVENT COUNTERS
  // The low bits are clocked on events and the high bits only on a carry out
  // of them, so the high bits load their own increment.
  for (genvar n = 0; n < COUNTERS; n++) begin : counter
    logic [3:0]        events;
    logic              zero;
    logic [LOW_W:0]    low_sum;
    logic              low_enable;
    logic              high_enable;
    logic              low_clk;
    logic              high_clk;
    logic [LOW_W-1:0]  count_low;
    logic [HIGH_W-1:0] count_high;

    assign events = event_q[n*4 +: 4];
    assign zero = clk_reset | (clear_hit & clear_mask[n]);
    assign low_sum = {1'b0, count_low} + (LOW_W+1)'(events);
    assign low_enable = zero | (events != 4'd0);
    assign high_enable = zero | low_sum[LOW_W];

    iq_clock_gate low_gate (
      .clk         (clk),
      .enable      (low_enable),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    iq_clock_gate high_gate (
      .clk         (clk),
      .enable      (high_enable),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    assign count_value[n*48 +: 48] = {count_high, count_low};

    always_ff @(posedge low_clk) begin
      if (zero) begin
        count_low <= '0;
      end else begin
        count_low <= low_sum[LOW_W-1:0];
      end
    end

    always_ff @(posedge high_clk) begin
      if (zero) begin
        count_high <= '0;
      end else begin
        count_high <= count_high + HIGH_W'(1);
      end
    end
  end

endmodule

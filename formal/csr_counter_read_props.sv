// Proof harness for the split read of the 48-bit event counters in iq_csr.
module csr_counter_read_props (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        aresetn,
  input  logic        axi_awvalid,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_bready,
  input  logic        axi_arvalid,
  input  logic [11:0] axi_araddr,
  input  logic        axi_rready,
  input  logic [63:0] event_count
);

  localparam logic [4:0] COUNTER_BLOCK = 5'b00010;

  // CLOCKS AND RESETS
  // aclk is divided from clk, so its rising edges fall on every other clk edge.
  logic       aclk;
  logic       clk_reset;
  logic [3:0] clk_reset_stages;
  logic       aclk_reset;

  always_ff @(posedge clk) begin
    aclk <= !aclk;
  end

  iq_reset resets (
    .clk              (clk),
    .rst_n            (rst_n),
    .aclk             (aclk),
    .aresetn          (aresetn),
    .clk_reset        (clk_reset),
    .clk_reset_early  (),
    .clk_reset_stages (clk_reset_stages),
    .aclk_reset       (aclk_reset)
  );

  // DESIGN UNDER PROOF
  logic        axi_awready;
  logic        axi_wready;
  logic        axi_bvalid;
  logic [1:0]  axi_bresp;
  logic        axi_arready;
  logic        axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        pred_enable;
  logic        count_enable;

  iq_csr #(
    .ENTRIES (16)
  ) dut (
    .aclk             (aclk),
    .aclk_reset       (aclk_reset),
    .aresetn          (aresetn),
    .clk              (clk),
    .clk_reset        (clk_reset),
    .clk_reset_stages (clk_reset_stages),
    .scan_en          (1'b0),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .pred_enable      (pred_enable),
    .count_enable     (count_enable),
    .event_count      (event_count)
  );

  // COUNTER STEP
  // One counter, chosen freely and then held, is compared with a 48-bit
  // model. The counters are identical, so this stands for each of them.
  logic [3:0]  checked_counter;  // free at the start, then held
  logic        stepped = 1'b0;
  logic [47:0] count_now;
  logic [47:0] count_before;
  logic [3:0]  events_before;
  logic        zero_before;
  logic [47:0] count_expected;

  always_ff @(posedge clk) begin
    checked_counter <= checked_counter;
  end

  assign count_now = dut.count_value[checked_counter*48 +: 48];

  always_ff @(posedge clk) begin
    stepped <= 1'b1;
    count_before <= count_now;
    events_before <= dut.event_q[checked_counter*4 +: 4];
    zero_before <= clk_reset | (dut.clear_hit & dut.clear_mask[checked_counter]);
  end

  assign count_expected = zero_before ? 48'h0 : count_before + 48'(events_before);

  always_comb begin
    if (stepped) begin
      count_step: assert (count_now == count_expected);
    end
  end

  // READ TRACKING
  // The expected values are taken from the counters at the edge of the
  // address handshake, the same values that the read register samples.
  logic        armed = 1'b0;    // the slave has been cleared at least once
  logic        ar_handshake;
  logic        ar_low;
  logic        ar_high;
  logic [3:0]  ar_select;
  logic [47:0] selected_count;
  logic [15:0] latch_expected;
  logic        low_read_seen;
  logic [3:0]  low_read_select;
  logic        response_low;
  logic        response_high;
  logic        response_same;   // high read of the counter last read low
  logic [3:0]  response_select;
  logic [31:0] low_expected;
  logic [15:0] high_expected;

  assign ar_handshake = axi_arvalid & axi_arready;
  assign ar_low = axi_araddr[11:7] == COUNTER_BLOCK && axi_araddr[2:0] == 3'b000;
  assign ar_high = axi_araddr[11:7] == COUNTER_BLOCK && axi_araddr[2:0] == 3'b100;
  assign ar_select = axi_araddr[6:3];
  assign selected_count = dut.count_value[ar_select*48 +: 48];

  always_ff @(posedge aclk) begin
    if (aclk_reset) begin
      armed <= 1'b1;
      latch_expected <= '0;
      low_read_seen <= 1'b0;
      response_low <= 1'b0;
      response_high <= 1'b0;
      response_same <= 1'b0;
    end else if (ar_handshake) begin
      response_low <= ar_low;
      response_high <= ar_high;
      response_same <= ar_high && low_read_seen && low_read_select == ar_select;
      response_select <= ar_select;
      low_expected <= selected_count[31:0];
      high_expected <= latch_expected;
      if (ar_low) begin
        latch_expected <= selected_count[47:32];
        low_read_seen <= 1'b1;
        low_read_select <= ar_select;
      end
    end
  end

  // READ DATA
  always_comb begin
    if (armed && axi_rvalid && response_low) begin
      low_word: assert (axi_rdata == low_expected);
    end
    if (armed && axi_rvalid && response_same) begin
      split_read: assert (axi_rdata == {16'h0000, high_expected});
    end
    if (armed && axi_rvalid && response_high && !response_same) begin
      high_word: assert (axi_rdata == {16'h0000, high_expected});
    end
  end

  // INDUCTION HELPERS
  always_comb begin
    if (armed) begin
      latch_state: assert (dut.high_latch == latch_expected);
    end
  end

  // REACHABILITY
  // A high read of the counter last read low, returned after that counter
  // carried into bit 32. The nonzero upper bits rule out a reset, a clear or a
  // wrap at 2^48 between the reads.
  logic [15:0] live_upper;

  assign live_upper = dut.count_value[response_select*48+32 +: 16];

  always_comb begin
    carry_between_reads: cover (armed && axi_rvalid && response_same && live_upper == high_expected + 16'd1 && live_upper != 16'h0000);
  end

endmodule

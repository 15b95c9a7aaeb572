module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  parameter int CHAINS = 16;
  parameter int FLOPS = 9388;                      // scan flops counted in the netlist
  localparam int SHORTEST = FLOPS / CHAINS;
  localparam int LONGEST = (FLOPS + CHAINS - 1) / CHAINS;

  // A chain that shows nothing of the pattern within twice the nominal length is reported as broken.
  localparam int FLUSH = 2 * LONGEST + 8;
  localparam int WINDOW = 512;
  localparam int CYCLES = 2 * FLUSH + WINDOW;

  // DESIGN
  // Both clocks share every edge in shift mode. Resets stay released because the
  // netlist's resets are synchronous and the scan multiplexer bypasses them.
  logic shift_clock;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  capua_iq dut (
    .clk(shift_clock),
    .aclk(shift_clock),
    .rst_n(1'b1),
    .aresetn(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .disp_valid('0),
    .disp_queue('0),
    .disp_dst_valid('0),
    .disp_dst_tag('0),
    .disp_src1_valid('0),
    .disp_src1_tag('0),
    .disp_src2_valid('0),
    .disp_src2_tag('0),
    .disp_op('0),
    .disp_pc_valid('0),
    .disp_pc_index('0),
    .disp_ready(),
    .disp_credit(),
    .iss_valid(),
    .iss_op(),
    .iss_dst_valid(),
    .iss_dst_tag(),
    .iss_src1_valid(),
    .iss_src1_tag(),
    .iss_src2_valid(),
    .iss_src2_tag(),
    .wb_valid('0),
    .wb_tag('0),
    .lsu_valid(),
    .lsu_op(),
    .lsu_dst_valid(),
    .lsu_dst_tag(),
    .lsu_src1_valid(),
    .lsu_src1_tag(),
    .lsu_src2_valid(),
    .lsu_src2_tag(),
    .lsu_cancel('0),
    .axi_awvalid(1'b0),
    .axi_awready(),
    .axi_awaddr('0),
    .axi_wvalid(1'b0),
    .axi_wready(),
    .axi_wdata('0),
    .axi_wstrb('0),
    .axi_bvalid(),
    .axi_bready(1'b0),
    .axi_bresp(),
    .axi_arvalid(1'b0),
    .axi_arready(),
    .axi_araddr('0),
    .axi_rvalid(),
    .axi_rready(1'b0),
    .axi_rdata(),
    .axi_rresp()
  );

  // PATTERN
  // Each chain gets its own 16-bit LFSR sequence behind a run of zeros. The
  // sequence starts with a one, so its head marks the chain's length.
  logic [CHAINS-1:0] applied [CYCLES];
  logic [CHAINS-1:0] observed [CYCLES];
  logic [15:0] lfsr [CHAINS];

  initial begin
    shift_clock = 1'b0;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 16'hACE1 ^ 16'(chain * 16'h1F35) | 16'h0001;

    // SHIFT
    // The input is set with the clock low and the output is sampled just ahead
    // of the rising edge, so a chain of n flops returns bit k ahead of edge k+n.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < FLUSH) begin
          scan_in[chain] = 1'b0;
        end else begin
          scan_in[chain] = lfsr[chain][0];
          lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
        end
      end
      applied[cycle] = scan_in;
      #4;
      observed[cycle] = scan_out;
      #1;
      shift_clock = 1'b1;
      #5;
      shift_clock = 1'b0;
    end

    check();
    $finish;
  end

  // CHECK
  task automatic check();
    int length [CHAINS];
    int total;
    int shortest;
    int longest;
    int failures;
    string verdict;

    total = 0;
    failures = 0;
    shortest = CYCLES;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int head;
      int mismatches;
      logic settled;

      // The first change after the zeros is the head of the sequence.
      settled = observed[FLUSH - 1][chain];
      head = -1;
      for (int cycle = FLUSH; cycle < CYCLES && head < 0; cycle++)
        if (observed[cycle][chain] !== settled)
          head = cycle;

      // Every stage inverts, so an odd chain returns the sequence inverted.
      mismatches = 0;
      length[chain] = head - FLUSH;
      if (head >= 0 && length[chain] <= FLUSH) begin
        for (int cycle = FLUSH; cycle < CYCLES; cycle++)
          if (observed[cycle][chain] !== (applied[cycle - length[chain]][chain] ^ length[chain][0]))
            mismatches++;
      end

      if (head < 0 || length[chain] > FLUSH) begin
        verdict = $sformatf("FAIL broken, no pattern within %0d edges", CYCLES - FLUSH);
        length[chain] = -1;
      end else if (mismatches > 0) begin
        verdict = $sformatf("FAIL broken, %0d of %0d bits wrong", mismatches, CYCLES - FLUSH);
        length[chain] = -1;
      end else if (length[chain] > LONGEST) begin
        verdict = $sformatf("FAIL too long, limit %0d", LONGEST);
      end else if (length[chain] < SHORTEST) begin
        verdict = $sformatf("FAIL too short, limit %0d", SHORTEST);
      end else begin
        verdict = "pass";
      end
      if (verdict != "pass")
        failures++;

      if (length[chain] >= 0) begin
        total += length[chain];
        shortest = length[chain] < shortest ? length[chain] : shortest;
        longest = length[chain] > longest ? length[chain] : longest;
        $display("chain %2d  length %4d  %s", chain, length[chain], verdict);
      end else begin
        $display("chain %2d  length    -  %s", chain, verdict);
      end
    end

    // BALANCE AND TOTAL
    if (longest - shortest > 1) begin
      $display("chains unbalanced: %0d to %0d flops", shortest, longest);
      failures++;
    end
    if (total != FLOPS) begin
      $display("chains hold %0d flops, netlist has %0d scan flops", total, FLOPS);
      failures++;
    end
    $display("balance %0d to %0d, total %0d of %0d", shortest, longest, total, FLOPS);
    if (failures == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL");
  endtask

endmodule

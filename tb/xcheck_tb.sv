`timescale 1ns/1ps

module xcheck_tb;

  localparam real HALF_NS = 0.588;
  localparam int CREDITS = 12;        // smallest legal ENTRIES
  localparam int PRODUCER_TAGS = 200; // tags 200 to 255 are never produced, so always marked

  // CLOCKS
  // aclk rises at every other clk rising edge, in the same time step.
  reg clk = 1'b0;
  reg aclk = 1'b0;

  always begin
    #HALF_NS;
    clk = 1'b1;
    aclk = !aclk;
    #HALF_NS;
    clk = 1'b0;
  end

  // DESIGN
  reg          rst_n = 1'b1;
  reg          aresetn = 1'b1;
  reg  [5:0]   disp_valid = 6'h0;
  reg  [17:0]  disp_queue = 18'h0;
  reg  [5:0]   disp_dst_valid = 6'h0;
  reg  [47:0]  disp_dst_tag = 48'h0;
  reg  [5:0]   disp_src1_valid = 6'h0;
  reg  [47:0]  disp_src1_tag = 48'h0;
  reg  [5:0]   disp_src2_valid = 6'h0;
  reg  [47:0]  disp_src2_tag = 48'h0;
  reg  [275:0] disp_op = 276'h0;
  reg  [5:0]   disp_pc_valid = 6'h0;
  reg  [71:0]  disp_pc_index = 72'h0;
  reg  [1:0]   wb_valid = 2'b00;
  reg  [15:0]  wb_tag = 16'h0;
  reg  [1:0]   lsu_cancel = 2'b00;
  reg          axi_awvalid = 1'b0;
  reg  [11:0]  axi_awaddr = 12'h0;
  reg          axi_wvalid = 1'b0;
  reg  [31:0]  axi_wdata = 32'h0;
  reg  [3:0]   axi_wstrb = 4'h0;
  reg          axi_bready = 1'b0;
  reg          axi_arvalid = 1'b0;
  reg  [11:0]  axi_araddr = 12'h0;
  reg          axi_rready = 1'b0;

  wire [15:0]  scan_out;
  wire         disp_ready;
  wire [7:0]   disp_credit;
  wire [5:0]   iss_valid;
  wire [275:0] iss_op;
  wire [5:0]   iss_dst_valid;
  wire [47:0]  iss_dst_tag;
  wire [5:0]   iss_src1_valid;
  wire [47:0]  iss_src1_tag;
  wire [5:0]   iss_src2_valid;
  wire [47:0]  iss_src2_tag;
  wire [1:0]   lsu_valid;
  wire [91:0]  lsu_op;
  wire [1:0]   lsu_dst_valid;
  wire [15:0]  lsu_dst_tag;
  wire [1:0]   lsu_src1_valid;
  wire [15:0]  lsu_src1_tag;
  wire [1:0]   lsu_src2_valid;
  wire [15:0]  lsu_src2_tag;
  wire         axi_awready;
  wire         axi_wready;
  wire         axi_bvalid;
  wire [1:0]   axi_bresp;
  wire         axi_arready;
  wire         axi_rvalid;
  wire [31:0]  axi_rdata;
  wire [1:0]   axi_rresp;

  capua_iq dut (
    .clk(clk), .rst_n(rst_n), .aclk(aclk), .aresetn(aresetn),
    .scan_en(1'b0), .scan_in(16'h0), .scan_out(scan_out),
    .disp_valid(disp_valid), .disp_queue(disp_queue),
    .disp_dst_valid(disp_dst_valid), .disp_dst_tag(disp_dst_tag),
    .disp_src1_valid(disp_src1_valid), .disp_src1_tag(disp_src1_tag),
    .disp_src2_valid(disp_src2_valid), .disp_src2_tag(disp_src2_tag),
    .disp_op(disp_op), .disp_pc_valid(disp_pc_valid), .disp_pc_index(disp_pc_index),
    .disp_ready(disp_ready), .disp_credit(disp_credit),
    .iss_valid(iss_valid), .iss_op(iss_op),
    .iss_dst_valid(iss_dst_valid), .iss_dst_tag(iss_dst_tag),
    .iss_src1_valid(iss_src1_valid), .iss_src1_tag(iss_src1_tag),
    .iss_src2_valid(iss_src2_valid), .iss_src2_tag(iss_src2_tag),
    .wb_valid(wb_valid), .wb_tag(wb_tag),
    .lsu_valid(lsu_valid), .lsu_op(lsu_op),
    .lsu_dst_valid(lsu_dst_valid), .lsu_dst_tag(lsu_dst_tag),
    .lsu_src1_valid(lsu_src1_valid), .lsu_src1_tag(lsu_src1_tag),
    .lsu_src2_valid(lsu_src2_valid), .lsu_src2_tag(lsu_src2_tag),
    .lsu_cancel(lsu_cancel),
    .axi_awvalid(axi_awvalid), .axi_awready(axi_awready), .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid), .axi_wready(axi_wready), .axi_wdata(axi_wdata), .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid), .axi_bready(axi_bready), .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid), .axi_arready(axi_arready), .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid), .axi_rready(axi_rready), .axi_rdata(axi_rdata), .axi_rresp(axi_rresp)
  );

  // RUN STATE
  integer cycle = 0;
  integer seed = 1;
  reg     skip_reset = 1'b0;
  reg     checking = 1'b0;
  reg     traffic = 1'b0;             // dispatch and load/store side
  reg     axi_traffic = 1'b0;
  integer unknown_total = 0;
  integer samples = 0;
  integer issued = 0;
  integer dispatched = 0;
  integer cancels = 0;
  integer writebacks = 0;
  integer axi_done = 0;

  // UNKNOWN CHECKS
  // Control outputs are checked in every cycle. Fields that a valid
  // qualifies are checked only while it is asserted.
  localparam int OUTPUTS = 27;
  reg [8*16-1:0] output_name [0:OUTPUTS-1];
  integer        sampled [0:OUTPUTS-1];
  integer        unknown [0:OUTPUTS-1];
  integer        first_unknown [0:OUTPUTS-1];
  integer        shown = 0;

  initial begin
    output_name[0] = "disp_ready";
    output_name[1] = "disp_credit";
    output_name[2] = "iss_valid";
    output_name[3] = "iss_dst_valid";
    output_name[4] = "iss_src1_valid";
    output_name[5] = "iss_src2_valid";
    output_name[6] = "lsu_valid";
    output_name[7] = "lsu_dst_valid";
    output_name[8] = "lsu_src1_valid";
    output_name[9] = "lsu_src2_valid";
    output_name[10] = "axi_awready";
    output_name[11] = "axi_wready";
    output_name[12] = "axi_bvalid";
    output_name[13] = "axi_arready";
    output_name[14] = "axi_rvalid";
    output_name[15] = "scan_out";
    output_name[16] = "axi_bresp";
    output_name[17] = "axi_rresp";
    output_name[18] = "axi_rdata";
    output_name[19] = "iss_op";
    output_name[20] = "iss_dst_tag";
    output_name[21] = "iss_src1_tag";
    output_name[22] = "iss_src2_tag";
    output_name[23] = "lsu_op";
    output_name[24] = "lsu_dst_tag";
    output_name[25] = "lsu_src1_tag";
    output_name[26] = "lsu_src2_tag";
    for (int i = 0; i < OUTPUTS; i++) begin
      sampled[i] = 0;
      unknown[i] = 0;
      first_unknown[i] = -1;
    end
  end

  task check_known(input integer id, input integer index, input [63:0] value, input integer width);
    reg bad;
    begin
      bad = 1'b0;
      for (int b = 0; b < width; b++)
        if (value[b] !== 1'b0 && value[b] !== 1'b1)
          bad = 1'b1;
      sampled[id] = sampled[id] + 1;
      if (bad) begin
        unknown[id] = unknown[id] + 1;
        unknown_total = unknown_total + 1;
        if (first_unknown[id] < 0)
          first_unknown[id] = cycle;
        if (shown < 20) begin
          $display("UNKNOWN cycle %0d: %0s[%0d] = %h", cycle, output_name[id], index, value);
          shown = shown + 1;
        end
      end
    end
  endtask

  task check_outputs;
    begin
      samples = samples + 1;
      check_known(0, 0, {63'h0, disp_ready}, 1);
      check_known(15, 0, {48'h0, scan_out}, 16);
      check_known(10, 0, {63'h0, axi_awready}, 1);
      check_known(11, 0, {63'h0, axi_wready}, 1);
      check_known(12, 0, {63'h0, axi_bvalid}, 1);
      check_known(13, 0, {63'h0, axi_arready}, 1);
      check_known(14, 0, {63'h0, axi_rvalid}, 1);
      if (axi_bvalid === 1'b1)
        check_known(16, 0, {62'h0, axi_bresp}, 2);
      if (axi_rvalid === 1'b1) begin
        check_known(17, 0, {62'h0, axi_rresp}, 2);
        check_known(18, 0, {32'h0, axi_rdata}, 32);
      end
      for (int p = 0; p < 8; p++)
        check_known(1, p, {63'h0, disp_credit[p]}, 1);
      for (int p = 0; p < 6; p++) begin
        check_known(2, p, {63'h0, iss_valid[p]}, 1);
        check_known(3, p, {63'h0, iss_dst_valid[p]}, 1);
        check_known(4, p, {63'h0, iss_src1_valid[p]}, 1);
        check_known(5, p, {63'h0, iss_src2_valid[p]}, 1);
        if (iss_valid[p] === 1'b1) begin
          check_known(19, p, {18'h0, iss_op[p*46 +: 46]}, 46);
          if (iss_dst_valid[p] === 1'b1)
            check_known(20, p, {56'h0, iss_dst_tag[p*8 +: 8]}, 8);
          if (iss_src1_valid[p] === 1'b1)
            check_known(21, p, {56'h0, iss_src1_tag[p*8 +: 8]}, 8);
          if (iss_src2_valid[p] === 1'b1)
            check_known(22, p, {56'h0, iss_src2_tag[p*8 +: 8]}, 8);
        end
      end
      for (int p = 0; p < 2; p++) begin
        check_known(6, p, {63'h0, lsu_valid[p]}, 1);
        check_known(7, p, {63'h0, lsu_dst_valid[p]}, 1);
        check_known(8, p, {63'h0, lsu_src1_valid[p]}, 1);
        check_known(9, p, {63'h0, lsu_src2_valid[p]}, 1);
        if (lsu_valid[p] === 1'b1) begin
          check_known(23, p, {18'h0, lsu_op[p*46 +: 46]}, 46);
          if (lsu_dst_valid[p] === 1'b1)
            check_known(24, p, {56'h0, lsu_dst_tag[p*8 +: 8]}, 8);
          if (lsu_src1_valid[p] === 1'b1)
            check_known(25, p, {56'h0, lsu_src1_tag[p*8 +: 8]}, 8);
          if (lsu_src2_valid[p] === 1'b1)
            check_known(26, p, {56'h0, lsu_src2_tag[p*8 +: 8]}, 8);
        end
      end
    end
  endtask

  // RENAME SIDE
  // Tags 0 to 199 are given to producers. A tag is given again only when its
  // last producer has left, no reader of it is still in the block, and at
  // least 12 cycles (20 after a load) have passed, which keeps the reuse
  // rule. Tags 200 to 255 are never produced, so they stay marked.
  integer credit [0:7];
  integer tag_readers [0:255];
  integer tag_free_at [0:255];
  reg     tag_busy [0:255];
  integer tag_pointer = 0;
  reg [7:0] recent [0:7];
  integer recent_count = 0;
  reg presenting = 1'b0;
  reg ready_before = 1'b0;

  task reset_rename;
    begin
      for (int q = 0; q < 8; q++)
        credit[q] = CREDITS;
      for (int t = 0; t < 256; t++) begin
        tag_readers[t] = 0;
        tag_free_at[t] = 0;
        tag_busy[t] = 1'b0;
      end
      recent_count = 0;
      presenting = 1'b0;
      disp_valid = 6'h0;
    end
  endtask

  function integer free_tag(input integer dummy);
    integer t;
    begin
      free_tag = -1;
      for (int k = 0; k < PRODUCER_TAGS && free_tag < 0; k++) begin
        t = (tag_pointer + k) % PRODUCER_TAGS;
        if (!tag_busy[t] && tag_readers[t] == 0 && tag_free_at[t] <= cycle)
          free_tag = t;
      end
    end
  endfunction

  function [7:0] source_tag(input integer pick);
    begin
      if (recent_count > 0 && pick % 2 == 0)
        source_tag = recent[(pick / 2) % (recent_count < 8 ? recent_count : 8)];
      else
        source_tag = PRODUCER_TAGS + pick % (256 - PRODUCER_TAGS);
    end
  endfunction

  // Slots are filled in order, so a later slot can read an earlier slot's
  // destination in the same group.
  task present_group;
    integer q;
    integer r;
    integer t;
    begin
      disp_valid = 6'h0;
      for (int s = 0; s < 6; s++) begin
        r = $random(seed);
        q = (r >>> 4) & 7;
        disp_queue[s*3 +: 3] = q[2:0];
        disp_dst_tag[s*8 +: 8] = $random(seed);
        disp_src1_tag[s*8 +: 8] = $random(seed);
        disp_src2_tag[s*8 +: 8] = $random(seed);
        disp_op[s*46 +: 46] = {$random(seed), $random(seed)};
        disp_dst_valid[s] = 1'b0;
        disp_src1_valid[s] = 1'b0;
        disp_src2_valid[s] = 1'b0;
        if ((r & 15) < 11 && credit[q] > 0) begin
          credit[q] = credit[q] - 1;
          disp_valid[s] = 1'b1;
          dispatched = dispatched + 1;
          disp_src1_valid[s] = r[8] | r[9];
          disp_src2_valid[s] = r[10];
          disp_src1_tag[s*8 +: 8] = source_tag(($random(seed) >>> 2) & 1023);
          disp_src2_tag[s*8 +: 8] = source_tag(($random(seed) >>> 2) & 1023);
          if (disp_src1_valid[s])
            tag_readers[disp_src1_tag[s*8 +: 8]] = tag_readers[disp_src1_tag[s*8 +: 8]] + 1;
          if (disp_src2_valid[s])
            tag_readers[disp_src2_tag[s*8 +: 8]] = tag_readers[disp_src2_tag[s*8 +: 8]] + 1;
          t = free_tag(0);
          if (r[12:11] != 2'b00 && t >= 0) begin
            disp_dst_valid[s] = 1'b1;
            disp_dst_tag[s*8 +: 8] = t;
            tag_busy[t] = 1'b1;
            tag_pointer = t + 1;
            recent[recent_count % 8] = t;
            recent_count = recent_count + 1;
          end
        end
      end
      presenting = disp_valid != 6'h0;
    end
  endtask

  // An operation on port p leaves in this cycle
  task on_leave(input integer port, input dst_valid, input [7:0] dst_tag,
                input src1_valid, input [7:0] src1_tag, input src2_valid, input [7:0] src2_tag);
    begin
      issued = issued + 1;
      if (dst_valid === 1'b1) begin
        tag_busy[dst_tag] = 1'b0;
        tag_free_at[dst_tag] = cycle + (port < 6 ? 12 : 20);
      end
      if (src1_valid === 1'b1 && tag_readers[src1_tag] > 0)
        tag_readers[src1_tag] = tag_readers[src1_tag] - 1;
      if (src2_valid === 1'b1 && tag_readers[src2_tag] > 0)
        tag_readers[src2_tag] = tag_readers[src2_tag] - 1;
    end
  endtask

  // LOAD/STORE SIDE
  // A cancel comes three cycles after the operation leaves on its port, and
  // a cancelled load's writeback tag follows zero to three cycles later.
  integer cancel_due [0:1][0:7];
  integer wb_due [0:1][0:15];
  reg [7:0] wb_pending [0:1][0:15];

  task reset_lsu;
    integer i;
    integer k;
    begin
      for (i = 0; i < 2; i = i + 1) begin
        for (k = 0; k < 8; k = k + 1)
          cancel_due[i][k] = -1;
        for (k = 0; k < 16; k = k + 1)
          wb_due[i][k] = -1;
      end
      lsu_cancel = 2'b00;
      wb_valid = 2'b00;
    end
  endtask

  task drive_lsu;
    integer i;
    integer k;
    integer r;
    begin
      lsu_cancel = 2'b00;
      wb_valid = 2'b00;
      wb_tag = $random(seed);
      for (i = 0; i < 2; i = i + 1) begin
        for (k = 0; k < 8; k = k + 1)
          if (cancel_due[i][k] == cycle) begin
            lsu_cancel[i] = 1'b1;
            cancel_due[i][k] = -1;
            cancels = cancels + 1;
          end
        for (k = 0; k < 16; k = k + 1)
          if (wb_due[i][k] >= 0 && wb_due[i][k] <= cycle && !wb_valid[i]) begin
            wb_valid[i] = 1'b1;
            wb_tag[i*8 +: 8] = wb_pending[i][k];
            wb_due[i][k] = -1;
            writebacks = writebacks + 1;
          end
        if (lsu_valid[i] === 1'b1) begin
          r = $random(seed);
          if ((r & 7) < 3) begin
            for (k = 0; k < 8 && cancel_due[i][k] >= 0; k = k + 1)
              ;
            if (k < 8)
              cancel_due[i][k] = cycle + 3;
            if (k < 8 && lsu_dst_valid[i] === 1'b1) begin
              for (k = 0; k < 16 && wb_due[i][k] >= 0; k = k + 1)
                ;
              if (k < 16) begin
                wb_due[i][k] = cycle + 3 + ((r >> 3) & 3);
                wb_pending[i][k] = lsu_dst_tag[i*8 +: 8];
              end
            end
          end
        end
      end
    end
  endtask

  // AXI4-LITE MASTER
  // One request at a time from a fixed list, stepped after each aclk edge.
  localparam int REQUESTS = 12;
  reg [47:0] request [0:REQUESTS-1];  // write, address, data, strobe
  integer    request_index = 0;
  reg        aw_done = 1'b0;
  reg        w_done = 1'b0;
  reg        ar_done = 1'b0;
  reg        awready_before = 1'b0;
  reg        wready_before = 1'b0;
  reg        arready_before = 1'b0;
  reg        bvalid_before = 1'b0;
  reg        rvalid_before = 1'b0;

  initial begin
    request[0]  = {4'h0, 12'h000, 16'h0000, 4'hf, 12'h0};  // ID
    request[1]  = {4'h1, 12'h004, 16'h0003, 4'hf, 12'h0};  // CONFIG
    request[2]  = {4'h0, 12'h004, 16'h0000, 4'hf, 12'h0};
    request[3]  = {4'h0, 12'h100, 16'h0000, 4'hf, 12'h0};  // cycle counter
    request[4]  = {4'h0, 12'h104, 16'h0000, 4'hf, 12'h0};
    request[5]  = {4'h0, 12'h120, 16'h0000, 4'hf, 12'h0};  // confirmed issues
    request[6]  = {4'h1, 12'h008, 16'h0005, 4'h3, 12'h0};  // COUNTER_CLEAR
    request[7]  = {4'h0, 12'h178, 16'h0000, 4'hf, 12'h0};
    request[8]  = {4'h0, 12'h00c, 16'h0000, 4'hf, 12'h0};  // unmapped
    request[9]  = {4'h1, 12'h000, 16'h1234, 4'hf, 12'h0};  // read-only
    request[10] = {4'h1, 12'h006, 16'h0001, 4'hf, 12'h0};  // misaligned
    request[11] = {4'h0, 12'h128, 16'h0000, 4'hf, 12'h0};
  end

  task reset_axi;
    begin
      aw_done = 1'b0;
      w_done = 1'b0;
      ar_done = 1'b0;
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;
      axi_bready = 1'b0;
      axi_rready = 1'b0;
    end
  endtask

  task step_axi;
    reg [47:0] r;
    reg finished;
    begin
      r = request[request_index % REQUESTS];
      finished = 1'b0;
      if (axi_awvalid && awready_before === 1'b1)
        aw_done = 1'b1;
      if (axi_wvalid && wready_before === 1'b1)
        w_done = 1'b1;
      if (axi_arvalid && arready_before === 1'b1)
        ar_done = 1'b1;
      if (axi_bready && bvalid_before === 1'b1)
        finished = 1'b1;
      if (axi_rready && rvalid_before === 1'b1)
        finished = 1'b1;
      if (finished) begin
        request_index = request_index + 1;
        axi_done = axi_done + 1;
        aw_done = 1'b0;
        w_done = 1'b0;
        ar_done = 1'b0;
        r = request[request_index % REQUESTS];
      end
      axi_awaddr = r[43:32];
      axi_araddr = r[43:32];
      axi_wdata = {16'h0, r[31:16]};
      axi_wstrb = r[15:12];
      axi_awvalid = axi_traffic && r[44] && !aw_done;
      axi_wvalid = axi_traffic && r[44] && !w_done;
      axi_bready = axi_traffic && r[44] && aw_done && w_done;
      axi_arvalid = axi_traffic && !r[44] && !ar_done;
      axi_rready = axi_traffic && !r[44] && ar_done;
    end
  endtask

  // ONE CYCLE
  // Inputs change and outputs are read at the falling clk edge. aclk is
  // high there exactly when the rising edge before was also an aclk edge.
  integer q;

  always @(negedge clk) begin
    cycle = cycle + 1;
    if (checking)
      check_outputs();

    for (q = 0; q < 8; q = q + 1)
      if (disp_credit[q] === 1'b1)
        credit[q] = credit[q] + 1;
    for (int p = 0; p < 6; p++)
      if (iss_valid[p] === 1'b1)
        on_leave(p, iss_dst_valid[p], iss_dst_tag[p*8 +: 8], iss_src1_valid[p], iss_src1_tag[p*8 +: 8],
                 iss_src2_valid[p], iss_src2_tag[p*8 +: 8]);
    for (int p = 0; p < 2; p++)
      if (lsu_valid[p] === 1'b1)
        on_leave(p + 6, lsu_dst_valid[p], lsu_dst_tag[p*8 +: 8], lsu_src1_valid[p], lsu_src1_tag[p*8 +: 8],
                 lsu_src2_valid[p], lsu_src2_tag[p*8 +: 8]);

    if (presenting && ready_before === 1'b1)
      presenting = 1'b0;
    if (!presenting) begin
      disp_valid = 6'h0;
      if (traffic && ($random(seed) & 3) != 0)
        present_group();
    end
    disp_pc_valid = $random(seed);
    disp_pc_index = {$random(seed), $random(seed), $random(seed)};
    ready_before = disp_ready;

    if (traffic)
      drive_lsu();
    else
      reset_lsu();

    if (aclk)
      step_axi();
    awready_before = axi_awready;
    wready_before = axi_wready;
    arready_before = axi_arready;
    bvalid_before = axi_bvalid;
    rvalid_before = axi_rvalid;
  end

  // SEQUENCE
  task wait_cycles(input integer count);
    repeat (count) @(negedge clk);
  endtask

  // Resets change right after a falling clk edge at which aclk is high, so
  // aresetn is held for whole aclk cycles.
  task align_aclk;
    begin
      @(negedge clk);
      while (!aclk)
        @(negedge clk);
    end
  endtask

  // rst_n alone for 128 clk cycles. Dispatch and the load/store side stop
  // for its length, and the AXI master keeps its request open.
  task core_reset;
    begin
      align_aclk();
      traffic = 1'b0;
      reset_rename();
      if (!skip_reset)
        rst_n = 1'b0;
      wait_cycles(128);
      rst_n = 1'b1;
      reset_rename();
      wait_cycles(4);
      traffic = 1'b1;
    end
  endtask

  // aresetn alone for two aclk cycles. The open AXI request is dropped and
  // started again.
  task axi_reset;
    begin
      align_aclk();
      axi_traffic = 1'b0;
      reset_axi();
      if (!skip_reset)
        aresetn = 1'b0;
      wait_cycles(4);
      aresetn = 1'b1;
      align_aclk();
      axi_traffic = 1'b1;
    end
  endtask

  initial begin
    if ($test$plusargs("skip_reset"))
      skip_reset = 1'b1;
    if ($value$plusargs("seed=%d", seed))
      ;
    reset_rename();
    reset_lsu();
    $display("xcheck_tb: seed %0d%0s", seed, skip_reset ? ", no reset" : "");

    // Power-up: rst_n high for a few cycles, then both resets at their
    // minimum lengths. Starting with rst_n low leaves the predictor's sweep
    // row unknown in a four-state simulation.
    wait_cycles(6);
    align_aclk();
    if (!skip_reset) begin
      rst_n = 1'b0;
      aresetn = 1'b0;
    end
    wait_cycles(4);
    aresetn = 1'b1;
    wait_cycles(124);
    rst_n = 1'b1;
    checking = 1'b1;
    $display("checks start at cycle %0d", cycle);
    wait_cycles(4);
    traffic = 1'b1;
    axi_traffic = 1'b1;

    // traffic, each reset alone in mid-traffic, traffic again
    wait_cycles(400);
    core_reset();
    wait_cycles(200);
    axi_reset();
    wait_cycles(300);
    traffic = 1'b0;
    axi_traffic = 1'b0;
    wait_cycles(60);

    $display("xcheck_tb: %0d cycles checked, %0d operations dispatched, %0d issued, %0d cancels, %0d writebacks, %0d AXI transfers",
             samples, dispatched, issued, cancels, writebacks, axi_done);
    for (int i = 0; i < OUTPUTS; i++)
      $display("OUTPUT %0s sampled %0d unknown %0d first %0d", output_name[i], sampled[i], unknown[i], first_unknown[i]);
    if (unknown_total == 0 && samples > 0 && issued > 0 && axi_done > 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d unknown output samples", unknown_total);
    $finish;
  end

endmodule

// Last-operand predictor with six counter copies, one per dispatch slot.
module iq_predictor (
  input  logic        clk,
  input  logic        clk_reset,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  clk_reset_stages,  // stages 2 and 3 start the sweep
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        capture,
  input  logic [5:0]  disp_pc_valid,
  input  logic [71:0] disp_pc_index,
  output logic [5:0]  pred_valid,
  output logic [71:0] pred_index,
  output logic [11:0] pred_counter,
  input  logic [7:0]  train_valid,
  input  logic [95:0] train_index,
  input  logic [15:0] train_counter,
  output logic        train_write,
  output logic [3:0]  train_drops
);

  localparam int SLOTS = 6;
  localparam int PORTS = 8;
  localparam int INDEX_W = 12;

  logic [SLOTS-1:0]         read_valid;
  logic [SLOTS*INDEX_W-1:0] read_index;
  logic [SLOTS-1:0]         held_valid;
  logic [SLOTS*INDEX_W-1:0] held_index;
  logic [SLOTS*64-1:0]      row_data;

  logic                     request_any;
  logic [INDEX_W-1:0]       request_index;
  logic [1:0]               request_counter;
  logic [3:0]               request_count;
  logic                     pending_valid;
  logic [INDEX_W-1:0]       pending_index;
  logic [1:0]               pending_counter;

  logic [6:0]               sweep_row;
  logic                     write_enable;
  logic [6:0]               write_addr;
  logic [63:0]              write_data;
  logic [63:0]              write_mask;

  // READ ADDRESS
  // The index goes straight from the port to the macro address so that the
  // row is read in the cycle the group is presented. A held group re-reads
  // its own row, and the held copy also selects the counter one cycle later.
  assign read_valid = capture ? disp_pc_valid : held_valid;
  assign read_index = capture ? disp_pc_index : held_index;

  always_ff @(posedge clk) begin
    held_valid <= read_valid;
    held_index <= read_index;
  end

  // COUNTER SELECT
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      pred_counter[s*2 +: 2] = row_data[s*64 + 2*held_index[s*INDEX_W +: 5] +: 2];
    end
  end

  assign pred_valid = held_valid;
  assign pred_index = held_index;

  // TRAINING ARBITRATION
  // One request enters per cycle and the buffered one is written in the next
  // cycle, so a single place is enough and no request is refused for space.
  always_comb begin
    request_any = 1'b0;
    request_index = '0;
    request_counter = '0;
    request_count = '0;
    for (int p = PORTS-1; p >= 0; p--) begin
      if (train_valid[p]) begin
        request_any = 1'b1;
        request_index = train_index[p*INDEX_W +: INDEX_W];
        request_counter = train_counter[p*2 +: 2];
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      request_count = request_count + 4'(train_valid[p]);
    end
  end

  assign train_drops = request_count - 4'(request_any);

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= request_any;
    end
  end

  always_ff @(posedge clk) begin
    pending_index <= request_index;
    pending_counter <= request_counter;
  end

  assign train_write = pending_valid & !clk_reset;

  // RESET SWEEP
  always_ff @(posedge clk) begin
    if (!clk_reset_stages[2] && clk_reset_stages[3]) begin
      sweep_row <= '0;
    end else if (clk_reset) begin
      sweep_row <= sweep_row + 7'd1;
    end
  end

  // WRITE PORT
  // Every counter restarts at weakly src2.
  always_comb begin
    if (clk_reset) begin
      write_enable = 1'b1;
      write_addr = sweep_row;
      write_data = {32{2'b10}};
      write_mask = '1;
    end else begin
      write_enable = pending_valid;
      write_addr = pending_index[11:5];
      write_data = {32{pending_counter}};
      write_mask = 64'(2'b11) << (2*pending_index[4:0]);
    end
  end

  // COUNTER COPIES
  for (genvar s = 0; s < SLOTS; s++) begin : copy
    iq_pred_ram ram (
      .clk          (clk),
      .read_enable  (1'b1),
      .read_addr    (read_index[s*INDEX_W+5 +: 7]),
      .read_data    (row_data[s*64 +: 64]),
      .write_enable (write_enable),
      .write_addr   (write_addr),
      .write_data   (write_data),
      .write_mask   (write_mask)
    );
  end

endmodule

// Predictor counter store of one slot in a 128x64 register file macro.
module iq_pred_ram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  fakeregfile_128x64 memory (
    .rdata_out (read_data),
    .raddr_in  (read_addr),
    .ren_in    (read_enable),
    .wdata_in  (write_data),
    .waddr_in  (write_addr),
    .wen_in    (write_enable),
    .wmask_in  (write_mask),
    .rclk      (clk),
    .wclk      (clk)
  );

endmodule

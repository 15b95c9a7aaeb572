// Payload store of one queue in a 32x46 register file macro.
module iq_payload_ram (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [4:0]  write_addr,
  input  logic [45:0] write_data,
  input  logic        read_enable,
  input  logic [4:0]  read_addr,
  output logic [45:0] read_data
);

  fakeregfile_32x46 memory (
    .rdata_out (read_data),
    .raddr_in  (read_addr),
    .ren_in    (read_enable),
    .wdata_in  (write_data),
    .waddr_in  (write_addr),
    .wen_in    (write_enable),
    .wmask_in  ({46{1'b1}}),
    .rclk      (clk),
    .wclk      (clk)
  );

endmodule

// Behavioural model of the 128x64 register file macro with write mask.
module fakeregfile_128x64 (rdata_out, raddr_in, ren_in, wdata_in, waddr_in, wen_in, wmask_in, rclk, wclk);
  output reg [63:0] rdata_out;
  input [6:0] raddr_in;
  input ren_in;
  input [63:0] wdata_in;
  input [6:0] waddr_in;
  input wen_in;
  input [63:0] wmask_in;
  input rclk;
  input wclk;

  reg [63:0] mem [0:127];

  // Masked write
  always @(posedge wclk)
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  // Registered read, old word on a same-edge write
  always @(posedge rclk)
    if (ren_in)
      rdata_out <= mem[raddr_in];

endmodule

// Reset pipelines of the core and AXI clock domains.
module iq_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       aclk,
  input  logic       aresetn,
  output logic       clk_reset,
  output logic       clk_reset_early,
  output logic [3:0] clk_reset_stages,
  output logic       aclk_reset
);

  logic [3:0] rst_stage;
  logic       aresetn_q;

  // CORE CLOCK
  // Four stages give the AXI ready flops time to fall before any core
  // register is cleared, whichever clk phase rst_n falls in.
  always_ff @(posedge clk) begin
    rst_stage <= {rst_stage[2:0], rst_n};
  end

  assign clk_reset = !rst_stage[3];
  assign clk_reset_early = !rst_stage[0];
  assign clk_reset_stages = rst_stage;

  // AXI CLOCK
  always_ff @(posedge aclk) begin
    aresetn_q <= aresetn;
  end

  assign aclk_reset = !aresetn_q;

endmodule

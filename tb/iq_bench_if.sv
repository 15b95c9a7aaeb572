interface iq_bench_if (input logic clk, input logic aclk);
  import iq_tb_types_pkg::*;

  iq_inputs_t drive;
  iq_outputs_t got;
endinterface

// Port bundles shared by the testbench and the reference model.
package iq_tb_types_pkg;

  typedef struct packed {
    logic rst_n;
    logic aresetn;
    logic scan_en;
    logic [5:0] disp_valid;
    logic [17:0] disp_queue;
    logic [5:0] disp_dst_valid;
    logic [47:0] disp_dst_tag;
    logic [5:0] disp_src1_valid;
    logic [47:0] disp_src1_tag;
    logic [5:0] disp_src2_valid;
    logic [47:0] disp_src2_tag;
    logic [275:0] disp_op;
    logic [5:0] disp_pc_valid;
    logic [71:0] disp_pc_index;
    logic [1:0] wb_valid;
    logic [15:0] wb_tag;
    logic [1:0] lsu_cancel;
    logic axi_awvalid;
    logic [11:0] axi_awaddr;
    logic axi_wvalid;
    logic [31:0] axi_wdata;
    logic [3:0] axi_wstrb;
    logic axi_bready;
    logic axi_arvalid;
    logic [11:0] axi_araddr;
    logic axi_rready;
  } iq_inputs_t;

  typedef struct packed {
    logic disp_ready;
    logic [7:0] disp_credit;
    logic [5:0] iss_valid;
    logic [275:0] iss_op;
    logic [5:0] iss_dst_valid;
    logic [47:0] iss_dst_tag;
    logic [5:0] iss_src1_valid;
    logic [47:0] iss_src1_tag;
    logic [5:0] iss_src2_valid;
    logic [47:0] iss_src2_tag;
    logic [1:0] lsu_valid;
    logic [91:0] lsu_op;
    logic [1:0] lsu_dst_valid;
    logic [15:0] lsu_dst_tag;
    logic [1:0] lsu_src1_valid;
    logic [15:0] lsu_src1_tag;
    logic [1:0] lsu_src2_valid;
    logic [15:0] lsu_src2_tag;
    logic axi_awready;
    logic axi_wready;
    logic axi_bvalid;
    logic [1:0] axi_bresp;
    logic axi_arready;
    logic axi_rvalid;
    logic [31:0] axi_rdata;
    logic [1:0] axi_rresp;
    logic [15:0] scan_out;
  } iq_outputs_t;

endpackage

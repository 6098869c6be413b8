// Write-combining buffer top level

module wcb_top (
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,

  input  logic         scan_en,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out,

  input  logic         st0_valid,
  output logic         st0_ready,
  input  logic [1:0]   st0_op,
  input  logic [47:0]  st0_addr,
  input  logic [127:0] st0_data,
  input  logic [15:0]  st0_be,

  input  logic         st1_valid,
  output logic         st1_ready,
  input  logic [1:0]   st1_op,
  input  logic [47:0]  st1_addr,
  input  logic [127:0] st1_data,
  input  logic [15:0]  st1_be,

  input  logic         st2_valid,
  output logic         st2_ready,
  input  logic [1:0]   st2_op,
  input  logic [47:0]  st2_addr,
  input  logic [127:0] st2_data,
  input  logic [15:0]  st2_be,

  input  logic         st3_valid,
  output logic         st3_ready,
  input  logic [1:0]   st3_op,
  input  logic [47:0]  st3_addr,
  input  logic [127:0] st3_data,
  input  logic [15:0]  st3_be,

  input  logic         snp_req_valid,
  output logic         snp_req_ready,
  input  logic         snp_req_op,
  input  logic [41:0]  snp_req_addr,
  input  logic [7:0]   snp_req_txnid,
  output logic         snp_rsp_valid,
  input  logic         snp_rsp_ready,
  output logic [7:0]   snp_rsp_txnid,
  output logic         snp_rsp_pending,

  output logic         l2_wr0_valid,
  input  logic         l2_wr0_ready,
  output logic [42:0]  l2_wr0_addr,
  output logic [255:0] l2_wr0_data,
  output logic [31:0]  l2_wr0_be,
  output logic [7:0]   l2_wr0_txnid,
  input  logic         l2_comp0_valid,
  output logic         l2_comp0_ready,
  input  logic [7:0]   l2_comp0_txnid,

  output logic         l2_wr1_valid,
  input  logic         l2_wr1_ready,
  output logic [42:0]  l2_wr1_addr,
  output logic [255:0] l2_wr1_data,
  output logic [31:0]  l2_wr1_be,
  output logic [7:0]   l2_wr1_txnid,
  input  logic         l2_comp1_valid,
  output logic         l2_comp1_ready,
  input  logic [7:0]   l2_comp1_txnid,

  output logic         inv0_valid,
  input  logic         inv0_ready,
  output logic [1:0]   inv0_op,
  output logic [41:0]  inv0_addr,

  output logic         inv1_valid,
  input  logic         inv1_ready,
  output logic [1:0]   inv1_op,
  output logic [41:0]  inv1_addr,

  output logic         inv2_valid,
  input  logic         inv2_ready,
  output logic [1:0]   inv2_op,
  output logic [41:0]  inv2_addr,

  output logic         inv3_valid,
  input  logic         inv3_ready,
  output logic [1:0]   inv3_op,
  output logic [41:0]  inv3_addr,

  input  logic         cfg_req,
  output logic         cfg_ack,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata
);

  // Tie outputs until the units are connected
  assign scan_out = '0;
  assign st0_ready = '0;
  assign st1_ready = '0;
  assign st2_ready = '0;
  assign st3_ready = '0;
  assign snp_req_ready = '0;
  assign snp_rsp_valid = '0;
  assign snp_rsp_txnid = '0;
  assign snp_rsp_pending = '0;
  assign l2_wr0_valid = '0;
  assign l2_wr0_addr = '0;
  assign l2_wr0_data = '0;
  assign l2_wr0_be = '0;
  assign l2_wr0_txnid = '0;
  assign l2_comp0_ready = '0;
  assign l2_wr1_valid = '0;
  assign l2_wr1_addr = '0;
  assign l2_wr1_data = '0;
  assign l2_wr1_be = '0;
  assign l2_wr1_txnid = '0;
  assign l2_comp1_ready = '0;
  assign inv0_valid = '0;
  assign inv0_op = '0;
  assign inv0_addr = '0;
  assign inv1_valid = '0;
  assign inv1_op = '0;
  assign inv1_addr = '0;
  assign inv2_valid = '0;
  assign inv2_op = '0;
  assign inv2_addr = '0;
  assign inv3_valid = '0;
  assign inv3_op = '0;
  assign inv3_addr = '0;
  assign cfg_ack = '0;
  assign cfg_rdata = '0;

endmodule

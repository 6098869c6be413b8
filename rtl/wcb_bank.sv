// Write-combining buffer bank

module wcb_bank #(
  parameter int ENTRIES = 32
) (
  input  logic         clk_core,
  input  logic         rst_sync_n,
  input  logic [1:0]   bank_id,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         st_valid,
  input  logic         st_urgent,
  input  logic [3:0]   st_epoch,
  input  logic [39:0]  st_tag,
  input  logic         st_row,
  input  logic         st_half,
  input  logic [127:0] st_data,
  input  logic [15:0]  st_be,
  output logic         st_credit,

  input  logic         snp_valid,
  input  logic [41:0]  snp_addr,
  output logic         snp_hit,

  input  logic [3:0]   drain_epoch,
  input  logic         drain_open,
  input  logic [5:0]   cfg_watermark,
  input  logic [7:0]   cfg_age_limit,
  input  logic [7:0]   cfg_idle_limit,

  output logic         dr_valid,
  output logic [39:0]  dr_tag,
  output logic         dr_row,
  output logic [4:0]   dr_entry,
  output logic [255:0] dr_data,
  output logic [31:0]  dr_be,
  input  logic         dr_credit,

  input  logic         comp_valid,
  input  logic [4:0]   comp_entry,
  input  logic         comp_row,

  output logic         rpt_wrote,
  output logic [3:0]   rpt_wrote_epoch,
  output logic         rpt_busy,
  output logic [3:0]   rpt_epoch
);

  // Tie outputs until the units are connected
  assign scan_out = 4'b0;
  assign st_credit = 1'b0;
  assign snp_hit = 1'b0;
  assign dr_valid = 1'b0;
  assign dr_tag = '0;
  assign dr_row = 1'b0;
  assign dr_entry = '0;
  assign dr_data = '0;
  assign dr_be = '0;
  assign rpt_wrote = 1'b0;
  assign rpt_wrote_epoch = '0;
  assign rpt_busy = 1'b0;
  assign rpt_epoch = '0;

endmodule

// Bank seen through its defined outputs

module wcb_bank_defined (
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

  logic [1:0]   reset_hold;
  logic         reset_n;
  logic         row_valid;
  logic [39:0]  row_tag;
  logic         row_row;
  logic [4:0]   row_entry;
  logic [255:0] row_data;
  logic [31:0]  row_be;

  // Stretch every reset to the 4 cycles of the shortest reset that the top gives a bank
  always_ff @(posedge clk_core) begin
    if (!rst_sync_n) begin
      reset_hold <= 2'd3;
    end else if (reset_hold != 2'd0) begin
      reset_hold <= reset_hold - 2'd1;
    end
  end

  assign reset_n = rst_sync_n && reset_hold == 2'd0;

  wcb_bank u_bank (
    .clk_core        (clk_core),
    .rst_sync_n      (reset_n),
    .bank_id         (bank_id),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .st_valid        (st_valid),
    .st_urgent       (st_urgent),
    .st_epoch        (st_epoch),
    .st_tag          (st_tag),
    .st_row          (st_row),
    .st_half         (st_half),
    .st_data         (st_data),
    .st_be           (st_be),
    .st_credit       (st_credit),
    .snp_valid       (snp_valid),
    .snp_addr        (snp_addr),
    .snp_hit         (snp_hit),
    .drain_epoch     (drain_epoch),
    .drain_open      (drain_open),
    .cfg_watermark   (cfg_watermark),
    .cfg_age_limit   (cfg_age_limit),
    .cfg_idle_limit  (cfg_idle_limit),
    .dr_valid        (row_valid),
    .dr_tag          (row_tag),
    .dr_row          (row_row),
    .dr_entry        (row_entry),
    .dr_data         (row_data),
    .dr_be           (row_be),
    .dr_credit       (dr_credit),
    .comp_valid      (comp_valid),
    .comp_entry      (comp_entry),
    .comp_row        (comp_row),
    .rpt_wrote       (rpt_wrote),
    .rpt_wrote_epoch (rpt_wrote_epoch),
    .rpt_busy        (rpt_busy),
    .rpt_epoch       (rpt_epoch)
  );

  // Clear the row while its valid is low, since the arbiter takes it only with its valid
  assign dr_valid = row_valid;
  assign dr_tag = row_valid ? row_tag : '0;
  assign dr_row = row_valid && row_row;
  assign dr_entry = row_valid ? row_entry : '0;
  assign dr_be = row_valid ? row_be : '0;

  // Clear the row's bytes whose enable is low, which the L2 write leaves undefined
  for (genvar i = 0; i < 32; i++) begin : g_byte
    assign dr_data[8*i +: 8] = row_data[8*i +: 8] & {8{dr_be[i]}};
  end

endmodule

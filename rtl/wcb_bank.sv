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

  localparam int DRAIN_CREDITS = 4;

  logic                      reset_n;
  logic [3:0]                drain_epoch_q;
  logic                      drain_open_q;
  logic [5:0]                watermark_q;
  logic [7:0]                age_limit_q;
  logic [7:0]                idle_limit_q;
  logic                      credit_return_q;
  logic                      comp_valid_q;
  logic [4:0]                comp_entry_q;
  logic                      comp_row_q;

  logic                      head_valid;
  logic [3:0]                head_epoch;
  logic [186:0]              head_payload;
  logic                      pop;
  logic                      port_valid;
  logic                      queue_busy;

  logic [39:0]               key_tag;
  logic [3:0]                key_epoch;
  logic                      key_row;
  logic                      b1_valid;
  logic [3:0]                b1_epoch;
  logic                      b2_valid;
  logic                      b2_alloc;
  logic [ENTRIES-1:0]        b2_onehot;
  logic [4:0]                b2_entry;
  logic [39:0]               b2_tag;
  logic [3:0]                b2_epoch;
  logic                      b2_urgent;
  logic                      b2_row;
  logic                      b2_half;
  logic                      b2_first;
  logic [15:0]               b2_be;
  logic [127:0]              b2_data;

  logic                      snoop_valid;
  logic [41:0]               snoop_addr;

  logic [ENTRIES-1:0]        store_match;
  logic [ENTRIES-1:0]        store_written;
  logic [ENTRIES-1:0]        snoop_match;
  logic [ENTRIES-1:0]        is_free;
  logic [ENTRIES-1:0]        is_open;
  logic [ENTRIES-1:0]        in_drain_epoch;
  logic [ENTRIES-1:0]        urgent;
  logic [ENTRIES-1:0][1:0]   dirty;
  logic [ENTRIES-1:0][1:0]   dirty_next;
  logic                      dirty_drain;
  logic [ENTRIES-1:0][39:0]  tags;

  logic [ENTRIES-1:0]        pick;
  logic                      read_clear;
  logic [ENTRIES-1:0]        read_onehot;
  logic                      read_row;
  logic                      read_done;
  logic                      drain_busy;

  logic [5:0]                write_row;
  logic [3:0]                data_enable;
  logic [3:0][63:0]          data_bits;
  logic [3:0][63:0]          data_mask;
  logic                      mask_enable;
  logic [63:0]               mask_bits;
  logic [63:0]               mask_mask;
  logic                      ram_read_enable;
  logic [5:0]                ram_read_row;
  logic [255:0]              ram_read_data;
  logic [63:0]               ram_read_mask;

  // Scan chains are stitched after placement
  assign scan_out = 4'b0;

  // Register the reset like every other input
  always_ff @(posedge clk_core) begin
    reset_n <= rst_sync_n;
  end

  // Register the drain-side inputs
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      drain_epoch_q <= '0;
      drain_open_q <= 1'b0;
      credit_return_q <= 1'b0;
      comp_valid_q <= 1'b0;
    end else begin
      drain_epoch_q <= drain_epoch;
      drain_open_q <= drain_open;
      credit_return_q <= dr_credit;
      comp_valid_q <= comp_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    watermark_q <= cfg_watermark;
    age_limit_q <= cfg_age_limit;
    idle_limit_q <= cfg_idle_limit;
    comp_entry_q <= comp_entry;
    comp_row_q <= comp_row;
  end

  // Queue the stores
  wcb_bank_queue #(
    .DEPTH (8),
    .WIDTH (187)
  ) u_queue (
    .clk_core     (clk_core),
    .rst_sync_n   (reset_n),
    .scan_en      (scan_en),
    .st_valid     (st_valid),
    .st_epoch     (st_epoch),
    .st_payload   ({st_urgent, st_tag, st_row, st_half, st_be, st_data}),
    .st_credit    (st_credit),
    .pop          (pop),
    .head_valid   (head_valid),
    .head_epoch   (head_epoch),
    .head_payload (head_payload),
    .drain_epoch  (drain_epoch_q),
    .port_valid   (port_valid),
    .drain_busy   (queue_busy)
  );

  // Match and write the stores
  wcb_bank_store #(
    .ENTRIES (ENTRIES)
  ) u_store (
    .clk_core      (clk_core),
    .rst_sync_n    (reset_n),
    .head_valid    (head_valid),
    .head_epoch    (head_epoch),
    .head_payload  (head_payload),
    .pop           (pop),
    .key_tag       (key_tag),
    .key_epoch     (key_epoch),
    .key_row       (key_row),
    .store_match   (store_match),
    .store_written (store_written),
    .is_free       (is_free),
    .b1_valid      (b1_valid),
    .b1_epoch      (b1_epoch),
    .b2_valid      (b2_valid),
    .b2_alloc      (b2_alloc),
    .b2_onehot     (b2_onehot),
    .b2_entry      (b2_entry),
    .b2_tag        (b2_tag),
    .b2_epoch      (b2_epoch),
    .b2_urgent     (b2_urgent),
    .b2_row        (b2_row),
    .b2_half       (b2_half),
    .b2_first      (b2_first),
    .b2_be         (b2_be),
    .b2_data       (b2_data)
  );

  // Register the snoops
  wcb_bank_snoop #(
    .ENTRIES (ENTRIES)
  ) u_snoop (
    .clk_core    (clk_core),
    .rst_sync_n  (reset_n),
    .snp_valid   (snp_valid),
    .snp_addr    (snp_addr),
    .snp_hit     (snp_hit),
    .key_valid   (snoop_valid),
    .key_addr    (snoop_addr),
    .snoop_match (snoop_match)
  );

  // Hold the line entries
  wcb_bank_tags #(
    .ENTRIES (ENTRIES)
  ) u_tags (
    .clk_core       (clk_core),
    .rst_sync_n     (reset_n),
    .scan_en        (scan_en),
    .bank_id        (bank_id),
    .store_tag      (key_tag),
    .store_epoch    (key_epoch),
    .store_row      (key_row),
    .store_match    (store_match),
    .store_written  (store_written),
    .write_valid    (b2_valid),
    .write_alloc    (b2_alloc),
    .write_onehot   (b2_onehot),
    .write_tag      (b2_tag),
    .write_epoch    (b2_epoch),
    .write_row      (b2_row),
    .write_urgent   (b2_urgent),
    .snoop_valid    (snoop_valid),
    .snoop_addr     (snoop_addr),
    .snoop_match    (snoop_match),
    .drain_epoch    (drain_epoch_q),
    .age_limit      (age_limit_q),
    .pick           (pick),
    .read_clear     (read_clear),
    .read_onehot    (read_onehot),
    .read_row       (read_row),
    .read_done      (read_done),
    .comp_valid     (comp_valid_q),
    .comp_entry     (comp_entry_q),
    .comp_row       (comp_row_q),
    .is_free        (is_free),
    .is_open        (is_open),
    .in_drain_epoch (in_drain_epoch),
    .urgent         (urgent),
    .dirty          (dirty),
    .dirty_next     (dirty_next),
    .dirty_drain    (dirty_drain),
    .tags           (tags)
  );

  // Place the store bytes in the row
  wcb_bank_merge u_merge (
    .b2_valid    (b2_valid),
    .b2_entry    (b2_entry),
    .b2_row      (b2_row),
    .b2_half     (b2_half),
    .b2_first    (b2_first),
    .b2_be       (b2_be),
    .b2_data     (b2_data),
    .write_row   (write_row),
    .data_enable (data_enable),
    .data_bits   (data_bits),
    .data_mask   (data_mask),
    .mask_enable (mask_enable),
    .mask_bits   (mask_bits),
    .mask_mask   (mask_mask)
  );

  // Hold row data in four macros and the byte-valid mask in a fifth
  for (genvar m = 0; m < 4; m++) begin : g_data
    wcb_ram_row u_ram (
      .clk          (clk_core),
      .write_enable (data_enable[m]),
      .write_row    (write_row),
      .write_data   (data_bits[m]),
      .write_mask   (data_mask[m]),
      .read_enable  (ram_read_enable),
      .read_row     (ram_read_row),
      .read_data    (ram_read_data[64*m +: 64])
    );
  end

  wcb_ram_row u_ram_mask (
    .clk          (clk_core),
    .write_enable (mask_enable),
    .write_row    (write_row),
    .write_data   (mask_bits),
    .write_mask   (mask_mask),
    .read_enable  (ram_read_enable),
    .read_row     (ram_read_row),
    .read_data    (ram_read_mask)
  );

  // Pick and drain rows
  wcb_bank_drain #(
    .ENTRIES       (ENTRIES),
    .DRAIN_CREDITS (DRAIN_CREDITS)
  ) u_drain (
    .clk_core        (clk_core),
    .rst_sync_n      (reset_n),
    .scan_en         (scan_en),
    .drain_epoch     (drain_epoch_q),
    .drain_open      (drain_open_q),
    .watermark       (watermark_q),
    .idle_limit      (idle_limit_q),
    .store_arrived   (port_valid),
    .credit_return   (credit_return_q),
    .is_free         (is_free),
    .is_open         (is_open),
    .in_drain_epoch  (in_drain_epoch),
    .urgent          (urgent),
    .dirty           (dirty),
    .dirty_next      (dirty_next),
    .tags            (tags),
    .b2_valid        (b2_valid),
    .b2_alloc        (b2_alloc),
    .b2_onehot       (b2_onehot),
    .b2_entry        (b2_entry),
    .b2_row          (b2_row),
    .pick            (pick),
    .read_clear      (read_clear),
    .read_onehot     (read_onehot),
    .read_row        (read_row),
    .read_done       (read_done),
    .ram_read_enable (ram_read_enable),
    .ram_read_row    (ram_read_row),
    .ram_read_data   (ram_read_data),
    .ram_read_mask   (ram_read_mask[31:0]),
    .dr_valid        (dr_valid),
    .dr_tag          (dr_tag),
    .dr_row          (dr_row),
    .dr_entry        (dr_entry),
    .dr_data         (dr_data),
    .dr_be           (dr_be),
    .busy            (drain_busy)
  );

  // Report writes and drain-epoch work
  wcb_bank_report u_report (
    .clk_core        (clk_core),
    .rst_sync_n      (reset_n),
    .drain_epoch     (drain_epoch_q),
    .queue_busy      (queue_busy),
    .b1_valid        (b1_valid),
    .b1_epoch        (b1_epoch),
    .b2_valid        (b2_valid),
    .b2_epoch        (b2_epoch),
    .dirty_drain     (dirty_drain),
    .drain_busy      (drain_busy),
    .rpt_wrote       (rpt_wrote),
    .rpt_wrote_epoch (rpt_wrote_epoch),
    .rpt_busy        (rpt_busy),
    .rpt_epoch       (rpt_epoch)
  );

endmodule

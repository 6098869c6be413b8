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

  logic              core_rst_sync_n;
  logic              cfg_rst_sync_n;
  logic              cfg_rst_core_sync_n;

  logic [3:0]        st_valid;
  logic [3:0]        st_ready;
  logic [3:0][1:0]   st_op;
  logic [3:0][47:0]  st_addr;
  logic [3:0][127:0] st_data;
  logic [3:0][15:0]  st_be;

  logic [3:0]        head_valid;
  logic [3:0][3:0]   head_kind;
  logic [3:0][3:0]   head_bank;
  logic [3:0][39:0]  head_tag;
  logic [3:0]        head_row;
  logic [3:0]        head_half;
  logic [3:0][127:0] head_data;
  logic [3:0][15:0]  head_be;
  logic [3:0]        head_dequeue;
  logic [3:0]        misaligned;

  logic [3:0]        open_epoch;
  logic [3:0]        drain_epoch;
  logic              epoch_room;
  logic              epoch_close;
  logic [3:0]        moved_valid;
  logic [15:0]       moved_epoch;
  logic [3:0]        acquire_busy;
  logic [3:0]        acquire_take;
  logic [3:0]        port_open;

  logic [3:0]        bank_st_valid;
  logic [3:0]        bank_st_urgent;
  logic [3:0][3:0]   bank_st_epoch;
  logic [3:0][39:0]  bank_st_tag;
  logic [3:0]        bank_st_row;
  logic [3:0]        bank_st_half;
  logic [3:0][127:0] bank_st_data;
  logic [3:0][15:0]  bank_st_be;
  logic [3:0]        bank_st_credit;

  logic              bank_snp_valid;
  logic [41:0]       bank_snp_addr;
  logic [3:0]        bank_snp_hit;
  logic              log_insert_valid;
  logic [41:0]       log_insert_addr;

  logic [3:0][3:0]   bank_drain_epoch;
  logic [3:0]        bank_drain_open;

  logic [3:0]        bank_dr_valid;
  logic [3:0][39:0]  bank_dr_tag;
  logic [3:0]        bank_dr_row;
  logic [3:0][4:0]   bank_dr_entry;
  logic [3:0][255:0] bank_dr_data;
  logic [3:0][31:0]  bank_dr_be;
  logic [3:0]        bank_dr_credit;
  logic [3:0]        bank_comp_valid;
  logic [3:0][4:0]   bank_comp_entry;
  logic [3:0]        bank_comp_row;

  logic [3:0]        bank_rpt_wrote;
  logic [3:0][3:0]   bank_rpt_wrote_epoch;
  logic [3:0]        bank_rpt_busy;
  logic [3:0][3:0]   bank_rpt_epoch;

  logic [1:0]        l2_idle;
  logic [1:0]        comp_unknown;

  logic [3:0]        inv_valid;
  logic [3:0]        inv_ready;
  logic [3:0][1:0]   inv_op;
  logic [3:0][41:0]  inv_addr;

  logic              req_level;
  logic              ack_level;
  logic              hold_write;
  logic [7:2]        hold_addr;
  logic [7:0]        hold_wdata;
  logic [31:0]       hold_rdata;
  logic              cfg_access;
  logic [31:0]       cfg_access_rdata;
  logic [5:0]        cfg_watermark;
  logic [7:0]        cfg_age_limit;
  logic [7:0]        cfg_idle_limit;

  // Synchronize the resets
  // Both edges of each reset pass through plain flops, so assertion as well
  // as release reaches the logic on a clock edge.
  wcb_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (core_rst_sync_n)
  );

  wcb_sync #(
    .WIDTH (1)
  ) u_cfg_reset_sync (
    .clk (clk_cfg),
    .d   (rst_cfg_n),
    .q   (cfg_rst_sync_n)
  );

  wcb_sync #(
    .WIDTH (1)
  ) u_cfg_core_reset_sync (
    .clk (clk_core),
    .d   (rst_cfg_n),
    .q   (cfg_rst_core_sync_n)
  );

  // Gather the store ports
  assign st_valid = {st3_valid, st2_valid, st1_valid, st0_valid};
  assign st_op = {st3_op, st2_op, st1_op, st0_op};
  assign st_addr = {st3_addr, st2_addr, st1_addr, st0_addr};
  assign st_data = {st3_data, st2_data, st1_data, st0_data};
  assign st_be = {st3_be, st2_be, st1_be, st0_be};
  assign st0_ready = st_ready[0];
  assign st1_ready = st_ready[1];
  assign st2_ready = st_ready[2];
  assign st3_ready = st_ready[3];

  // Queue each core's stores
  for (genvar c = 0; c < 4; c++) begin : g_port
    wcb_store_port u_port (
      .clk          (clk_core),
      .rst_sync_n   (core_rst_sync_n),
      .scan_en      (scan_en),
      .st_valid     (st_valid[c]),
      .st_ready     (st_ready[c]),
      .st_op        (st_op[c]),
      .st_addr      (st_addr[c]),
      .st_data      (st_data[c]),
      .st_be        (st_be[c]),
      .port_open    (port_open[c]),
      .misaligned   (misaligned[c]),
      .head_valid   (head_valid[c]),
      .head_kind    (head_kind[c]),
      .head_bank    (head_bank[c]),
      .head_tag     (head_tag[c]),
      .head_row     (head_row[c]),
      .head_half    (head_half[c]),
      .head_data    (head_data[c]),
      .head_be      (head_be[c]),
      .head_dequeue (head_dequeue[c])
    );
  end

  // Route stores to the banks
  wcb_crossbar u_crossbar (
    .clk          (clk_core),
    .rst_sync_n   (core_rst_sync_n),
    .scan_en      (scan_en),
    .head_valid   (head_valid),
    .head_kind    (head_kind),
    .head_bank    (head_bank),
    .head_tag     (head_tag),
    .head_row     (head_row),
    .head_half    (head_half),
    .head_data    (head_data),
    .head_be      (head_be),
    .head_dequeue (head_dequeue),
    .open_epoch   (open_epoch),
    .epoch_room   (epoch_room),
    .epoch_close  (epoch_close),
    .moved_valid  (moved_valid),
    .moved_epoch  (moved_epoch),
    .acquire_busy (acquire_busy),
    .acquire_take (acquire_take),
    .bank_credit  (bank_st_credit),
    .bank_valid   (bank_st_valid),
    .bank_urgent  (bank_st_urgent),
    .bank_epoch   (bank_st_epoch),
    .bank_tag     (bank_st_tag),
    .bank_row     (bank_st_row),
    .bank_half    (bank_st_half),
    .bank_data    (bank_st_data),
    .bank_be      (bank_st_be)
  );

  // Sequence the epochs
  wcb_epoch_seq u_epoch_seq (
    .clk              (clk_core),
    .rst_sync_n       (core_rst_sync_n),
    .epoch_close      (epoch_close),
    .moved_valid      (moved_valid),
    .moved_epoch      (moved_epoch),
    .rpt_wrote        (bank_rpt_wrote),
    .rpt_wrote_epoch  (bank_rpt_wrote_epoch),
    .rpt_busy         (bank_rpt_busy),
    .rpt_epoch        (bank_rpt_epoch),
    .l2_idle          (l2_idle),
    .open_epoch       (open_epoch),
    .drain_epoch      (drain_epoch),
    .epoch_room       (epoch_room),
    .bank_drain_epoch (bank_drain_epoch),
    .bank_drain_open  (bank_drain_open)
  );

  // Take snoops and merge the responses
  wcb_snoop_fe u_snoop_fe (
    .clk              (clk_core),
    .rst_sync_n       (core_rst_sync_n),
    .snp_req_valid    (snp_req_valid),
    .snp_req_ready    (snp_req_ready),
    .snp_req_op       (snp_req_op),
    .snp_req_addr     (snp_req_addr),
    .snp_req_txnid    (snp_req_txnid),
    .snp_rsp_valid    (snp_rsp_valid),
    .snp_rsp_ready    (snp_rsp_ready),
    .snp_rsp_txnid    (snp_rsp_txnid),
    .snp_rsp_pending  (snp_rsp_pending),
    .bank_snp_valid   (bank_snp_valid),
    .bank_snp_addr    (bank_snp_addr),
    .bank_snp_hit     (bank_snp_hit),
    .log_insert_valid (log_insert_valid),
    .log_insert_addr  (log_insert_addr)
  );

  // Log invalidations and answer acquires
  wcb_inv_log u_inv_log (
    .clk          (clk_core),
    .rst_sync_n   (core_rst_sync_n),
    .insert_valid (log_insert_valid),
    .insert_addr  (log_insert_addr),
    .acquire_take (acquire_take),
    .acquire_busy (acquire_busy),
    .port_open    (port_open),
    .inv_valid    (inv_valid),
    .inv_ready    (inv_ready),
    .inv_op       (inv_op),
    .inv_addr     (inv_addr)
  );

  assign inv_ready = {inv3_ready, inv2_ready, inv1_ready, inv0_ready};

  assign inv0_valid = inv_valid[0];
  assign inv0_op = inv_op[0];
  assign inv0_addr = inv_addr[0];
  assign inv1_valid = inv_valid[1];
  assign inv1_op = inv_op[1];
  assign inv1_addr = inv_addr[1];
  assign inv2_valid = inv_valid[2];
  assign inv2_op = inv_op[2];
  assign inv2_addr = inv_addr[2];
  assign inv3_valid = inv_valid[3];
  assign inv3_op = inv_op[3];
  assign inv3_addr = inv_addr[3];

  // Drain rows to the L2
  wcb_l2_arbiter #(
    .CHANNEL (1'b0)
  ) u_l2_arbiter0 (
    .clk           (clk_core),
    .rst_sync_n    (core_rst_sync_n),
    .scan_en       (scan_en),
    .dr_valid      ({bank_dr_valid[2], bank_dr_valid[0]}),
    .dr_tag        ({bank_dr_tag[2], bank_dr_tag[0]}),
    .dr_row        ({bank_dr_row[2], bank_dr_row[0]}),
    .dr_entry      ({bank_dr_entry[2], bank_dr_entry[0]}),
    .dr_data       ({bank_dr_data[2], bank_dr_data[0]}),
    .dr_be         ({bank_dr_be[2], bank_dr_be[0]}),
    .dr_credit     ({bank_dr_credit[2], bank_dr_credit[0]}),
    .comp_valid    ({bank_comp_valid[2], bank_comp_valid[0]}),
    .comp_entry    ({bank_comp_entry[2], bank_comp_entry[0]}),
    .comp_row      ({bank_comp_row[2], bank_comp_row[0]}),
    .l2_wr_valid   (l2_wr0_valid),
    .l2_wr_ready   (l2_wr0_ready),
    .l2_wr_addr    (l2_wr0_addr),
    .l2_wr_data    (l2_wr0_data),
    .l2_wr_be      (l2_wr0_be),
    .l2_wr_txnid   (l2_wr0_txnid),
    .l2_comp_valid (l2_comp0_valid),
    .l2_comp_ready (l2_comp0_ready),
    .l2_comp_txnid (l2_comp0_txnid),
    .idle          (l2_idle[0]),
    .comp_unknown  (comp_unknown[0])
  );

  wcb_l2_arbiter #(
    .CHANNEL (1'b1)
  ) u_l2_arbiter1 (
    .clk           (clk_core),
    .rst_sync_n    (core_rst_sync_n),
    .scan_en       (scan_en),
    .dr_valid      ({bank_dr_valid[3], bank_dr_valid[1]}),
    .dr_tag        ({bank_dr_tag[3], bank_dr_tag[1]}),
    .dr_row        ({bank_dr_row[3], bank_dr_row[1]}),
    .dr_entry      ({bank_dr_entry[3], bank_dr_entry[1]}),
    .dr_data       ({bank_dr_data[3], bank_dr_data[1]}),
    .dr_be         ({bank_dr_be[3], bank_dr_be[1]}),
    .dr_credit     ({bank_dr_credit[3], bank_dr_credit[1]}),
    .comp_valid    ({bank_comp_valid[3], bank_comp_valid[1]}),
    .comp_entry    ({bank_comp_entry[3], bank_comp_entry[1]}),
    .comp_row      ({bank_comp_row[3], bank_comp_row[1]}),
    .l2_wr_valid   (l2_wr1_valid),
    .l2_wr_ready   (l2_wr1_ready),
    .l2_wr_addr    (l2_wr1_addr),
    .l2_wr_data    (l2_wr1_data),
    .l2_wr_be      (l2_wr1_be),
    .l2_wr_txnid   (l2_wr1_txnid),
    .l2_comp_valid (l2_comp1_valid),
    .l2_comp_ready (l2_comp1_ready),
    .l2_comp_txnid (l2_comp1_txnid),
    .idle          (l2_idle[1]),
    .comp_unknown  (comp_unknown[1])
  );

  // Serve the register port
  // Address bits 1:0 and write data above bit 7 reach no register.
  wcb_cfg_front u_cfg_front (
    .clk_cfg    (clk_cfg),
    .rst_sync_n (cfg_rst_sync_n),
    .cfg_req    (cfg_req),
    .cfg_ack    (cfg_ack),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr[7:2]),
    .cfg_wdata  (cfg_wdata[7:0]),
    .cfg_rdata  (cfg_rdata),
    .req_level  (req_level),
    .hold_write (hold_write),
    .hold_addr  (hold_addr),
    .hold_wdata (hold_wdata),
    .ack_level  (ack_level),
    .hold_rdata (hold_rdata)
  );

  wcb_cfg_core u_cfg_core (
    .clk             (clk_core),
    .rst_sync_n      (cfg_rst_core_sync_n),
    .core_rst_sync_n (core_rst_sync_n),
    .req_level       (req_level),
    .ack_level       (ack_level),
    .hold_rdata      (hold_rdata),
    .access          (cfg_access),
    .access_rdata    (cfg_access_rdata)
  );

  wcb_regs u_regs (
    .clk          (clk_core),
    .rst_sync_n   (core_rst_sync_n),
    .access       (cfg_access),
    .access_write (hold_write),
    .access_addr  (hold_addr),
    .access_wdata (hold_wdata),
    .access_rdata (cfg_access_rdata),
    .misaligned   (misaligned),
    .comp_unknown (comp_unknown),
    .open_epoch   (open_epoch),
    .drain_epoch  (drain_epoch),
    .watermark    (cfg_watermark),
    .age_limit    (cfg_age_limit),
    .idle_limit   (cfg_idle_limit)
  );

  // Place the four banks
  // Every bank input comes from a top register and every bank output
  // enters one, so only wiring and at most a merge gate lie between.
  wcb_bank u_bank0 (
    .clk_core        (clk_core),
    .rst_sync_n      (core_rst_sync_n),
    .bank_id         (2'd0),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .st_valid        (bank_st_valid[0]),
    .st_urgent       (bank_st_urgent[0]),
    .st_epoch        (bank_st_epoch[0]),
    .st_tag          (bank_st_tag[0]),
    .st_row          (bank_st_row[0]),
    .st_half         (bank_st_half[0]),
    .st_data         (bank_st_data[0]),
    .st_be           (bank_st_be[0]),
    .st_credit       (bank_st_credit[0]),
    .snp_valid       (bank_snp_valid),
    .snp_addr        (bank_snp_addr),
    .snp_hit         (bank_snp_hit[0]),
    .drain_epoch     (bank_drain_epoch[0]),
    .drain_open      (bank_drain_open[0]),
    .cfg_watermark   (cfg_watermark),
    .cfg_age_limit   (cfg_age_limit),
    .cfg_idle_limit  (cfg_idle_limit),
    .dr_valid        (bank_dr_valid[0]),
    .dr_tag          (bank_dr_tag[0]),
    .dr_row          (bank_dr_row[0]),
    .dr_entry        (bank_dr_entry[0]),
    .dr_data         (bank_dr_data[0]),
    .dr_be           (bank_dr_be[0]),
    .dr_credit       (bank_dr_credit[0]),
    .comp_valid      (bank_comp_valid[0]),
    .comp_entry      (bank_comp_entry[0]),
    .comp_row        (bank_comp_row[0]),
    .rpt_wrote       (bank_rpt_wrote[0]),
    .rpt_wrote_epoch (bank_rpt_wrote_epoch[0]),
    .rpt_busy        (bank_rpt_busy[0]),
    .rpt_epoch       (bank_rpt_epoch[0])
  );

  wcb_bank u_bank1 (
    .clk_core        (clk_core),
    .rst_sync_n      (core_rst_sync_n),
    .bank_id         (2'd1),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .st_valid        (bank_st_valid[1]),
    .st_urgent       (bank_st_urgent[1]),
    .st_epoch        (bank_st_epoch[1]),
    .st_tag          (bank_st_tag[1]),
    .st_row          (bank_st_row[1]),
    .st_half         (bank_st_half[1]),
    .st_data         (bank_st_data[1]),
    .st_be           (bank_st_be[1]),
    .st_credit       (bank_st_credit[1]),
    .snp_valid       (bank_snp_valid),
    .snp_addr        (bank_snp_addr),
    .snp_hit         (bank_snp_hit[1]),
    .drain_epoch     (bank_drain_epoch[1]),
    .drain_open      (bank_drain_open[1]),
    .cfg_watermark   (cfg_watermark),
    .cfg_age_limit   (cfg_age_limit),
    .cfg_idle_limit  (cfg_idle_limit),
    .dr_valid        (bank_dr_valid[1]),
    .dr_tag          (bank_dr_tag[1]),
    .dr_row          (bank_dr_row[1]),
    .dr_entry        (bank_dr_entry[1]),
    .dr_data         (bank_dr_data[1]),
    .dr_be           (bank_dr_be[1]),
    .dr_credit       (bank_dr_credit[1]),
    .comp_valid      (bank_comp_valid[1]),
    .comp_entry      (bank_comp_entry[1]),
    .comp_row        (bank_comp_row[1]),
    .rpt_wrote       (bank_rpt_wrote[1]),
    .rpt_wrote_epoch (bank_rpt_wrote_epoch[1]),
    .rpt_busy        (bank_rpt_busy[1]),
    .rpt_epoch       (bank_rpt_epoch[1])
  );

  wcb_bank u_bank2 (
    .clk_core        (clk_core),
    .rst_sync_n      (core_rst_sync_n),
    .bank_id         (2'd2),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .st_valid        (bank_st_valid[2]),
    .st_urgent       (bank_st_urgent[2]),
    .st_epoch        (bank_st_epoch[2]),
    .st_tag          (bank_st_tag[2]),
    .st_row          (bank_st_row[2]),
    .st_half         (bank_st_half[2]),
    .st_data         (bank_st_data[2]),
    .st_be           (bank_st_be[2]),
    .st_credit       (bank_st_credit[2]),
    .snp_valid       (bank_snp_valid),
    .snp_addr        (bank_snp_addr),
    .snp_hit         (bank_snp_hit[2]),
    .drain_epoch     (bank_drain_epoch[2]),
    .drain_open      (bank_drain_open[2]),
    .cfg_watermark   (cfg_watermark),
    .cfg_age_limit   (cfg_age_limit),
    .cfg_idle_limit  (cfg_idle_limit),
    .dr_valid        (bank_dr_valid[2]),
    .dr_tag          (bank_dr_tag[2]),
    .dr_row          (bank_dr_row[2]),
    .dr_entry        (bank_dr_entry[2]),
    .dr_data         (bank_dr_data[2]),
    .dr_be           (bank_dr_be[2]),
    .dr_credit       (bank_dr_credit[2]),
    .comp_valid      (bank_comp_valid[2]),
    .comp_entry      (bank_comp_entry[2]),
    .comp_row        (bank_comp_row[2]),
    .rpt_wrote       (bank_rpt_wrote[2]),
    .rpt_wrote_epoch (bank_rpt_wrote_epoch[2]),
    .rpt_busy        (bank_rpt_busy[2]),
    .rpt_epoch       (bank_rpt_epoch[2])
  );

  wcb_bank u_bank3 (
    .clk_core        (clk_core),
    .rst_sync_n      (core_rst_sync_n),
    .bank_id         (2'd3),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .st_valid        (bank_st_valid[3]),
    .st_urgent       (bank_st_urgent[3]),
    .st_epoch        (bank_st_epoch[3]),
    .st_tag          (bank_st_tag[3]),
    .st_row          (bank_st_row[3]),
    .st_half         (bank_st_half[3]),
    .st_data         (bank_st_data[3]),
    .st_be           (bank_st_be[3]),
    .st_credit       (bank_st_credit[3]),
    .snp_valid       (bank_snp_valid),
    .snp_addr        (bank_snp_addr),
    .snp_hit         (bank_snp_hit[3]),
    .drain_epoch     (bank_drain_epoch[3]),
    .drain_open      (bank_drain_open[3]),
    .cfg_watermark   (cfg_watermark),
    .cfg_age_limit   (cfg_age_limit),
    .cfg_idle_limit  (cfg_idle_limit),
    .dr_valid        (bank_dr_valid[3]),
    .dr_tag          (bank_dr_tag[3]),
    .dr_row          (bank_dr_row[3]),
    .dr_entry        (bank_dr_entry[3]),
    .dr_data         (bank_dr_data[3]),
    .dr_be           (bank_dr_be[3]),
    .dr_credit       (bank_dr_credit[3]),
    .comp_valid      (bank_comp_valid[3]),
    .comp_entry      (bank_comp_entry[3]),
    .comp_row        (bank_comp_row[3]),
    .rpt_wrote       (bank_rpt_wrote[3]),
    .rpt_wrote_epoch (bank_rpt_wrote_epoch[3]),
    .rpt_busy        (bank_rpt_busy[3]),
    .rpt_epoch       (bank_rpt_epoch[3])
  );

  // Tie the unstitched top chains
  // The top's own chains are stitched after placement, so their outputs are
  // low in the RTL and their inputs are not yet read.
  assign scan_out[20:16] = 5'd0;

endmodule

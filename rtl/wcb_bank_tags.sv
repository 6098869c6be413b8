// Bank tag array

module wcb_bank_tags #(
  parameter int ENTRIES = 32
) (
  input  logic                    clk_core,
  input  logic                    rst_sync_n,
  input  logic                    scan_en,
  input  logic [1:0]              bank_id,

  input  logic [39:0]             store_tag,
  input  logic [3:0]              store_epoch,
  input  logic                    store_row,
  output logic [ENTRIES-1:0]      store_match,
  output logic [ENTRIES-1:0]      store_written,

  input  logic                    write_valid,
  input  logic                    write_alloc,
  input  logic [ENTRIES-1:0]      write_onehot,
  input  logic [39:0]             write_tag,
  input  logic [3:0]              write_epoch,
  input  logic                    write_row,
  input  logic                    write_urgent,

  input  logic                    snoop_valid,
  input  logic [41:0]             snoop_addr,
  output logic [ENTRIES-1:0]      snoop_match,

  input  logic [3:0]              drain_epoch,
  input  logic [7:0]              age_limit,
  input  logic [ENTRIES-1:0]      pick,
  input  logic                    read_clear,
  input  logic [ENTRIES-1:0]      read_onehot,
  input  logic                    read_row,
  input  logic                    read_done,

  input  logic                    comp_valid,
  input  logic [4:0]              comp_entry,
  input  logic                    comp_row,

  output logic [ENTRIES-1:0]      is_free,
  output logic [ENTRIES-1:0]      is_open,
  output logic [ENTRIES-1:0]      in_drain_epoch,
  output logic [ENTRIES-1:0]      urgent,
  output logic [ENTRIES-1:0][1:0] dirty,
  output logic [ENTRIES-1:0][1:0] dirty_next,
  output logic                    dirty_drain,
  output logic [ENTRIES-1:0][39:0] tags
);

  logic [3:0]              cycle_phase;
  logic                    snoop_bank;
  logic [ENTRIES-1:0]      entry_dirty_drain;

  // Count the age phase
  always_ff @(posedge clk_core) begin
    if (!rst_sync_n) begin
      cycle_phase <= '0;
    end else begin
      cycle_phase <= cycle_phase + 1'b1;
    end
  end

  // Snoops hit only in the bank that owns the line
  assign snoop_bank = snoop_valid && snoop_addr[1:0] == bank_id;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    wcb_bank_entry u_entry (
      .clk_core       (clk_core),
      .rst_sync_n     (rst_sync_n),
      .scan_en        (scan_en),
      .store_tag      (store_tag),
      .store_epoch    (store_epoch),
      .store_row      (store_row),
      .store_match    (store_match[i]),
      .store_written  (store_written[i]),
      .write_valid    (write_valid && write_onehot[i]),
      .write_alloc    (write_alloc),
      .write_tag      (write_tag),
      .write_epoch    (write_epoch),
      .write_row      (write_row),
      .write_urgent   (write_urgent),
      .snoop_valid    (snoop_bank),
      .snoop_tag      (snoop_addr[41:2]),
      .snoop_match    (snoop_match[i]),
      .drain_epoch    (drain_epoch),
      .age_limit      (age_limit),
      .cycle_phase    (cycle_phase),
      .pick           (pick[i]),
      .read_clear     (read_clear && read_onehot[i]),
      .read_row       (read_row),
      .read_done      (read_done && read_onehot[i]),
      .comp_clear     (comp_valid && comp_entry == 5'(i)),
      .comp_row       (comp_row),
      .is_free        (is_free[i]),
      .is_open        (is_open[i]),
      .in_drain_epoch (in_drain_epoch[i]),
      .drain_dirty    (entry_dirty_drain[i]),
      .urgent         (urgent[i]),
      .dirty          (dirty[i]),
      .dirty_next     (dirty_next[i]),
      .tag            (tags[i])
    );
  end

  assign dirty_drain = |entry_dirty_drain;

endmodule

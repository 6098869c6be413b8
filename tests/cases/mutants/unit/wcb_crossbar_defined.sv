// Crossbar seen through its defined outputs

module wcb_crossbar_defined (
  input  logic               clk,
  input  logic               rst_sync_n,
  input  logic               scan_en,

  input  logic [3:0]         head_valid,
  input  logic [3:0][3:0]    head_kind,
  input  logic [3:0][3:0]    head_bank,
  input  logic [3:0][39:0]   head_tag,
  input  logic [3:0]         head_row,
  input  logic [3:0]         head_half,
  input  logic [3:0][127:0]  head_data,
  input  logic [3:0][15:0]   head_be,
  output logic [3:0]         head_dequeue,

  input  logic [3:0]         open_epoch,
  input  logic               epoch_room,
  output logic               epoch_close,
  output logic [3:0]         moved_valid,
  output logic [15:0]        moved_epoch,

  input  logic [3:0]         acquire_busy,
  output logic [3:0]         acquire_take,

  input  logic [3:0]         bank_credit,
  output logic [3:0]         bank_valid,
  output logic [3:0]         bank_urgent,
  output logic [3:0][3:0]    bank_epoch,
  output logic [3:0][39:0]   bank_tag,
  output logic [3:0]         bank_row,
  output logic [3:0]         bank_half,
  output logic [3:0][127:0]  bank_data,
  output logic [3:0][15:0]   bank_be
);

  logic [1:0]              reset_hold;
  logic                    reset_n;
  logic [3:0]              held_urgent;
  logic [3:0][3:0]         held_epoch;
  logic [3:0][39:0]        held_tag;
  logic [3:0]              held_row;
  logic [3:0]              held_half;
  logic [3:0][127:0]       held_data;
  logic [3:0][15:0]        held_be;

  // Stretch every reset to the 4 cycles of the shortest reset that the top gives
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      reset_hold <= 2'd3;
    end else if (reset_hold != 2'd0) begin
      reset_hold <= reset_hold - 2'd1;
    end
  end

  assign reset_n = rst_sync_n && reset_hold == 2'd0;

  wcb_crossbar u_crossbar (
    .clk           (clk),
    .rst_sync_n    (reset_n),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_kind     (head_kind),
    .head_bank     (head_bank),
    .head_tag      (head_tag),
    .head_row      (head_row),
    .head_half     (head_half),
    .head_data     (head_data),
    .head_be       (head_be),
    .head_dequeue  (head_dequeue),
    .open_epoch    (open_epoch),
    .epoch_room    (epoch_room),
    .epoch_close   (epoch_close),
    .moved_valid   (moved_valid),
    .moved_epoch   (moved_epoch),
    .acquire_busy  (acquire_busy),
    .acquire_take  (acquire_take),
    .bank_credit   (bank_credit),
    .bank_valid    (bank_valid),
    .bank_urgent   (held_urgent),
    .bank_epoch    (held_epoch),
    .bank_tag      (held_tag),
    .bank_row      (held_row),
    .bank_half     (held_half),
    .bank_data     (held_data),
    .bank_be       (held_be)
  );

  // Clear a bank's payload while its valid is low, since the bank queues it only with its valid
  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bank_urgent[b] = bank_valid[b] && held_urgent[b];
    assign bank_epoch[b] = bank_valid[b] ? held_epoch[b] : '0;
    assign bank_tag[b] = bank_valid[b] ? held_tag[b] : '0;
    assign bank_row[b] = bank_valid[b] && held_row[b];
    assign bank_half[b] = bank_valid[b] && held_half[b];
    assign bank_data[b] = bank_valid[b] ? held_data[b] : '0;
    assign bank_be[b] = bank_valid[b] ? held_be[b] : '0;
  end

endmodule

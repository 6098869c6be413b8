// Epoch sequencer

module wcb_epoch_seq (
  input  logic            clk,
  input  logic            rst_sync_n,

  input  logic            epoch_close,
  input  logic [3:0]      moved_valid,
  input  logic [15:0]     moved_epoch,

  input  logic [3:0]      rpt_wrote,
  input  logic [3:0][3:0] rpt_wrote_epoch,
  input  logic [3:0]      rpt_busy,
  input  logic [3:0][3:0] rpt_epoch,
  input  logic [1:0]      l2_idle,

  output logic [3:0]      open_epoch,
  output logic [3:0]      drain_epoch,
  output logic            epoch_room,
  output logic [3:0][3:0] bank_drain_epoch,
  output logic [3:0]      bank_drain_open
);

  localparam int COUNT_W = 7;

  logic [3:0]             wrote_q;
  logic [3:0][3:0]        wrote_epoch_q;
  logic [3:0]             busy_q;
  logic [3:0][3:0]        report_epoch_q;

  logic [15:0][COUNT_W-1:0] in_flight;
  logic [15:0]            in_flight_zero;
  logic [2:0]             moved_count;

  logic [3:0]             live;
  logic                   banks_clear;
  logic                   advance;
  logic [3:0]             drain_next;
  logic [3:0]             open_next;
  logic [3:0]             live_stay;
  logic                   room_stay;
  logic                   room_close;
  logic                   open_stay;
  logic                   open_close;

  // Register the bank reports
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      wrote_q <= 4'b0000;
      busy_q <= 4'b1111;
    end else begin
      wrote_q <= rpt_wrote;
      busy_q <= rpt_busy;
    end
  end

  always_ff @(posedge clk) begin
    wrote_epoch_q <= rpt_wrote_epoch;
    report_epoch_q <= rpt_epoch;
  end

  // Count stores in flight per epoch
  assign moved_count = 3'(moved_valid[0]) + 3'(moved_valid[1]) + 3'(moved_valid[2]) + 3'(moved_valid[3]);

  for (genvar e = 0; e < 16; e++) begin : g_epoch
    logic [2:0]         added;
    logic [2:0]         written;
    logic [COUNT_W-1:0] count_next;

    assign added = moved_epoch[e] ? moved_count : 3'd0;
    assign written = 3'(wrote_q[0] && (wrote_epoch_q[0] == 4'(e)))
                   + 3'(wrote_q[1] && (wrote_epoch_q[1] == 4'(e)))
                   + 3'(wrote_q[2] && (wrote_epoch_q[2] == 4'(e)))
                   + 3'(wrote_q[3] && (wrote_epoch_q[3] == 4'(e)));
    assign count_next = in_flight[e] + COUNT_W'(added) - COUNT_W'(written);

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        in_flight[e] <= '0;
        in_flight_zero[e] <= 1'b1;
      end else begin
        in_flight[e] <= count_next;
        in_flight_zero[e] <= (count_next == '0);
      end
    end
  end

  // Advance the drain epoch
  // Only reports that carry the current drain epoch count, so a bank that
  // has not yet seen the last advance holds the next one back.
  always_comb begin
    banks_clear = 1'b1;
    for (int b = 0; b < 4; b++) begin
      if ((report_epoch_q[b] != drain_epoch) || busy_q[b]) begin
        banks_clear = 1'b0;
      end
    end
  end

  assign advance = (drain_epoch != open_epoch) && in_flight_zero[drain_epoch] && banks_clear && (&l2_idle);
  assign drain_next = drain_epoch + 4'(advance);

  // Prepare both outcomes of a close
  // epoch_close settles late in the cycle, so it only selects between
  // results computed from registers.
  assign live = open_epoch - drain_epoch;
  assign live_stay = live - 4'(advance);
  assign room_stay = (live_stay <= 4'd13);
  assign room_close = (live_stay <= 4'd12);
  assign open_stay = (drain_next == open_epoch);
  assign open_close = (drain_next == (open_epoch + 4'd1));
  assign open_next = epoch_close ? (open_epoch + 4'd1) : open_epoch;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      open_epoch <= 4'd0;
      drain_epoch <= 4'd0;
      epoch_room <= 1'b1;
    end else begin
      open_epoch <= open_next;
      drain_epoch <= drain_next;
      epoch_room <= epoch_close ? room_close : room_stay;
    end
  end

  // Broadcast the drain epoch
  for (genvar b = 0; b < 4; b++) begin : g_broadcast
    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        bank_drain_epoch[b] <= 4'd0;
        bank_drain_open[b] <= 1'b1;
      end else begin
        bank_drain_epoch[b] <= drain_next;
        bank_drain_open[b] <= epoch_close ? open_close : open_stay;
      end
    end
  end

endmodule

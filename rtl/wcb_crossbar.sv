// Store crossbar

module wcb_crossbar (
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

  localparam int KIND_STORE = 0;
  localparam int KIND_RELEASE = 1;
  localparam int KIND_BARRIER = 2;
  localparam int KIND_ACQUIRE = 3;
  localparam logic [3:0] BANK_CREDITS = 4'd8;

  logic [3:0]      is_store;
  logic [3:0]      is_release;
  logic [3:0]      is_barrier;
  logic [3:0]      is_acquire;
  logic [3:0]      close_request;
  logic [3:0]      close_grant;
  logic [1:0]      close_last;
  logic [3:0]      moved_to_bank;

  logic [3:0]      credit_return;
  logic [3:0][3:0] credit_count;
  logic [3:0]      credit_left;
  logic [3:0]      credit_avail;

  logic [3:0][3:0] store_request;
  logic [3:0][3:0] store_grant;
  logic [3:0][3:0] bank_select;
  logic [3:0][1:0] bank_last;
  logic [3:0]      bank_load;
  logic [3:0]      bank_clk;
  logic [3:0]      bank_wanted;
  logic [3:0]      next_epoch;

  // Pick one request after the last winner
  function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [1:0] last);
    logic [3:0] grant;
    logic [1:0] index;
    grant = 4'b0000;
    for (int step = 1; step <= 4; step++) begin
      index = last + 2'(step);
      if (request[index] && (grant == 4'b0000)) begin
        grant[index] = 1'b1;
      end
    end
    return grant;
  endfunction

  function automatic logic [1:0] encode(input logic [3:0] one_hot);
    logic [1:0] index;
    index = 2'd0;
    for (int i = 0; i < 4; i++) begin
      if (one_hot[i]) begin
        index = 2'(i);
      end
    end
    return index;
  endfunction

  // Classify the queue heads
  for (genvar c = 0; c < 4; c++) begin : g_head
    assign is_store[c] = head_valid[c] && head_kind[c][KIND_STORE];
    assign is_release[c] = head_valid[c] && head_kind[c][KIND_RELEASE];
    assign is_barrier[c] = head_valid[c] && head_kind[c][KIND_BARRIER];
    assign is_acquire[c] = head_valid[c] && head_kind[c][KIND_ACQUIRE];
    assign close_request[c] = epoch_room && (is_barrier[c] || (is_release[c] && ((head_bank[c] & credit_avail) != 4'b0000)));
    assign acquire_take[c] = is_acquire[c] && !acquire_busy[c];
  end

  // Serve one barrier or release alone
  assign epoch_close = |close_request;
  assign close_grant = round_robin(close_request, close_last);
  assign next_epoch = open_epoch + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      close_last <= 2'd3;
    end else if (epoch_close) begin
      close_last <= encode(close_grant);
    end
  end

  // Count bank credits
  // A credit seen in the return register can be granted in the same cycle.
  assign credit_avail = credit_left | credit_return;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      credit_return <= 4'b0000;
    end else begin
      credit_return <= bank_credit;
    end
  end

  // Both outcomes of a grant are formed from registers, and the late grant
  // only selects one.
  for (genvar b = 0; b < 4; b++) begin : g_credit
    logic [3:0] count_kept;
    logic [3:0] count_spent;

    assign count_kept = credit_count[b] + 4'(credit_return[b]);
    assign count_spent = count_kept - 4'd1;

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        credit_count[b] <= BANK_CREDITS;
        credit_left[b] <= 1'b1;
      end else if (bank_load[b]) begin
        credit_count[b] <= count_spent;
        credit_left[b] <= (count_spent != 4'd0);
      end else begin
        credit_count[b] <= count_kept;
        credit_left[b] <= (count_kept != 4'd0);
      end
    end
  end

  // Arbitrate each bank
  // The round-robin runs in parallel with the barrier decision, which then
  // cancels its grant, to keep the two off one path.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [3:0] store_pick;

    for (genvar c = 0; c < 4; c++) begin : g_port
      assign store_request[b][c] = is_store[c] && head_bank[c][b] && credit_avail[b];
      assign bank_select[b][c] = store_grant[b][c] || (close_grant[c] && is_release[c] && head_bank[c][b]);
    end

    assign store_pick = round_robin(store_request[b], bank_last[b]);
    assign store_grant[b] = epoch_close ? 4'b0000 : store_pick;
    assign bank_load[b] = |bank_select[b];

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        bank_last[b] <= 2'd3;
      end else if (|store_grant[b]) begin
        bank_last[b] <= encode(store_grant[b]);
      end
    end
  end

  // Dequeue the heads that moved
  for (genvar c = 0; c < 4; c++) begin : g_dequeue
    assign moved_to_bank[c] = store_grant[0][c] || store_grant[1][c] || store_grant[2][c] || store_grant[3][c];
    assign head_dequeue[c] = close_grant[c] || moved_to_bank[c] || acquire_take[c];
  end

  // Load the crossbar registers
  for (genvar b = 0; b < 4; b++) begin : g_register
    logic [39:0]  mux_tag;
    logic         mux_row;
    logic         mux_half;
    logic [127:0] mux_data;
    logic [15:0]  mux_be;
    logic         held_urgent;
    logic [3:0]   held_epoch;
    logic [39:0]  held_tag;
    logic         held_row;
    logic         held_half;
    logic [127:0] held_data;
    logic [15:0]  held_be;

    always_comb begin
      mux_tag = '0;
      mux_row = 1'b0;
      mux_half = 1'b0;
      mux_data = '0;
      mux_be = '0;
      for (int c = 0; c < 4; c++) begin
        mux_tag = mux_tag | (head_tag[c] & {40{bank_select[b][c]}});
        mux_row = mux_row | (head_row[c] & bank_select[b][c]);
        mux_half = mux_half | (head_half[c] & bank_select[b][c]);
        mux_data = mux_data | (head_data[c] & {128{bank_select[b][c]}});
        mux_be = mux_be | (head_be[c] & {16{bank_select[b][c]}});
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        bank_valid[b] <= 1'b0;
      end else begin
        bank_valid[b] <= bank_load[b];
      end
    end

    // Clock the payload whenever a head could move to this bank. The gate
    // then needs only registered head fields, and a cycle without a grant
    // loads a payload that the cleared valid hides.
    assign bank_wanted[b] = |((is_store | is_release) & {head_bank[3][b], head_bank[2][b], head_bank[1][b], head_bank[0][b]});

    wcb_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_wanted[b] || !rst_sync_n),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[b])
    );

    always_ff @(posedge bank_clk[b]) begin
      held_urgent <= epoch_close;
      held_epoch <= epoch_close ? next_epoch : open_epoch;
      held_tag <= mux_tag;
      held_row <= mux_row;
      held_half <= mux_half;
      held_data <= mux_data;
      held_be <= mux_be;
    end

    assign bank_urgent[b] = held_urgent;
    assign bank_epoch[b] = held_epoch;
    assign bank_tag[b] = held_tag;
    assign bank_row[b] = held_row;
    assign bank_half[b] = held_half;
    assign bank_data[b] = held_data;
    assign bank_be[b] = held_be;
  end

  // Report the moved stores to the sequencer
  assign moved_valid = bank_valid;

  // Give the epoch one-hot, so the sequencer's counters need no compare
  always_ff @(posedge clk) begin
    moved_epoch <= 16'd1 << (epoch_close ? next_epoch : open_epoch);
  end

endmodule

// Bank drain picker

module wcb_bank_drain #(
  parameter int ENTRIES = 32,
  parameter int DRAIN_CREDITS = 4
) (
  input  logic                     clk_core,
  input  logic                     rst_sync_n,
  input  logic                     scan_en,

  input  logic [3:0]               drain_epoch,
  input  logic                     drain_open,
  input  logic [5:0]               watermark,
  input  logic [7:0]               idle_limit,
  input  logic                     store_arrived,
  input  logic                     credit_return,

  input  logic [ENTRIES-1:0]       is_free,
  input  logic [ENTRIES-1:0]       is_open,
  input  logic [ENTRIES-1:0]       in_drain_epoch,
  input  logic [ENTRIES-1:0]       urgent,
  input  logic [ENTRIES-1:0][1:0]  dirty,
  input  logic [ENTRIES-1:0][1:0]  dirty_next,
  input  logic [ENTRIES-1:0][39:0] tags,

  input  logic                     b2_valid,
  input  logic                     b2_alloc,
  input  logic [ENTRIES-1:0]       b2_onehot,
  input  logic [4:0]               b2_entry,
  input  logic                     b2_row,

  output logic [ENTRIES-1:0]       pick,
  output logic                     read_clear,
  output logic [ENTRIES-1:0]       read_onehot,
  output logic                     read_row,
  output logic                     read_done,

  output logic                     ram_read_enable,
  output logic [5:0]               ram_read_row,
  input  logic [255:0]             ram_read_data,
  input  logic [31:0]              ram_read_mask,

  output logic                     dr_valid,
  output logic [39:0]              dr_tag,
  output logic                     dr_row,
  output logic [4:0]               dr_entry,
  output logic [255:0]             dr_data,
  output logic [31:0]              dr_be,

  output logic                     busy
);

  localparam int ENTRY_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);
  localparam int CREDIT_BITS = $clog2(DRAIN_CREDITS + 1);

  logic [COUNT_BITS-1:0]        occupancy;
  logic [7:0]                   idle_count;
  logic                         drain_ready;
  logic [3:0]                   drain_epoch_last;

  logic [CREDIT_BITS-1:0]       credit_count;
  logic                         credit_one;
  logic                         credit_two;

  logic [ENTRIES-1:0]           eligible;
  logic [ENTRIES-1:0]           eligible_urgent;
  logic [ENTRIES-1:0]           affordable;
  logic [ENTRIES-1:0]           candidates;
  logic                         any_urgent;
  logic                         picked;
  logic [1:0]                   picked_rows;

  logic                         d1_active;
  logic [ENTRY_BITS-1:0]        d1_entry;
  logic [1:0]                   d1_pending;
  logic [1:0]                   pending_next;
  logic                         b2_same;
  logic                         cancel;
  logic                         final_read;
  logic [1:0]                   read_bits;
  logic [1:0]                   b2_bits;

  logic                         d2_valid;
  logic [ENTRY_BITS-1:0]        d2_entry;
  logic                         d2_row;
  logic                         drain_clock;
  logic [ENTRY_BITS-1:0]        dr_index;

  function automatic logic [ENTRY_BITS-1:0] encode(input logic [ENTRIES-1:0] onehot);
    encode = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      encode = encode | (onehot[i] ? ENTRY_BITS'(i) : ENTRY_BITS'(0));
    end
  endfunction

  function automatic logic [COUNT_BITS-1:0] count_ones(input logic [ENTRIES-1:0] bits);
    count_ones = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      count_ones = count_ones + COUNT_BITS'(bits[i]);
    end
  endfunction

  // Register occupancy and idle time a cycle ahead of the pick
  always_ff @(posedge clk_core) begin
    if (!rst_sync_n) begin
      occupancy <= '0;
      idle_count <= '0;
      drain_ready <= 1'b0;
    end else begin
      occupancy <= count_ones(~is_free);
      if (store_arrived) begin
        idle_count <= '0;
      end else if (idle_count != 8'hFF) begin
        idle_count <= idle_count + 1'b1;
      end
      drain_ready <= 7'(occupancy) >= 7'(watermark) || occupancy == COUNT_BITS'(ENTRIES) || idle_count >= idle_limit;
    end
  end

  // Count drain credits
  assign credit_one = credit_count != '0;
  assign credit_two = credit_count >= CREDIT_BITS'(2);

  always_ff @(posedge clk_core) begin
    if (!rst_sync_n) begin
      credit_count <= CREDIT_BITS'(DRAIN_CREDITS);
    end else begin
      credit_count <= credit_count - CREDIT_BITS'(final_read) + CREDIT_BITS'(credit_return);
    end
  end

  // Pick urgent entries first, then the oldest
  for (genvar i = 0; i < ENTRIES; i++) begin : g_candidate
    assign eligible[i] = is_open[i] && in_drain_epoch[i];
    assign eligible_urgent[i] = eligible[i] && urgent[i];
    assign affordable[i] = eligible[i] && (credit_two || (credit_one && !(&dirty[i])));
  end

  assign any_urgent = |eligible_urgent;

  always_comb begin
    if (d1_active) begin
      candidates = '0;
    end else if (any_urgent) begin
      candidates = affordable & urgent;
    end else if (!drain_open || drain_ready) begin
      candidates = affordable;
    end else begin
      candidates = '0;
    end
  end

  wcb_bank_age #(
    .ENTRIES (ENTRIES)
  ) u_age (
    .clk_core     (clk_core),
    .alloc_valid  (b2_valid && b2_alloc),
    .alloc_onehot (b2_onehot),
    .candidates   (candidates),
    .oldest       (pick)
  );

  assign picked = |candidates;

  always_comb begin
    picked_rows = 2'b00;
    for (int i = 0; i < ENTRIES; i++) begin
      picked_rows = picked_rows | (pick[i] ? dirty_next[i] : 2'b00);
    end
  end

  // Read the picked entry's dirty rows, again when B2 writes the row read
  assign read_row = !d1_pending[0];
  assign read_bits = read_row ? 2'b10 : 2'b01;
  assign b2_bits = b2_row ? 2'b10 : 2'b01;
  assign b2_same = b2_valid && b2_entry == 5'(d1_entry);
  assign cancel = b2_same && b2_row == read_row;
  // The stores in B2 in the pick cycle and the next can add a row that the
  // pick did not count, so a read also waits for a credit
  assign ram_read_enable = d1_active && credit_one;
  assign final_read = ram_read_enable && !cancel;
  assign pending_next = (d1_pending & ~(final_read ? read_bits : 2'b00)) | (b2_same ? b2_bits : 2'b00);

  assign read_clear = final_read;
  assign read_done = d1_active && pending_next == 2'b00;
  assign ram_read_row = {5'(d1_entry), read_row};

  always_ff @(posedge clk_core) begin
    if (!rst_sync_n) begin
      d1_active <= 1'b0;
    end else begin
      d1_active <= picked || (d1_active && pending_next != 2'b00);
    end
  end

  always_ff @(posedge clk_core) begin
    if (picked) begin
      read_onehot <= pick;
      d1_entry <= encode(pick);
      d1_pending <= picked_rows;
    end else begin
      d1_pending <= pending_next;
    end
  end

  // Follow the read into the drain register
  always_ff @(posedge clk_core) begin
    if (!rst_sync_n) begin
      d2_valid <= 1'b0;
      dr_valid <= 1'b0;
    end else begin
      d2_valid <= final_read;
      dr_valid <= d2_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    d2_entry <= d1_entry;
    d2_row <= read_row;
  end

  wcb_clock_gate u_drain_gate (
    .clk         (clk_core),
    .enable      (!rst_sync_n || d2_valid),
    .test_enable (scan_en),
    .gated_clk   (drain_clock)
  );

  // Take the macro outputs straight into the drain register
  always_ff @(posedge drain_clock) begin
    dr_data <= ram_read_data;
    dr_be <= ram_read_mask;
    dr_index <= d2_entry;
    dr_row <= d2_row;
    dr_tag <= tags[d2_entry];
  end

  assign dr_entry = 5'(dr_index);
  assign busy = d1_active || d2_valid || dr_valid;

  // The entries compare against the drain epoch of the cycle before. The
  // sequencer moves the drain epoch on only when no bank holds work of it, so
  // in the cycle after a change no entry of the old epoch can be picked.
  always_ff @(posedge clk_core) begin
    drain_epoch_last <= drain_epoch;
  end

  // Arm the checks once a reset has been seen. A random start state can look
  // like any state, so the reset input alone can't hold them off before then.
  logic [31:0] checks_armed;

  always_ff @(posedge clk_core) begin
    if (!rst_sync_n) begin
      checks_armed <= 32'hA5C3_96E1;
    end
  end

  drain_epoch_change: assert property (@(posedge clk_core) disable iff (rst_sync_n !== 1'b1 || checks_armed !== 32'hA5C3_96E1)
    drain_epoch != drain_epoch_last |-> (is_open & in_drain_epoch) == '0);

  // Check the credit count
  drain_credit_range: assert property (@(posedge clk_core) disable iff (rst_sync_n !== 1'b1 || checks_armed !== 32'hA5C3_96E1)
    credit_count <= CREDIT_BITS'(DRAIN_CREDITS));

  drain_single_pick: assert property (@(posedge clk_core) disable iff (rst_sync_n !== 1'b1 || checks_armed !== 32'hA5C3_96E1)
    $onehot0(pick) && (picked == (|pick)));

endmodule

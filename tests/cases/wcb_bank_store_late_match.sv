// Bank store pipeline with the match a cycle late

module wcb_bank_store #(
  parameter int ENTRIES = 32
) (
  input  logic               clk_core,
  input  logic               rst_sync_n,

  input  logic               head_valid,
  input  logic [3:0]         head_epoch,
  input  logic [186:0]       head_payload,
  output logic               pop,

  output logic [39:0]        key_tag,
  output logic [3:0]         key_epoch,
  output logic               key_row,
  input  logic [ENTRIES-1:0] store_match,
  input  logic [ENTRIES-1:0] store_written,
  input  logic [ENTRIES-1:0] is_free,

  output logic               b1_valid,
  output logic [3:0]         b1_epoch,

  output logic               b2_valid,
  output logic               b2_alloc,
  output logic [ENTRIES-1:0] b2_onehot,
  output logic [4:0]         b2_entry,
  output logic [39:0]        b2_tag,
  output logic [3:0]         b2_epoch,
  output logic               b2_urgent,
  output logic               b2_row,
  output logic               b2_half,
  output logic               b2_first,
  output logic [15:0]        b2_be,
  output logic [127:0]       b2_data
);

  localparam int LEVELS = $clog2(ENTRIES);

  logic               b1_load;
  logic               b1_advance;
  logic [186:0]       b1_payload;
  logic               b1_urgent;
  logic [39:0]        b1_tag;
  logic               b1_row;
  logic               b1_half;
  logic [15:0]        b1_be;
  logic [127:0]       b1_data;

  logic               bypass;
  logic               hit;
  logic [ENTRIES-1:0] hit_onehot;
  logic [ENTRIES-1:0] free_vector;
  logic [ENTRIES-1:0] lower_free [LEVELS+1];
  logic [ENTRIES-1:0] alloc_onehot;
  logic               any_free;
  logic               first;
  logic [ENTRIES-1:0] late_match;

  function automatic logic [4:0] encode(input logic [ENTRIES-1:0] onehot);
    encode = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      encode = encode | (onehot[i] ? 5'(i) : 5'd0);
    end
  endfunction

  // Take the queue head into B1
  always_ff @(posedge clk_core) begin
    if (!rst_sync_n) begin
      b1_valid <= 1'b0;
    end else begin
      b1_valid <= b1_load || (b1_valid && !b1_advance);
    end
  end

  // The load decision comes late in the cycle, after the match, so these
  // flops take an enable rather than a clock gate
  always_ff @(posedge clk_core) begin
    if (b1_load) begin
      b1_epoch <= head_epoch;
      b1_payload <= head_payload;
    end
  end

  assign {b1_urgent, b1_tag, b1_row, b1_half, b1_be, b1_data} = b1_payload;

  assign key_tag = b1_tag;
  assign key_epoch = b1_epoch;
  assign key_row = b1_row;

  // Hold the match for a cycle, so that B2 takes the result of the store before
  always_ff @(posedge clk_core) begin
    late_match <= store_match;
  end

  // Take the entry that B2 allocates for the same line and epoch
  assign bypass = b2_valid && b2_alloc && b2_tag == b1_tag && b2_epoch == b1_epoch;
  assign hit = (|late_match) || bypass;
  assign hit_onehot = late_match | (bypass ? b2_onehot : '0);

  // Find the lowest free entry
  assign free_vector = is_free & ~(b2_valid && b2_alloc ? b2_onehot : '0);
  assign any_free = |free_vector;
  assign lower_free[0] = free_vector << 1;

  for (genvar level = 0; level < LEVELS; level++) begin : g_prefix
    assign lower_free[level+1] = lower_free[level] | (lower_free[level] << (1 << level));
  end

  assign alloc_onehot = free_vector & ~lower_free[LEVELS];

  // Stall on a miss with no free entry
  assign b1_advance = b1_valid && (hit || any_free);
  assign b1_load = head_valid && (!b1_valid || b1_advance);
  assign pop = b1_load;

  // Decide the first write from the row's written bit after the store in B2
  assign first = !hit || (bypass ? b1_row != b2_row : !(|(late_match & store_written)));

  // Register B2
  always_ff @(posedge clk_core) begin
    if (!rst_sync_n) begin
      b2_valid <= 1'b0;
    end else begin
      b2_valid <= b1_advance;
    end
  end

  always_ff @(posedge clk_core) begin
    b2_alloc <= !hit;
    b2_onehot <= hit ? hit_onehot : alloc_onehot;
    b2_entry <= hit ? (encode(late_match) | (bypass ? b2_entry : 5'd0)) : encode(alloc_onehot);
    b2_tag <= b1_tag;
    b2_epoch <= b1_epoch;
    b2_urgent <= b1_urgent;
    b2_row <= b1_row;
    b2_half <= b1_half;
    b2_first <= first;
    b2_be <= b1_be;
    b2_data <= b1_data;
  end

  // Arm the checks once a reset has been seen. A random start state can look
  // like any state, so the reset input alone can't hold them off before then.
  logic [31:0] checks_armed;

  always_ff @(posedge clk_core) begin
    if (!rst_sync_n) begin
      checks_armed <= 32'hA5C3_96E1;
    end
  end

  // Check that one open entry at most holds a line and epoch
  store_single_hit: assert property (@(posedge clk_core) disable iff (rst_sync_n !== 1'b1 || checks_armed !== 32'hA5C3_96E1)
    b1_valid |-> $onehot0(hit_onehot));

endmodule

// Bank line entry

module wcb_bank_entry (
  input  logic        clk_core,
  input  logic        rst_sync_n,
  input  logic        scan_en,

  input  logic [39:0] store_tag,
  input  logic [3:0]  store_epoch,
  input  logic        store_row,
  output logic        store_match,
  output logic        store_written,

  input  logic        write_valid,
  input  logic        write_alloc,
  input  logic [39:0] write_tag,
  input  logic [3:0]  write_epoch,
  input  logic        write_row,
  input  logic        write_urgent,

  input  logic        snoop_valid,
  input  logic [39:0] snoop_tag,
  output logic        snoop_match,

  input  logic [3:0]  drain_epoch,
  input  logic [7:0]  age_limit,
  input  logic [3:0]  cycle_phase,
  input  logic        pick,
  input  logic        read_clear,
  input  logic        read_row,
  input  logic        read_done,
  input  logic        comp_clear,
  input  logic        comp_row,

  output logic        is_free,
  output logic        is_open,
  output logic        in_drain_epoch,
  output logic        drain_dirty,
  output logic        urgent,
  output logic [1:0]  dirty,
  output logic [1:0]  dirty_next,
  output logic [39:0] tag
);

  localparam logic [1:0] FREE    = 2'd0;
  localparam logic [1:0] OPEN    = 2'd1;
  localparam logic [1:0] CLOSED  = 2'd2;
  localparam logic [1:0] WAITING = 2'd3;

  logic [1:0] state;
  logic [3:0] epoch;
  logic [3:0] phase;
  logic [7:0] age;
  logic [1:0] written;
  logic [1:0] outstanding;
  logic       allocate;
  logic       aged;
  logic [1:0] write_bits;
  logic [1:0] read_bits;
  logic [1:0] comp_bits;
  logic       key_clock;

  assign allocate = write_valid && write_alloc;
  assign write_bits = write_valid ? (write_row ? 2'b10 : 2'b01) : 2'b00;
  assign read_bits = read_clear ? (read_row ? 2'b10 : 2'b01) : 2'b00;
  assign comp_bits = comp_clear ? (comp_row ? 2'b10 : 2'b01) : 2'b00;

  // Load tag, epoch and phase on allocation only
  wcb_clock_gate u_key_gate (
    .clk         (clk_core),
    .enable      (!rst_sync_n || allocate),
    .test_enable (scan_en),
    .gated_clk   (key_clock)
  );

  always_ff @(posedge key_clock) begin
    tag <= write_tag;
    epoch <= write_epoch;
    phase <= cycle_phase;
  end

  assign is_free = state == FREE;
  assign is_open = state == OPEN;
  assign aged = !is_free && age >= age_limit;

  // Match the three search ports
  assign store_match = is_open && tag == store_tag && epoch == store_epoch;
  assign store_written = written[store_row] || (write_valid && write_row == store_row);
  assign snoop_match = snoop_valid && !is_free && tag == snoop_tag;
  assign drain_dirty = epoch == drain_epoch && dirty != 2'b00;

  assign dirty_next = dirty | write_bits;

  // Compare the epoch with the drain epoch a cycle ahead of the pick
  always_ff @(posedge clk_core) begin
    if (!rst_sync_n) begin
      in_drain_epoch <= 1'b0;
    end else begin
      in_drain_epoch <= (allocate ? write_epoch : epoch) == drain_epoch;
    end
  end

  // Step the entry state
  always_ff @(posedge clk_core) begin
    if (!rst_sync_n) begin
      state <= FREE;
    end else if (allocate) begin
      state <= OPEN;
    end else if (pick) begin
      state <= CLOSED;
    end else if (read_done) begin
      state <= WAITING;
    end else if (state == WAITING && (outstanding & ~comp_bits) == 2'b00) begin
      state <= FREE;
    end
  end

  // Track the row bits and the urgent bit
  always_ff @(posedge clk_core) begin
    if (!rst_sync_n) begin
      urgent <= 1'b0;
      dirty <= 2'b00;
      written <= 2'b00;
      outstanding <= 2'b00;
    end else if (allocate) begin
      urgent <= write_urgent;
      dirty <= write_bits;
      written <= write_bits;
      outstanding <= 2'b00;
    end else begin
      urgent <= urgent || (write_valid && write_urgent) || snoop_match || aged;
      dirty <= (dirty | write_bits) & ~read_bits;
      written <= written | write_bits;
      outstanding <= (outstanding | read_bits) & ~comp_bits;
    end
  end

  // Count the age in steps of 16 cycles from allocation
  always_ff @(posedge clk_core) begin
    if (!rst_sync_n) begin
      age <= '0;
    end else if (allocate) begin
      age <= '0;
    end else if (!is_free && phase == cycle_phase && age != 8'hFF) begin
      age <= age + 1'b1;
    end
  end

  // Arm the checks once a reset has been seen. A random start state can look
  // like any state, so the reset input alone can't hold them off before then.
  logic [31:0] checks_armed;

  always_ff @(posedge clk_core) begin
    if (!rst_sync_n) begin
      checks_armed <= 32'hA5C3_96E1;
    end
  end

  // Check the row bookkeeping
  entry_open_dirty: assert property (@(posedge clk_core) disable iff (rst_sync_n !== 1'b1 || checks_armed !== 32'hA5C3_96E1)
    is_open |-> dirty != 2'b00);

  entry_read_collision: assert property (@(posedge clk_core) disable iff (rst_sync_n !== 1'b1 || checks_armed !== 32'hA5C3_96E1)
    (read_bits & write_bits) == 2'b00);

  entry_free_clean: assert property (@(posedge clk_core) disable iff (rst_sync_n !== 1'b1 || checks_armed !== 32'hA5C3_96E1)
    state == WAITING |-> dirty == 2'b00);

endmodule

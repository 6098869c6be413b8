// Bank input queue

module wcb_bank_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 187
) (
  input  logic             clk_core,
  input  logic             rst_sync_n,
  input  logic             scan_en,

  input  logic             st_valid,
  input  logic [3:0]       st_epoch,
  input  logic [WIDTH-1:0] st_payload,
  output logic             st_credit,

  input  logic             pop,
  output logic             head_valid,
  output logic [3:0]       head_epoch,
  output logic [WIDTH-1:0] head_payload,

  input  logic [3:0]       drain_epoch,
  output logic             port_valid,
  output logic             drain_busy
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic                    port_valid_q;
  logic [3:0]              port_epoch;
  logic [WIDTH-1:0]        port_payload;

  logic [DEPTH-1:0]        entry_valid;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [3:0]              entry_epoch [DEPTH];
  logic [WIDTH-1:0]        entry_payload [DEPTH];
  logic [DEPTH-1:0]        entry_clock;
  logic [DEPTH-1:0]        entry_drain;

  // Register the store port
  always_ff @(posedge clk_core) begin
    if (!rst_sync_n) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= st_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    port_epoch <= st_epoch;
    port_payload <= st_payload;
  end

  assign port_valid = port_valid_q;

  // Write each entry on a clock of its own
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    wcb_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (!rst_sync_n || (port_valid_q && write_pointer == POINTER_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[i])
    );

    logic [3:0]       epoch_q;
    logic [WIDTH-1:0] payload_q;

    always_ff @(posedge entry_clock[i]) begin
      epoch_q <= port_epoch;
      payload_q <= port_payload;
    end

    assign entry_epoch[i] = epoch_q;
    assign entry_payload[i] = payload_q;

    assign entry_drain[i] = entry_valid[i] && entry_epoch[i] == drain_epoch;
  end

  // Advance the pointers
  always_ff @(posedge clk_core) begin
    if (!rst_sync_n) begin
      entry_valid <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (port_valid_q) begin
        entry_valid[write_pointer] <= 1'b1;
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        entry_valid[read_pointer] <= 1'b0;
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  assign head_valid = entry_valid[read_pointer];
  assign head_epoch = entry_epoch[read_pointer];
  assign head_payload = entry_payload[read_pointer];

  // Return one credit per store taken
  always_ff @(posedge clk_core) begin
    if (!rst_sync_n) begin
      st_credit <= 1'b0;
    end else begin
      st_credit <= pop;
    end
  end

  assign drain_busy = (port_valid_q && port_epoch == drain_epoch) || (|entry_drain);

  // Arm the checks once a reset has been seen. A random start state can look
  // like any state, so the reset input alone can't hold them off before then.
  logic [31:0] checks_armed;

  always_ff @(posedge clk_core) begin
    if (!rst_sync_n) begin
      checks_armed <= 32'hA5C3_96E1;
    end
  end

  // Check the credit contract
  queue_overflow: assert property (@(posedge clk_core) disable iff (rst_sync_n !== 1'b1 || checks_armed !== 32'hA5C3_96E1)
    port_valid_q |-> !entry_valid[write_pointer]);

  queue_underflow: assert property (@(posedge clk_core) disable iff (rst_sync_n !== 1'b1 || checks_armed !== 32'hA5C3_96E1)
    pop |-> head_valid);

endmodule

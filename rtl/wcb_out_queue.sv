// Output queue with a head register

module wcb_out_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_sync_n,

  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,

  input  logic                       pop_ready,
  output logic                       head_valid,
  output logic [WIDTH-1:0]           head_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int SLOTS = DEPTH - 1;
  localparam int POINTER_W = (SLOTS > 1) ? $clog2(SLOTS) : 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int SLOT_COUNT_W = $clog2(SLOTS + 1);
  localparam logic [POINTER_W-1:0] LAST_SLOT = POINTER_W'(SLOTS - 1);

  logic [WIDTH-1:0]        slot_data [SLOTS];
  logic [POINTER_W-1:0]    write_pointer;
  logic [POINTER_W-1:0]    read_pointer;
  logic [SLOT_COUNT_W-1:0] slot_count;
  logic                    slots_empty;
  logic                    head_free;
  logic                    pop;
  logic                    slot_to_head;
  logic                    push_to_head;
  logic                    push_to_slot;
  logic [WIDTH-1:0]        slot_head;

  // Decide where the push goes
  assign slots_empty = (slot_count == '0);
  assign head_free = !head_valid || pop_ready;
  assign pop = head_valid && pop_ready;
  assign slot_to_head = head_free && !slots_empty;
  assign push_to_head = push && head_free && slots_empty;
  assign push_to_slot = push && !push_to_head;

  // Select the oldest slot
  always_comb begin
    slot_head = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (read_pointer == POINTER_W'(i)) begin
        slot_head = slot_data[i];
      end
    end
  end

  // Load the head register
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= push || !slots_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      if (slots_empty) begin
        head_data <= push_data;
      end else begin
        head_data <= slot_head;
      end
    end
  end

  // Write the slots behind the head
  // Every push is written to the next free slot, and the write pointer
  // moves only when the push did not go to the head, so pop_ready never
  // reaches a slot's load enable.
  always_ff @(posedge clk) begin
    if (push) begin
      slot_data[write_pointer] <= push_data;
    end
  end

  // Move the pointers
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      slot_count <= '0;
    end else begin
      if (push_to_slot) begin
        write_pointer <= (write_pointer == LAST_SLOT) ? '0 : write_pointer + 1'b1;
      end
      if (slot_to_head) begin
        read_pointer <= (read_pointer == LAST_SLOT) ? '0 : read_pointer + 1'b1;
      end
      slot_count <= slot_count + SLOT_COUNT_W'(push_to_slot) - SLOT_COUNT_W'(slot_to_head);
    end
  end

  // Count every entry, head included
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

endmodule

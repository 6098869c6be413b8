// Store port input register and queue

module wcb_store_port (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,

  input  logic         st_valid,
  output logic         st_ready,
  input  logic [1:0]   st_op,
  input  logic [47:0]  st_addr,
  input  logic [127:0] st_data,
  input  logic [15:0]  st_be,

  input  logic         port_open,
  output logic         misaligned,

  output logic         head_valid,
  output logic [3:0]   head_kind,
  output logic [3:0]   head_bank,
  output logic [39:0]  head_tag,
  output logic         head_row,
  output logic         head_half,
  output logic [127:0] head_data,
  output logic [15:0]  head_be,
  input  logic         head_dequeue
);

  localparam logic [1:0] OP_STORE = 2'd0;
  localparam logic [1:0] OP_RELEASE = 2'd1;
  localparam logic [1:0] OP_BARRIER = 2'd2;
  localparam int ENTRY_W = 4 + 4 + 40 + 1 + 1 + 128 + 16;

  logic               ready_q;
  logic               accept;

  logic               in_valid;
  logic               in_fresh;
  logic [1:0]         in_op;
  logic [47:0]        in_addr;
  logic [127:0]       in_data;
  logic [15:0]        in_be;
  logic               in_any_byte;
  logic               in_drop;
  logic [3:0]         in_kind;
  logic [3:0]         in_bank;
  logic [ENTRY_W-1:0] in_entry;

  logic               head_v;
  logic               tail_v;
  logic [ENTRY_W-1:0] head_entry;
  logic [ENTRY_W-1:0] tail_entry;

  logic               head_stays;
  logic               in_take;
  logic               in_put;
  logic               head_load;
  logic               tail_load;
  logic               in_valid_next;
  logic               in_assumed;
  logic               head_v_next;
  logic               tail_v_next;

  logic               in_clk;
  logic               head_clk;
  logic               tail_clk;

  // Accept a store
  assign st_ready = ready_q && rst_sync_n;
  assign accept = st_valid && st_ready;

  // Capture the input register
  wcb_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (accept || !rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_op <= st_op;
    in_addr <= st_addr;
    in_data <= st_data;
    in_be <= st_be;
  end

  // Classify the store in the input register
  // A store-release without bytes still closes its epoch, so it travels on
  // as a barrier, while a plain store without bytes is dropped here.
  assign in_any_byte = |in_be;
  assign in_drop = (in_op == OP_STORE) && !in_any_byte;

  // Decode the kind and the bank one-hot for the crossbar
  always_comb begin
    in_kind = 4'b0000;
    if ((in_op == OP_RELEASE) && !in_any_byte) begin
      in_kind[OP_BARRIER] = 1'b1;
    end else begin
      in_kind[in_op] = 1'b1;
    end
  end

  always_comb begin
    in_bank = 4'b0000;
    in_bank[in_addr[7:6]] = 1'b1;
  end

  assign in_entry = {in_kind, in_bank, in_addr[47:8], in_addr[5], in_addr[4], in_data, in_be};

  // Flag a misaligned store once
  assign misaligned = in_fresh && ((in_op == OP_STORE) || (in_op == OP_RELEASE))
                      && in_any_byte && (in_addr[3:0] != 4'd0);

  // Move entries through the queue
  assign head_stays = head_v && !head_dequeue;
  assign in_take = in_valid && !(head_stays && tail_v);
  assign in_put = in_take && !in_drop;
  assign head_load = !head_stays && (tail_v || in_put);
  assign tail_load = in_put && (head_stays != tail_v);

  assign in_valid_next = accept || (in_valid && !in_take);

  // Count a store as accepted whenever ready is high, so that the port's
  // valid input never reaches the ready register.
  assign in_assumed = ready_q || (in_valid && !in_take);
  assign head_v_next = head_stays || tail_v || in_put;
  assign tail_v_next = (head_stays && tail_v) || (in_put && head_stays && !tail_v) || (in_put && !head_stays && tail_v);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      in_valid <= 1'b0;
      in_fresh <= 1'b0;
      head_v <= 1'b0;
      tail_v <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      in_valid <= in_valid_next;
      in_fresh <= accept;
      head_v <= head_v_next;
      tail_v <= tail_v_next;
      ready_q <= port_open && !(in_assumed && head_v_next && tail_v_next);
    end
  end

  // Load the queue entries
  wcb_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load || !rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  wcb_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load || !rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    if (tail_v) begin
      head_entry <= tail_entry;
    end else begin
      head_entry <= in_entry;
    end
  end

  always_ff @(posedge tail_clk) begin
    tail_entry <= in_entry;
  end

  // Present the head
  assign head_valid = head_v;
  assign {head_kind, head_bank, head_tag, head_row, head_half, head_data, head_be} = head_entry;

endmodule

// Snoop front end

module wcb_snoop_fe (
  input  logic        clk,
  input  logic        rst_sync_n,

  input  logic        snp_req_valid,
  output logic        snp_req_ready,
  input  logic        snp_req_op,
  input  logic [41:0] snp_req_addr,
  input  logic [7:0]  snp_req_txnid,

  output logic        snp_rsp_valid,
  input  logic        snp_rsp_ready,
  output logic [7:0]  snp_rsp_txnid,
  output logic        snp_rsp_pending,

  output logic        bank_snp_valid,
  output logic [41:0] bank_snp_addr,
  input  logic [3:0]  bank_snp_hit,

  output logic        log_insert_valid,
  output logic [41:0] log_insert_addr
);

  localparam int QUEUE_DEPTH = 8;

  logic       ready_q;
  logic       accept;

  logic       input_valid;
  logic       input_op;
  logic [7:0] input_txnid;
  logic [3:2] stage_valid;
  logic [3:2][7:0] stage_txnid;
  logic       merge_valid;
  logic [7:0] merge_txnid;

  logic       head_valid;
  logic [3:0] queue_count;
  logic [3:0] committed;

  // Accept a snoop
  assign snp_req_ready = ready_q && rst_sync_n;
  assign accept = snp_req_valid && snp_req_ready;

  // Register the snoop, which also drives the banks
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      input_op <= snp_req_op;
      bank_snp_addr <= snp_req_addr;
      input_txnid <= snp_req_txnid;
    end
  end

  assign bank_snp_valid = input_valid;
  assign log_insert_valid = input_valid && input_op;
  assign log_insert_addr = bank_snp_addr;

  // Delay the transaction ID to meet the bank hits
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      stage_valid <= '0;
      merge_valid <= 1'b0;
    end else begin
      stage_valid[2] <= input_valid;
      stage_valid[3] <= stage_valid[2];
      merge_valid <= stage_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    stage_txnid[2] <= input_txnid;
    stage_txnid[3] <= stage_txnid[2];
    merge_txnid <= stage_txnid[3];
  end

  // Merge the bank hits into the response queue
  wcb_out_queue #(
    .WIDTH (9),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .push       (merge_valid),
    .push_data  ({merge_txnid, |bank_snp_hit}),
    .pop_ready  (snp_rsp_ready),
    .head_valid (head_valid),
    .head_data  ({snp_rsp_txnid, snp_rsp_pending}),
    .count      (queue_count)
  );

  assign snp_rsp_valid = head_valid && rst_sync_n;

  // Keep room for every snoop in flight
  // The count taken here ignores this cycle's pop and assumes a snoop is
  // accepted whenever ready is high, so no port input reaches the ready.
  assign committed = queue_count + 4'(input_valid) + 4'(stage_valid[2]) + 4'(stage_valid[3])
                   + 4'(merge_valid) + 4'(ready_q);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= (committed < 4'(QUEUE_DEPTH));
    end
  end

endmodule

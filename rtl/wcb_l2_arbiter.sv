// L2 write channel arbiter

module wcb_l2_arbiter #(
  parameter logic CHANNEL = 1'b0
) (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             scan_en,

  input  logic [1:0]       dr_valid,
  input  logic [1:0][39:0] dr_tag,
  input  logic [1:0]       dr_row,
  input  logic [1:0][4:0]  dr_entry,
  input  logic [1:0][255:0] dr_data,
  input  logic [1:0][31:0] dr_be,
  output logic [1:0]       dr_credit,

  output logic [1:0]       comp_valid,
  output logic [1:0][4:0]  comp_entry,
  output logic [1:0]       comp_row,

  output logic             l2_wr_valid,
  input  logic             l2_wr_ready,
  output logic [42:0]      l2_wr_addr,
  output logic [255:0]     l2_wr_data,
  output logic [31:0]      l2_wr_be,
  output logic [7:0]       l2_wr_txnid,

  input  logic             l2_comp_valid,
  output logic             l2_comp_ready,
  input  logic [7:0]       l2_comp_txnid,

  output logic             idle,
  output logic             comp_unknown
);

  localparam int DRAIN_CREDITS = 4;
  localparam int ROW_W = 40 + 1 + 5 + 256 + 32;
  localparam int MAX_OUTSTANDING = 64;

  logic [1:0][ROW_W-1:0] arriving;
  logic [1:0][ROW_W-1:0] candidate;
  logic [1:0]            candidate_valid;
  logic [1:0]            slots_used;
  logic [1:0]            taken;
  logic                  last_side;
  logic                  pick;
  logic                  out_free;
  logic                  out_load;
  logic                  out_valid;
  logic                  out_clk;
  logic                  out_side;
  logic [39:0]           out_tag;
  logic                  out_row;
  logic [4:0]            out_entry;
  logic                  sent;

  logic [6:0]            in_flight;
  logic                  cap_ok;
  logic                  comp_done;
  logic [6:0]            in_flight_kept;
  logic [6:0]            in_flight_added;

  logic                  comp_in_valid;
  logic [7:0]            comp_in_txnid;
  logic [127:0]          outstanding;
  logic                  comp_known;

  // Queue each bank's rows
  // Every arriving row is written to the bank's next slot, and the write
  // pointer moves only when the row did not go straight to the output
  // register, so the port's ready never reaches the slot data.
  for (genvar s = 0; s < 2; s++) begin : g_side
    logic [DRAIN_CREDITS-1:0][ROW_W-1:0] slot;
    logic [DRAIN_CREDITS-1:0]            slot_clk;
    logic [1:0]                          write_pointer;
    logic [1:0]                          read_pointer;
    logic [2:0]                          slot_count;
    logic                                slot_in;
    logic                                slot_out;

    assign arriving[s] = {dr_tag[s], dr_row[s], dr_entry[s], dr_data[s], dr_be[s]};

    for (genvar i = 0; i < DRAIN_CREDITS; i++) begin : g_slot
      logic [ROW_W-1:0] held;

      wcb_clock_gate u_gate (
        .clk         (clk),
        .enable      ((dr_valid[s] && (write_pointer == 2'(i))) || !rst_sync_n),
        .test_enable (scan_en),
        .gated_clk   (slot_clk[i])
      );

      always_ff @(posedge slot_clk[i]) begin
        held <= arriving[s];
      end

      assign slot[i] = held;
    end

    assign slots_used[s] = (slot_count != 3'd0);
    assign candidate_valid[s] = slots_used[s] || dr_valid[s];
    assign candidate[s] = slots_used[s] ? slot[read_pointer] : arriving[s];
    assign slot_out = taken[s] && slots_used[s];
    assign slot_in = dr_valid[s] && !(taken[s] && !slots_used[s]);

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        write_pointer <= 2'd0;
        read_pointer <= 2'd0;
        slot_count <= 3'd0;
      end else begin
        write_pointer <= write_pointer + 2'(slot_in);
        read_pointer <= read_pointer + 2'(slot_out);
        slot_count <= slot_count + 3'(slot_in) - 3'(slot_out);
      end
    end
  end

  // Choose a bank for the output register
  assign out_free = !out_valid || l2_wr_ready;
  assign out_load = out_free && cap_ok && (|candidate_valid);
  assign pick = (&candidate_valid) ? !last_side : candidate_valid[1];
  assign taken[0] = out_load && !pick;
  assign taken[1] = out_load && pick;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      last_side <= 1'b1;
      dr_credit <= 2'b00;
    end else begin
      if (out_load) begin
        last_side <= pick;
      end
      dr_credit <= taken;
    end
  end

  // Load the output register
  assign sent = l2_wr_valid && l2_wr_ready;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= out_load;
    end
  end

  wcb_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load || !rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_side <= pick;
    {out_tag, out_row, out_entry, l2_wr_data, l2_wr_be} <= candidate[pick];
  end

  assign l2_wr_valid = out_valid && rst_sync_n;
  assign l2_wr_addr = {out_tag, out_side, CHANNEL, out_row};
  assign l2_wr_txnid = {1'b0, out_side, out_entry, out_row};

  // Cap the writes in flight
  // The count covers the output register as well as the writes sent, so a
  // load never takes the channel past 64 outstanding.
  assign cap_ok = (in_flight < 7'(MAX_OUTSTANDING));

  // Completions leave the count a cycle after their match, from the bank
  // completion registers, which only delays the cap and the idle flag.
  assign comp_done = |comp_valid;
  assign in_flight_kept = in_flight - 7'(comp_done);
  assign in_flight_added = in_flight_kept + 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      in_flight <= 7'd0;
    end else if (out_load) begin
      in_flight <= in_flight_added;
    end else begin
      in_flight <= in_flight_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      idle <= 1'b1;
    end else begin
      idle <= (in_flight == 7'd0) && !slots_used[0] && !slots_used[1];
    end
  end

  // Register the completions
  assign l2_comp_ready = rst_sync_n;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      comp_in_valid <= 1'b0;
    end else begin
      comp_in_valid <= l2_comp_valid;
    end
  end

  always_ff @(posedge clk) begin
    comp_in_txnid <= l2_comp_txnid;
  end

  // Match completions against the outstanding writes
  assign comp_known = comp_in_valid && !comp_in_txnid[7] && outstanding[comp_in_txnid[6:0]];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      outstanding <= '0;
    end else begin
      for (int i = 0; i < 128; i++) begin
        if (sent && (l2_wr_txnid[6:0] == 7'(i))) begin
          outstanding[i] <= 1'b1;
        end else if (comp_known && (comp_in_txnid[6:0] == 7'(i))) begin
          outstanding[i] <= 1'b0;
        end
      end
    end
  end

  // Pass each completion to its bank
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      comp_valid <= 2'b00;
      comp_unknown <= 1'b0;
    end else begin
      comp_valid[0] <= comp_known && !comp_in_txnid[6];
      comp_valid[1] <= comp_known && comp_in_txnid[6];
      comp_unknown <= comp_in_valid && !comp_known;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_comp
    always_ff @(posedge clk) begin
      comp_entry[s] <= comp_in_txnid[5:1];
      comp_row[s] <= comp_in_txnid[0];
    end
  end

endmodule

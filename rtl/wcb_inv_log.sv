// Invalidation log and walker

module wcb_inv_log (
  input  logic             clk,
  input  logic             rst_sync_n,

  input  logic             insert_valid,
  input  logic [41:0]      insert_addr,

  input  logic [3:0]       acquire_take,
  output logic [3:0]       acquire_busy,
  output logic [3:0]       port_open,

  output logic [3:0]       inv_valid,
  input  logic [3:0]       inv_ready,
  output logic [3:0][1:0]  inv_op,
  output logic [3:0][41:0] inv_addr
);

  localparam logic [1:0] OP_LINE = 2'd0;
  localparam logic [1:0] OP_ALL = 2'd1;
  localparam logic [1:0] OP_DONE = 2'd2;
  localparam int CHANNEL_DEPTH = 4;

  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_LINES,
    WALK_ALL,
    WALK_DONE
  } walk_state_t;

  logic              write_valid;
  logic [41:0]       write_addr;

  logic              active;
  logic [1:0][8:0]   fill_count;
  logic [1:0]        fill_overflow;
  logic              write_enable;
  logic              closed;

  walk_state_t       state;
  logic [7:0]        walk_index;
  logic [3:0]        serve;
  logic [3:0]        acquire_new;
  logic              walk_start;
  logic              closing_overflow;
  logic              closing_empty;
  logic              channels_ok;
  logic              issue;
  logic [1:0]        issue_op;
  logic              read_enable;

  logic              stage1_valid;
  logic [1:0]        stage1_op;
  logic              stage1_half;
  logic [3:0]        stage1_serve;
  logic              message_valid;
  logic [1:0]        message_op;
  logic [41:0]       message_addr;
  logic [3:0]        message_serve;

  logic [1:0]        ram_enable;
  logic [1:0]        ram_write;
  logic [1:0][7:0]   ram_addr;
  logic [1:0][63:0]  ram_rdata;
  logic [41:0]       read_line;

  logic [3:0][2:0]   channel_count;
  logic [3:0]        channel_room;
  logic [3:0]        done_accept;

  // Register the inserts
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= insert_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (insert_valid) begin
      write_addr <= insert_addr;
    end
  end

  // Fill the active half
  // Inserts past 256 only mark the half, which the walk then answers with
  // one all message.
  assign write_enable = write_valid && !fill_count[active][8];
  assign closed = !active;

  for (genvar h = 0; h < 2; h++) begin : g_fill
    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        fill_count[h] <= 9'd0;
        fill_overflow[h] <= 1'b0;
      end else if (walk_start && (active != 1'(h))) begin
        fill_count[h] <= 9'd0;
        fill_overflow[h] <= 1'b0;
      end else if (write_valid && (active == 1'(h))) begin
        if (fill_count[h][8]) begin
          fill_overflow[h] <= 1'b1;
        end else begin
          fill_count[h] <= fill_count[h] + 9'd1;
        end
      end
    end
  end

  // Drive the two log halves
  for (genvar h = 0; h < 2; h++) begin : g_half
    assign ram_enable[h] = (active == 1'(h)) ? write_enable : read_enable;
    assign ram_write[h] = (active == 1'(h));
    assign ram_addr[h] = (active == 1'(h)) ? fill_count[h][7:0] : walk_index;

    wcb_ram_log u_ram (
      .clk    (clk),
      .enable (ram_enable[h]),
      .write  (ram_write[h]),
      .addr   (ram_addr[h]),
      .wdata  ({22'd0, write_addr}),
      .rdata  (ram_rdata[h])
    );
  end

  // Track the acquires of each core
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      acquire_new <= 4'b0000;
      acquire_busy <= 4'b0000;
      port_open <= 4'b0000;
    end else begin
      acquire_new <= (acquire_new & ~(walk_start ? acquire_new : 4'b0000)) | acquire_take;
      acquire_busy <= (acquire_busy & ~done_accept) | acquire_take;
      port_open <= port_open | done_accept;
    end
  end

  // Judge the half that closes, with the insert of this cycle
  // That insert still lands in the closing half, which the walk covers.
  assign closing_overflow = fill_overflow[active] || (write_valid && fill_count[active][8]);
  assign closing_empty = (fill_count[active] == 9'd0) && !write_valid;

  // Step the walker
  // After a reset the walker starts in WALK_ALL serving every core, so each
  // channel gets all and then done.
  assign channels_ok = &channel_room;
  assign walk_start = (state == WALK_IDLE) && (acquire_new != 4'b0000);
  assign issue = channels_ok && (state != WALK_IDLE);
  assign read_enable = issue && (state == WALK_LINES);

  always_comb begin
    case (state)
      WALK_LINES: issue_op = OP_LINE;
      WALK_ALL: issue_op = OP_ALL;
      default: issue_op = OP_DONE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      state <= WALK_ALL;
      serve <= 4'b1111;
      active <= 1'b0;
      walk_index <= 8'd0;
    end else begin
      case (state)
        WALK_IDLE: begin
          if (walk_start) begin
            active <= !active;
            serve <= acquire_new;
            walk_index <= 8'd0;
            if (closing_overflow) begin
              state <= WALK_ALL;
            end else if (closing_empty) begin
              state <= WALK_DONE;
            end else begin
              state <= WALK_LINES;
            end
          end
        end
        WALK_LINES: begin
          if (issue) begin
            walk_index <= walk_index + 8'd1;
            if ((9'(walk_index) + 9'd1) == fill_count[closed]) begin
              state <= WALK_DONE;
            end
          end
        end
        WALK_ALL: begin
          if (issue) begin
            state <= WALK_DONE;
          end
        end
        default: begin
          if (issue) begin
            state <= WALK_IDLE;
          end
        end
      endcase
    end
  end

  // Carry each message to the channels
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      stage1_valid <= 1'b0;
      message_valid <= 1'b0;
    end else begin
      stage1_valid <= issue;
      message_valid <= stage1_valid;
    end
  end

  assign read_line = ram_rdata[stage1_half][41:0];

  always_ff @(posedge clk) begin
    stage1_op <= issue_op;
    stage1_half <= closed;
    stage1_serve <= serve;
    message_op <= stage1_op;
    message_addr <= (stage1_op == OP_LINE) ? read_line : 42'd0;
    message_serve <= stage1_serve;
  end

  // Queue each channel
  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic push;
    logic head_valid;

    assign push = message_valid && ((message_op != OP_DONE) || message_serve[c]);

    wcb_out_queue #(
      .WIDTH (44),
      .DEPTH (CHANNEL_DEPTH)
    ) u_queue (
      .clk        (clk),
      .rst_sync_n (rst_sync_n),
      .push       (push),
      .push_data  ({message_op, message_addr}),
      .pop_ready  (inv_ready[c]),
      .head_valid (head_valid),
      .head_data  ({inv_op[c], inv_addr[c]}),
      .count      (channel_count[c])
    );

    assign inv_valid[c] = head_valid && rst_sync_n;
    assign done_accept[c] = inv_valid[c] && inv_ready[c] && (inv_op[c] == OP_DONE);

    // Keep room for the messages already issued
    assign channel_room[c] = (channel_count[c] + 3'(stage1_valid) + 3'(message_valid)) < 3'(CHANNEL_DEPTH);
  end

endmodule

// Register port front end

module wcb_cfg_front (
  input  logic        clk_cfg,
  input  logic        rst_sync_n,

  input  logic        cfg_req,
  output logic        cfg_ack,
  input  logic        cfg_write,
  input  logic [7:2]  cfg_addr,
  input  logic [7:0]  cfg_wdata,
  output logic [31:0] cfg_rdata,

  output logic        req_level,
  output logic        hold_write,
  output logic [7:2]  hold_addr,
  output logic [7:0]  hold_wdata,
  input  logic        ack_level,
  input  logic [31:0] hold_rdata
);

  typedef enum logic [1:0] {
    FRONT_IDLE,
    FRONT_REQUEST,
    FRONT_ACK,
    FRONT_RELEASE
  } front_state_t;

  front_state_t state;
  logic         req_q;
  logic         ack_seen;
  logic         ack_q;

  // Bring the acknowledge into clk_cfg
  wcb_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (clk_cfg),
    .d   (ack_level),
    .q   (ack_seen)
  );

  // Register the request
  // The access fields load only while idle, so they are stable for the
  // whole time that the request level crosses to clk_core.
  always_ff @(posedge clk_cfg) begin
    if (!rst_sync_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= cfg_req;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (state == FRONT_IDLE) begin
      hold_write <= cfg_write;
      hold_addr <= cfg_addr;
      hold_wdata <= cfg_wdata;
    end
  end

  // Step the four-phase handshake
  always_ff @(posedge clk_cfg) begin
    if (!rst_sync_n) begin
      state <= FRONT_IDLE;
      req_level <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      case (state)
        FRONT_IDLE: begin
          if (req_q) begin
            state <= FRONT_REQUEST;
            req_level <= 1'b1;
          end
        end
        FRONT_REQUEST: begin
          if (ack_seen) begin
            state <= FRONT_ACK;
            ack_q <= 1'b1;
          end
        end
        FRONT_ACK: begin
          if (!req_q) begin
            state <= FRONT_RELEASE;
            req_level <= 1'b0;
          end
        end
        default: begin
          if (!ack_seen) begin
            state <= FRONT_IDLE;
            ack_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // Return the read data
  always_ff @(posedge clk_cfg) begin
    if ((state == FRONT_REQUEST) && ack_seen) begin
      cfg_rdata <= hold_rdata;
    end
  end

  assign cfg_ack = ack_q && rst_sync_n;

endmodule

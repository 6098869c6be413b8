// Register port core side

module wcb_cfg_core (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        core_rst_sync_n,

  input  logic        req_level,
  output logic        ack_level,
  output logic [31:0] hold_rdata,

  output logic        access,
  input  logic [31:0] access_rdata
);

  logic req_seen;

  // Bring the request into clk_core
  wcb_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (clk),
    .d   (req_level),
    .q   (req_seen)
  );

  // Serve each request once, outside either reset
  // A handshake reset can clear the acknowledge while the front end still
  // requests, so the access also waits for that reset to end.
  assign access = req_seen && !ack_level && core_rst_sync_n && rst_sync_n;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ack_level <= 1'b0;
    end else if (access) begin
      ack_level <= 1'b1;
    end else if (!req_seen) begin
      ack_level <= 1'b0;
    end
  end

  // Hold the read data until the next access
  always_ff @(posedge clk) begin
    if (access) begin
      hold_rdata <= access_rdata;
    end
  end

endmodule

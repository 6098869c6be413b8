// Bank snoop pipeline

module wcb_bank_snoop #(
  parameter int ENTRIES = 32
) (
  input  logic               clk_core,
  input  logic               rst_sync_n,

  input  logic               snp_valid,
  input  logic [41:0]        snp_addr,
  output logic               snp_hit,

  output logic               key_valid,
  output logic [41:0]        key_addr,
  input  logic [ENTRIES-1:0] snoop_match
);

  logic [ENTRIES-1:0] match_q;

  // Register the snoop port
  always_ff @(posedge clk_core) begin
    if (!rst_sync_n) begin
      key_valid <= 1'b0;
    end else begin
      key_valid <= snp_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    key_addr <= snp_addr;
  end

  // Register the S1 hits, then their OR
  always_ff @(posedge clk_core) begin
    if (!rst_sync_n) begin
      match_q <= '0;
      snp_hit <= 1'b0;
    end else begin
      match_q <= snoop_match;
      snp_hit <= |match_q;
    end
  end

endmodule

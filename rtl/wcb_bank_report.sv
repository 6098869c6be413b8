// Bank report word

module wcb_bank_report (
  input  logic       clk_core,
  input  logic       rst_sync_n,

  input  logic [3:0] drain_epoch,
  input  logic       queue_busy,
  input  logic       b1_valid,
  input  logic [3:0] b1_epoch,
  input  logic       b2_valid,
  input  logic [3:0] b2_epoch,
  input  logic       dirty_drain,
  input  logic       drain_busy,

  output logic       rpt_wrote,
  output logic [3:0] rpt_wrote_epoch,
  output logic       rpt_busy,
  output logic [3:0] rpt_epoch
);

  logic store_busy;

  // Count every store of the drain epoch until its row is dirty
  assign store_busy = queue_busy || (b1_valid && b1_epoch == drain_epoch) || (b2_valid && b2_epoch == drain_epoch);

  always_ff @(posedge clk_core) begin
    if (!rst_sync_n) begin
      rpt_wrote <= 1'b0;
      rpt_wrote_epoch <= '0;
      rpt_busy <= 1'b0;
      rpt_epoch <= '0;
    end else begin
      rpt_wrote <= b2_valid;
      if (b2_valid) begin
        rpt_wrote_epoch <= b2_epoch;
      end
      rpt_busy <= store_busy || dirty_drain || drain_busy;
      rpt_epoch <= drain_epoch;
    end
  end

endmodule

// Ports whose valid output has no reset

module reset_x_bad (
  input  logic clk_core,
  input  logic clk_cfg,
  input  logic rst_core_n,
  input  logic rst_cfg_n,
  input  logic st0_valid,
  output logic st0_ready,
  output logic inv0_valid,
  output logic cfg_ack
);

  logic core_reset_n;
  logic cfg_reset_n;
  logic pending;

  always_ff @(posedge clk_core) begin
    core_reset_n <= rst_core_n;
  end

  always_ff @(posedge clk_cfg) begin
    cfg_reset_n <= rst_cfg_n;
  end

  // The ready register is reset
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      st0_ready <= 1'b0;
    end else begin
      st0_ready <= 1'b1;
    end
  end

  // The valid register is not, so it keeps its unknown start value while no store arrives
  always_ff @(posedge clk_core) begin
    if (st0_valid) begin
      pending <= 1'b1;
    end
  end

  assign inv0_valid = pending & core_reset_n;

  always_ff @(posedge clk_cfg) begin
    if (!cfg_reset_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= 1'b0;
    end
  end

endmodule

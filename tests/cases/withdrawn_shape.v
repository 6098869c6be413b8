// Bank row store on the withdrawn single-port shape

module withdrawn_row_store (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  input  logic [255:0] wmask,
  output logic [255:0] rdata
);

  fakeram7_64x256 u_row_ram (
    .clk      (clk),
    .ce_in    (ce),
    .we_in    (we),
    .addr_in  (addr),
    .wd_in    (wdata),
    .w_mask_in(wmask),
    .rd_out   (rdata)
  );

endmodule

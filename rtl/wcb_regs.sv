// Control and status registers

module wcb_regs (
  input  logic        clk,
  input  logic        rst_sync_n,

  input  logic        access,
  input  logic        access_write,
  input  logic [7:2]  access_addr,
  input  logic [7:0]  access_wdata,
  output logic [31:0] access_rdata,

  input  logic [3:0]  misaligned,
  input  logic [1:0]  comp_unknown,
  input  logic [3:0]  open_epoch,
  input  logic [3:0]  drain_epoch,

  output logic [5:0]  watermark,
  output logic [7:0]  age_limit,
  output logic [7:0]  idle_limit
);

  localparam logic [5:0] ADDR_WATERMARK = 6'h00;
  localparam logic [5:0] ADDR_AGE_LIMIT = 6'h01;
  localparam logic [5:0] ADDR_IDLE_LIMIT = 6'h02;
  localparam logic [5:0] ADDR_STATUS = 6'h03;
  localparam logic [5:0] ADDR_COMP_UNKNOWN = 6'h04;
  localparam logic [5:0] ADDR_EPOCH = 6'h05;

  logic [5:0]  word;
  logic        write;
  logic [3:0]  status;
  logic [15:0] unknown_count;
  logic [16:0] unknown_sum;
  logic [3:0]  status_clear;

  // Decode the access
  assign word = access_addr;
  assign write = access && access_write;

  // Write the control registers
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      watermark <= 6'd24;
      age_limit <= 8'd16;
      idle_limit <= 8'd64;
    end else if (write) begin
      if (word == ADDR_WATERMARK) begin
        watermark <= access_wdata[5:0];
      end
      if (word == ADDR_AGE_LIMIT) begin
        age_limit <= access_wdata[7:0];
      end
      if (word == ADDR_IDLE_LIMIT) begin
        idle_limit <= access_wdata[7:0];
      end
    end
  end

  // Set and clear the misaligned bits
  // A store seen in the cycle of a clearing write sets its bit again.
  assign status_clear = (write && (word == ADDR_STATUS)) ? access_wdata[3:0] : 4'b0000;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      status <= 4'b0000;
    end else begin
      status <= (status & ~status_clear) | misaligned;
    end
  end

  // Count unknown completions
  // A clearing write keeps the completions of its own cycle.
  assign unknown_sum = 17'(unknown_count) + 17'(comp_unknown[0]) + 17'(comp_unknown[1]);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      unknown_count <= 16'd0;
    end else if (write && (word == ADDR_COMP_UNKNOWN)) begin
      unknown_count <= 16'(comp_unknown[0]) + 16'(comp_unknown[1]);
    end else if (unknown_sum[16]) begin
      unknown_count <= 16'hffff;
    end else begin
      unknown_count <= unknown_sum[15:0];
    end
  end

  // Read a register
  always_comb begin
    case (word)
      ADDR_WATERMARK: access_rdata = {26'd0, watermark};
      ADDR_AGE_LIMIT: access_rdata = {24'd0, age_limit};
      ADDR_IDLE_LIMIT: access_rdata = {24'd0, idle_limit};
      ADDR_STATUS: access_rdata = {28'd0, status};
      ADDR_COMP_UNKNOWN: access_rdata = {16'd0, unknown_count};
      ADDR_EPOCH: access_rdata = {24'd0, drain_epoch, open_epoch};
      default: access_rdata = 32'd0;
    endcase
  end

endmodule

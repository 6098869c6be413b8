// Bank byte-merge network

module wcb_bank_merge (
  input  logic              b2_valid,
  input  logic [4:0]        b2_entry,
  input  logic              b2_row,
  input  logic              b2_half,
  input  logic              b2_first,
  input  logic [15:0]       b2_be,
  input  logic [127:0]      b2_data,

  output logic [5:0]        write_row,
  output logic [3:0]        data_enable,
  output logic [3:0][63:0]  data_bits,
  output logic [3:0][63:0]  data_mask,
  output logic              mask_enable,
  output logic [63:0]       mask_bits,
  output logic [63:0]       mask_mask
);

  logic [15:0] half_be [2];

  assign write_row = {b2_entry, b2_row};

  // Place the 16 B in the two data macros of its half
  for (genvar m = 0; m < 4; m++) begin : g_data
    assign data_enable[m] = b2_valid && b2_half == m[1];
    assign data_bits[m] = b2_data[64*(m%2) +: 64];
    for (genvar b = 0; b < 8; b++) begin : g_byte
      assign data_mask[m][8*b +: 8] = {8{b2_be[8*(m%2) + b]}};
    end
  end

  // Set the byte-valid bits, or write the whole row mask on its first write
  assign half_be[0] = b2_half ? 16'h0000 : b2_be;
  assign half_be[1] = b2_half ? b2_be : 16'h0000;

  assign mask_enable = b2_valid;
  assign mask_bits = {32'h0, {16{!b2_first}} | half_be[1], {16{!b2_first}} | half_be[0]};
  assign mask_mask = {32'h0, {16{b2_first}} | half_be[1], {16{b2_first}} | half_be[0]};

endmodule

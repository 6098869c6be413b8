// Bank age matrix

module wcb_bank_age #(
  parameter int ENTRIES = 32
) (
  input  logic               clk_core,
  input  logic               alloc_valid,
  input  logic [ENTRIES-1:0] alloc_onehot,
  input  logic [ENTRIES-1:0] candidates,
  output logic [ENTRIES-1:0] oldest
);

  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  // Bit of the pair (i, j) with i < j, set when i was allocated before j
  function automatic int pair(input int i, input int j);
    pair = i * ENTRIES - i * (i + 1) / 2 + j - i - 1;
  endfunction

  logic [PAIRS-1:0]                  older_pair;
  logic [ENTRIES-1:0][ENTRIES-1:0]   older;

  // Order a new entry behind every other one
  for (genvar i = 0; i < ENTRIES; i++) begin : g_row
    for (genvar j = i + 1; j < ENTRIES; j++) begin : g_pair
      always_ff @(posedge clk_core) begin
        if (alloc_valid && alloc_onehot[j]) begin
          older_pair[pair(i, j)] <= 1'b1;
        end else if (alloc_valid && alloc_onehot[i]) begin
          older_pair[pair(i, j)] <= 1'b0;
        end
      end
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_older
    for (genvar j = 0; j < ENTRIES; j++) begin : g_column
      if (i < j) begin : g_upper
        assign older[i][j] = older_pair[pair(i, j)];
      end else if (i > j) begin : g_lower
        assign older[i][j] = !older_pair[pair(j, i)];
      end else begin : g_self
        assign older[i][j] = 1'b1;
      end
    end
  end

  // Grant the candidate that is older than every other candidate
  for (genvar i = 0; i < ENTRIES; i++) begin : g_grant
    assign oldest[i] = candidates[i] && (&(~candidates | older[i]));
  end

endmodule

// Signature hash of one granule address, the four counter indices of a request.
module lsq_hash
  import lsq_pkg::*;
(
  input  logic [GA_W-1:0]   granule,
  output logic [HASH_W-1:0] hash
);

  logic [GA_W-1:0]  permuted;
  logic [5:0]       low [PARTS];
  logic [5:0]       high [PARTS];

  assign permuted = permute(granule);

  assign low[0] = permuted[5:0];
  assign high[0] = permuted[11:6];
  assign low[1] = permuted[17:12];
  assign high[1] = {1'b0, permuted[22:18]};
  assign low[2] = permuted[28:23];
  assign high[2] = {1'b0, permuted[33:29]};
  assign low[3] = permuted[39:34];
  assign high[3] = {1'b0, permuted[44:40]};

  // END-AROUND CARRY
  // Both sums are formed at once and the carry out picks one, which keeps the
  // hash within the cycle-0 budget behind the input delay.
  for (genvar k = 0; k < PARTS; k++) begin : g_part
    logic [6:0] sum;
    logic [5:0] sum_plus_one;

    assign sum = {1'b0, low[k]} + {1'b0, high[k]};
    assign sum_plus_one = low[k] + high[k] + 6'd1;
    assign hash[6*k +: 6] = sum[6] ? sum_plus_one : sum[5:0];
  end

endmodule

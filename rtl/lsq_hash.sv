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
  // The carry into each digit bit is the generate of the six bits below it,
  // taken around the ring, so no carry-out has to come back before the sum.
  // This keeps the hash within the cycle-0 budget behind the input delay.
  for (genvar k = 0; k < PARTS; k++) begin : g_part
    logic [5:0] generate_bit;
    logic [5:0] propagate_bit;
    logic [5:0] carry;

    assign generate_bit = low[k] & high[k];
    assign propagate_bit = low[k] ^ high[k];

    always_comb begin
      for (int i = 0; i < 6; i++) begin
        carry[i] = 1'b0;
        for (int n = 0; n < 6; n++) begin
          carry[i] = generate_bit[(i + n) % 6] | (propagate_bit[(i + n) % 6] & carry[i]);
        end
      end
    end

    assign hash[6*k +: 6] = propagate_bit ^ carry;
  end

endmodule

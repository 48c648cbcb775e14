// Counting signature of in-flight store addresses, four partitions of saturating counters.
module lsq_signature
  import lsq_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,
  input  logic                            check_enable,     // assertions armed

  input  logic [ST_PIPES-1:0]             insert_valid,
  input  logic [ST_PIPES*HASH_W-1:0]      insert_hash,
  input  logic [1:0]                      remove_valid,     // one removal port per bank
  input  logic [2*HASH_W-1:0]             remove_hash,
  input  logic                            clear,

  input  logic [LD_PIPES*HASH_W-1:0]      lookup_hash,
  output logic [LD_PIPES-1:0]             lookup_hit,

  output logic                            saturated,
  output logic [PARTS*CTR_ROWS*CTR_W-1:0] counter_values
);

  localparam int GROUPS     = 4;                         // clock-gated groups per partition
  localparam int GROUP_ROWS = CTR_ROWS / GROUPS;
  localparam logic [CTR_W-1:0] CTR_MAX = '1;

  logic [CTR_W-1:0] counter      [PARTS][CTR_ROWS];
  logic [CTR_W-1:0] counter_next [PARTS][CTR_ROWS];
  logic [CTR_ROWS-1:0] insert_hit [ST_PIPES][PARTS];
  logic [CTR_ROWS-1:0] remove_hit [2][PARTS];
  logic [GROUPS-1:0]   group_enable [PARTS];

  // PORT DECODE
  always_comb begin
    for (int k = 0; k < PARTS; k++) begin
      for (int j = 0; j < CTR_ROWS; j++) begin
        for (int s = 0; s < ST_PIPES; s++) begin
          insert_hit[s][k][j] = insert_valid[s] && insert_hash[s*HASH_W + 6*k +: 6] == 6'(j);
        end
        for (int b = 0; b < 2; b++) begin
          remove_hit[b][k][j] = remove_valid[b] && remove_hash[b*HASH_W + 6*k +: 6] == 6'(j);
        end
      end
      for (int g = 0; g < GROUPS; g++) begin
        group_enable[k][g] = rst || clear;
        for (int s = 0; s < ST_PIPES; s++) begin
          group_enable[k][g] |= insert_valid[s] && insert_hash[s*HASH_W + 6*k + 4 +: 2] == 2'(g);
        end
        for (int b = 0; b < 2; b++) begin
          group_enable[k][g] |= remove_valid[b] && remove_hash[b*HASH_W + 6*k + 4 +: 2] == 2'(g);
        end
      end
    end
  end

  // COUNTER UPDATE
  // A counter that has reached the maximum stays there until the clear, so a
  // decrement can never take it below the number of stores it stands for.
  always_comb begin
    logic [1:0]       inserts;
    logic [1:0]       removals;
    logic [CTR_W+1:0] sum;
    for (int k = 0; k < PARTS; k++) begin
      for (int j = 0; j < CTR_ROWS; j++) begin
        inserts = {insert_hit[0][k][j] & insert_hit[1][k][j], insert_hit[0][k][j] ^ insert_hit[1][k][j]};
        removals = {remove_hit[0][k][j] & remove_hit[1][k][j], remove_hit[0][k][j] ^ remove_hit[1][k][j]};
        sum = {2'b00, counter[k][j]} + {{CTR_W{1'b0}}, inserts} - {{CTR_W{1'b0}}, removals};
        if (rst || clear) begin
          counter_next[k][j] = '0;
        end else if (counter[k][j] == CTR_MAX || sum >= (CTR_W+2)'(CTR_MAX)) begin
          counter_next[k][j] = CTR_MAX;
        end else begin
          counter_next[k][j] = sum[CTR_W-1:0];
        end
      end
    end
  end

  // COUNTER GROUPS
  for (genvar k = 0; k < PARTS; k++) begin : g_part
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic group_clk;

      lsq_clock_gate u_gate (
        .clk       (clk),
        .enable    (group_enable[k][g]),
        .scan_en   (scan_en),
        .gated_clk (group_clk)
      );

      logic [CTR_W-1:0] group_counter [GROUP_ROWS];

      always_ff @(posedge group_clk) begin
        for (int j = 0; j < GROUP_ROWS; j++) begin
          group_counter[j] <= counter_next[k][g*GROUP_ROWS + j];
        end
      end

      for (genvar j = 0; j < GROUP_ROWS; j++) begin : g_row
        assign counter[k][g*GROUP_ROWS + j] = group_counter[j];
      end
    end
  end

  // LOOKUP
  logic [CTR_ROWS-1:0] nonzero [PARTS];

  always_comb begin
    for (int k = 0; k < PARTS; k++) begin
      for (int j = 0; j < CTR_ROWS; j++) begin
        nonzero[k][j] = |counter[k][j];
      end
    end
    for (int p = 0; p < LD_PIPES; p++) begin
      lookup_hit[p] = 1'b1;
      for (int k = 0; k < PARTS; k++) begin
        lookup_hit[p] &= nonzero[k][lookup_hash[p*HASH_W + 6*k +: 6]];
      end
    end
  end

  // STATUS
  logic any_saturated;

  always_comb begin
    any_saturated = 1'b0;
    for (int k = 0; k < PARTS; k++) begin
      for (int j = 0; j < CTR_ROWS; j++) begin
        any_saturated |= counter[k][j] == CTR_MAX;
        counter_values[(k*CTR_ROWS + j)*CTR_W +: CTR_W] = counter[k][j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      saturated <= 1'b0;
    end else begin
      saturated <= any_saturated;
    end
  end

  // A removal never meets a counter that is already empty.
  always_ff @(posedge clk) begin
    if (check_enable) begin
      for (int k = 0; k < PARTS; k++) begin
        for (int j = 0; j < CTR_ROWS; j++) begin
          assert (counter[k][j] != '0 || insert_hit[0][k][j] || insert_hit[1][k][j]
                  || !(remove_hit[0][k][j] || remove_hit[1][k][j]));
        end
      end
    end
  end

endmodule

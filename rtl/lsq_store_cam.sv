// Store-queue CAM: hashed address, byte mask and state flags of every store entry.
module lsq_store_cam
  import lsq_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        check_enable,     // assertions armed

  // STORE ADDRESS AND DATA, ONE PER BANK
  input  logic [1:0]                  address_write,
  input  logic [2*TAG_W-1:0]          address_tag,
  input  logic [2*HASH_W-1:0]         address_hash,
  input  logic [2*MASK_W-1:0]         address_mask,
  input  logic [1:0]                  data_write,
  input  logic [2*TAG_W-1:0]          data_tag,

  // RELEASE AND FLUSH
  input  logic [1:0]                  release_count,
  input  logic [IDX_W-1:0]            release_entry,
  input  logic                        flush_active,
  input  logic [TAG_W-1:0]            flush_sq_idx,

  // SEARCH
  input  logic                        compare_valid,    // search in its compare cycle
  input  logic [HASH_W-1:0]           compare_hash,
  input  logic [MASK_W-1:0]           compare_mask,
  input  logic [TAG_W-1:0]            compare_boundary,
  input  logic                        select_valid,     // search in its select cycle
  output logic                        select_found,
  output logic [IDX_W-1:0]            select_entry,
  output logic                        select_data_valid,

  // SIGNATURE REMOVAL
  output logic [1:0]                  remove_valid,
  output logic [2*HASH_W-1:0]         remove_hash,
  output logic                        none_counted,
  output logic                        queue_empty,

  output logic [SQ_DEPTH-1:0]         entry_counted,
  output logic [SQ_DEPTH*HASH_W-1:0]  entry_hash
);

  // ENTRY STATE
  logic [SQ_DEPTH-1:0] valid;
  logic [SQ_DEPTH-1:0] wrap;
  logic [SQ_DEPTH-1:0] data_valid;
  logic [SQ_DEPTH-1:0] counted;
  logic [SQ_DEPTH-1:0] pending;
  logic [SQ_DEPTH-1:0] squashed;
  logic [HASH_W-1:0]   hash [SQ_DEPTH];
  logic [MASK_W-1:0]   mask [SQ_DEPTH];

  // WRITE DECODE
  logic [SQ_DEPTH-1:0] address_hit;
  logic [SQ_DEPTH-1:0] data_hit;
  logic [SQ_DEPTH-1:0] release_hit;
  logic [SQ_DEPTH-1:0] flush_hit;
  logic [SQ_DEPTH-1:0] removed;
  logic [IDX_W-1:0]    release_next;

  assign release_next = (release_entry == IDX_W'(SQ_DEPTH - 1)) ? '0 : release_entry + 1'b1;

  always_comb begin
    for (int i = 0; i < SQ_DEPTH; i++) begin
      address_hit[i] = address_write[i % 2] && address_tag[(i % 2)*TAG_W +: IDX_W] == IDX_W'(i);
      data_hit[i] = data_write[i % 2] && data_tag[(i % 2)*TAG_W +: IDX_W] == IDX_W'(i);
      release_hit[i] = (release_count != 2'd0 && release_entry == IDX_W'(i))
                     || (release_count == 2'd2 && release_next == IDX_W'(i));
      flush_hit[i] = flush_active && (valid[i] || data_valid[i])
                  && (wrap[i] == flush_sq_idx[IDX_W] ? IDX_W'(i) >= flush_sq_idx[IDX_W-1:0] : IDX_W'(i) < flush_sq_idx[IDX_W-1:0]);
    end
  end

  // FLAGS
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      data_valid <= '0;
      counted <= '0;
      pending <= '0;
      squashed <= '0;
    end else begin
      for (int i = 0; i < SQ_DEPTH; i++) begin
        if (address_hit[i]) begin
          valid[i] <= 1'b1;
          counted[i] <= 1'b1;
          pending[i] <= 1'b0;
          squashed[i] <= 1'b0;
        end else if (removed[i]) begin
          counted[i] <= 1'b0;
          pending[i] <= 1'b0;
          squashed[i] <= 1'b0;
        end else if ((release_hit[i] || flush_hit[i]) && counted[i] && !pending[i]) begin
          pending[i] <= 1'b1;
          squashed[i] <= flush_hit[i];
        end
        if (release_hit[i] || flush_hit[i]) begin
          valid[i] <= 1'b0;
          data_valid[i] <= 1'b0;
        end else if (data_hit[i]) begin
          data_valid[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SQ_DEPTH; i++) begin
      if (address_hit[i]) begin
        wrap[i] <= address_tag[(i % 2)*TAG_W + IDX_W];
      end else if (data_hit[i]) begin
        wrap[i] <= data_tag[(i % 2)*TAG_W + IDX_W];
      end
    end
  end

  // HASH AND MASK
  for (genvar i = 0; i < SQ_DEPTH; i++) begin : g_entry
    logic entry_clk;

    lsq_clock_gate u_gate (
      .clk       (clk),
      .enable    (address_hit[i] | rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [HASH_W-1:0] entry_hash_q;
    logic [MASK_W-1:0] entry_mask_q;

    always_ff @(posedge entry_clk) begin
      entry_hash_q <= address_hash[(i % 2)*HASH_W +: HASH_W];
      entry_mask_q <= address_mask[(i % 2)*MASK_W +: MASK_W];
    end

    assign hash[i] = entry_hash_q;
    assign mask[i] = entry_mask_q;
  end

  // SEARCH COMPARE
  // Matches are split at the boundary so that the select needs no rotation.
  // The youngest older store is the highest match below the boundary entry,
  // or failing that the highest match at or above it.
  logic [SQ_DEPTH-1:0] match_below;
  logic [SQ_DEPTH-1:0] match_above;
  logic [SQ_DEPTH-1:0] match_below_next;
  logic [SQ_DEPTH-1:0] match_above_next;
  logic                match_clk;

  always_comb begin
    logic match;
    logic below;
    for (int i = 0; i < SQ_DEPTH; i++) begin
      below = IDX_W'(i) < compare_boundary[IDX_W-1:0];
      match = valid[i] && hash[i] == compare_hash && (mask[i] & compare_mask) != '0;
      match_below_next[i] = match && below && wrap[i] == compare_boundary[IDX_W];
      match_above_next[i] = match && !below && wrap[i] != compare_boundary[IDX_W];
    end
  end

  lsq_clock_gate u_match_gate (
    .clk       (clk),
    .enable    (compare_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (match_clk)
  );

  always_ff @(posedge match_clk) begin
    match_below <= match_below_next;
    match_above <= match_above_next;
  end

  // YOUNGEST-OLDER SELECT
  pick_t pick_below;
  pick_t pick_above;
  pick_t pick_store;
  logic  select_clk;

  always_comb begin
    pick_below = pick_first(TREE_W'(match_below), TREE_W'(data_valid), 1'b1);
    pick_above = pick_first(TREE_W'(match_above), TREE_W'(data_valid), 1'b1);
    pick_store = pick_below.found ? pick_below : pick_above;
  end

  lsq_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (select_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_found <= pick_store.found;
    select_entry <= pick_store.index;
    select_data_valid <= pick_store.payload;
  end

  // REMOVAL PORTS
  // The walk picks its entry one cycle ahead and leaves out the entries that
  // the ports are removing at this edge. A store address that reuses a
  // pending entry takes the port, so the pick is not removed and stays in
  // the walk, which can choose it again for the next cycle. The
  // removed hash is registered and reaches the counters one edge after the
  // entry stops being counted, which can only keep a counter high. Both the
  // pick and the reused row are one-hot, so each hash read is an AND-OR.
  localparam int ROWS = SQ_ROWS;

  logic [ROWS-1:0]   pick [2];                   // one-hot row of each bank
  logic [1:0]        pick_valid;
  logic [1:0]        reuse;
  logic [ROWS-1:0]   bank_write [2];
  logic [ROWS-1:0]   bank_pending [2];
  logic [HASH_W-1:0] reuse_hash [2];
  logic [HASH_W-1:0] pick_hash [2];
  logic [HASH_W-1:0] removal_hash [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      reuse_hash[b] = '0;
      pick_hash[b] = '0;
      for (int r = 0; r < ROWS; r++) begin
        bank_write[b][r] = address_hit[2*r + b];
        bank_pending[b][r] = pending[2*r + b];
        reuse_hash[b] |= bank_write[b][r] ? hash[2*r + b] : '0;
        pick_hash[b] |= pick[b][r] ? hash[2*r + b] : '0;
      end
      pick_valid[b] = pick[b] != '0;
      reuse[b] = (bank_write[b] & bank_pending[b]) != '0;
      removal_hash[b] = reuse[b] ? reuse_hash[b] : pick_hash[b];
    end
    for (int i = 0; i < SQ_DEPTH; i++) begin
      removed[i] = pick[i % 2][i / 2] && !reuse[i % 2];
    end
  end

  // Lowest pending row, squashed entries first.
  always_ff @(posedge clk) begin
    logic [ROWS-1:0] walk_squashed;
    logic [ROWS-1:0] walk_released;
    logic [ROWS-1:0] walk;
    logic            below;
    for (int b = 0; b < 2; b++) begin
      walk_squashed = bank_pending[b] & ~(pick[b] & {ROWS{!reuse[b]}}) & ~bank_write[b];
      walk_released = walk_squashed;
      for (int r = 0; r < ROWS; r++) begin
        walk_squashed[r] &= squashed[2*r + b];
        walk_released[r] &= !squashed[2*r + b];
      end
      walk = walk_squashed != '0 ? walk_squashed : walk_released;
      below = 1'b0;
      for (int r = 0; r < ROWS; r++) begin
        pick[b][r] <= walk[r] && !below && !rst;
        below |= walk[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      remove_valid <= '0;
    end else begin
      remove_valid <= reuse | pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      remove_hash[b*HASH_W +: HASH_W] <= removal_hash[b];
    end
  end

  // STATUS
  assign none_counted = counted == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_empty <= 1'b1;
    end else begin
      queue_empty <= none_counted;
    end
  end

  always_comb begin
    for (int i = 0; i < SQ_DEPTH; i++) begin
      entry_hash[i*HASH_W +: HASH_W] = hash[i];
    end
  end

  assign entry_counted = counted;

  // PROTOCOL CHECKS
  logic [ROWS-1:0] bank_valid [2];
  logic [ROWS-1:0] bank_counted [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int r = 0; r < ROWS; r++) begin
        bank_valid[b][r] = valid[2*r + b];
        bank_counted[b][r] = counted[2*r + b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert ((pending & ~counted) == '0);
      assert ((squashed & ~pending) == '0);
      assert ((valid & (~counted | pending)) == '0);
      for (int b = 0; b < 2; b++) begin
        assert (!address_write[b] || address_tag[b*TAG_W] == b[0]);
        assert (!data_write[b] || data_tag[b*TAG_W] == b[0]);
        assert ((bank_write[b] & bank_valid[b]) == '0);
        assert ((bank_write[b] & bank_counted[b] & ~bank_pending[b]) == '0);
        assert ((pick[b] & ~bank_pending[b]) == '0);
        assert ((pick[b] & (pick[b] - 1'b1)) == '0);
      end
    end
  end

endmodule

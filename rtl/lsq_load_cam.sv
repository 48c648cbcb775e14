// Load-ordering CAM: executed loads checked against every arriving store address.
module lsq_load_cam
  import lsq_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        output_rst,
  input  logic                        check_enable,     // assertions armed
  input  logic                        scan_en,

  // LOAD WRITES
  input  logic [LD_PIPES-1:0]         load_write,
  input  logic [LD_PIPES*TAG_W-1:0]   load_tag,
  input  logic [LD_PIPES*HASH_W-1:0]  load_hash,
  input  logic [LD_PIPES*MASK_W-1:0]  load_mask,

  // COMMIT AND FLUSH
  input  logic [1:0]                  commit_count,
  input  logic                        flush_active,
  input  logic [TAG_W-1:0]            flush_lq_idx,

  // STORE CHECKS
  input  logic [ST_PIPES-1:0]         check_valid,
  input  logic [ST_PIPES*TAG_W-1:0]   check_boundary,
  input  logic [ST_PIPES*HASH_W-1:0]  check_hash,
  input  logic [ST_PIPES*MASK_W-1:0]  check_mask,

  // SQUASH
  output logic                        fwd_squash_valid,
  output logic [TAG_W-1:0]            fwd_squash_lq_idx
);

  // ENTRY STATE
  logic [LQ_DEPTH-1:0] valid;
  logic                entry_wrap [LQ_DEPTH];
  logic [LQ_DEPTH-1:0] wrap;
  logic [HASH_W-1:0]   hash [LQ_DEPTH];
  logic [MASK_W-1:0]   mask [LQ_DEPTH];

  // COMMIT CLEAR
  // Entries of committed loads are cleared, so that a stale tag a whole queue
  // length old can never match a later store.
  logic [IDX_W-1:0]    commit_entry;              // oldest uncommitted load
  logic [IDX_W-1:0]    commit_after [4];
  logic [LQ_DEPTH-1:0] write_hit;
  logic [LD_PIPES-1:0] write_pipe [LQ_DEPTH];
  logic [LQ_DEPTH-1:0] commit_hit;
  logic [LQ_DEPTH-1:0] flush_hit;

  always_comb begin
    commit_after[0] = commit_entry;
    for (int n = 1; n < 4; n++) begin
      commit_after[n] = (commit_after[n-1] == IDX_W'(LQ_DEPTH - 1)) ? '0 : commit_after[n-1] + 1'b1;
    end
    commit_hit = '0;
    for (int n = 0; n < 3; n++) begin
      if (commit_count > 2'(n)) begin
        commit_hit[commit_after[n]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_entry <= '0;
    end else begin
      commit_entry <= commit_after[commit_count];
    end
  end

  // WRITE DECODE
  always_comb begin
    for (int i = 0; i < LQ_DEPTH; i++) begin
      for (int p = 0; p < LD_PIPES; p++) begin
        write_pipe[i][p] = load_write[p] && load_tag[p*TAG_W +: IDX_W] == IDX_W'(i);
      end
      write_hit[i] = write_pipe[i] != '0;
      flush_hit[i] = flush_active && valid[i]
                  && (wrap[i] == flush_lq_idx[IDX_W] ? IDX_W'(i) >= flush_lq_idx[IDX_W-1:0] : IDX_W'(i) < flush_lq_idx[IDX_W-1:0]);
    end
  end

  // FLAGS
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      for (int i = 0; i < LQ_DEPTH; i++) begin
        if (write_hit[i]) begin
          valid[i] <= 1'b1;
        end else if (commit_hit[i] || flush_hit[i]) begin
          valid[i] <= 1'b0;
        end
      end
    end
  end

  // TAG, HASH AND MASK
  for (genvar i = 0; i < LQ_DEPTH; i++) begin : g_entry
    logic entry_clk;

    lsq_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_hit[i] | rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic              entry_wrap_q;
    logic [HASH_W-1:0] entry_hash_q;
    logic [MASK_W-1:0] entry_mask_q;

    // The gate opens only for a write, so the last pipe needs no select term.
    always_ff @(posedge entry_clk) begin
      entry_wrap_q <= load_tag[(LD_PIPES-1)*TAG_W + IDX_W];
      entry_hash_q <= load_hash[(LD_PIPES-1)*HASH_W +: HASH_W];
      entry_mask_q <= load_mask[(LD_PIPES-1)*MASK_W +: MASK_W];
      for (int p = 0; p < LD_PIPES - 1; p++) begin
        if (write_pipe[i][p]) begin
          entry_wrap_q <= load_tag[p*TAG_W + IDX_W];
          entry_hash_q <= load_hash[p*HASH_W +: HASH_W];
          entry_mask_q <= load_mask[p*MASK_W +: MASK_W];
        end
      end
    end

    assign entry_wrap[i] = entry_wrap_q;
    assign hash[i] = entry_hash_q;
    assign mask[i] = entry_mask_q;
  end

  always_comb begin
    for (int i = 0; i < LQ_DEPTH; i++) begin
      wrap[i] = entry_wrap[i];
    end
  end

  // CHECK REGISTERS
  logic [ST_PIPES-1:0] compare_valid;
  logic [TAG_W-1:0]    compare_boundary [ST_PIPES];
  logic [HASH_W-1:0]   compare_hash [ST_PIPES];
  logic [MASK_W-1:0]   compare_mask [ST_PIPES];

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= '0;
    end else begin
      compare_valid <= check_valid;
    end
  end

  // ORDERING COMPARE
  // Matches are split at the boundary entry. The oldest younger load is the
  // lowest match at or above it, or failing that the lowest match below it.
  logic [LQ_DEPTH-1:0] match_above [ST_PIPES];
  logic [LQ_DEPTH-1:0] match_below [ST_PIPES];
  logic [ST_PIPES-1:0] select_valid;

  for (genvar s = 0; s < ST_PIPES; s++) begin : g_check
    logic check_clk;
    logic match_clk;

    lsq_clock_gate u_check_gate (
      .clk       (clk),
      .enable    (check_valid[s] | rst),
      .scan_en   (scan_en),
      .gated_clk (check_clk)
    );

    logic [TAG_W-1:0]    boundary_q;
    logic [HASH_W-1:0]   hash_q;
    logic [MASK_W-1:0]   mask_q;
    logic [LQ_DEPTH-1:0] above_q;
    logic [LQ_DEPTH-1:0] below_q;

    always_ff @(posedge check_clk) begin
      boundary_q <= check_boundary[s*TAG_W +: TAG_W];
      hash_q <= check_hash[s*HASH_W +: HASH_W];
      mask_q <= check_mask[s*MASK_W +: MASK_W];
    end

    assign compare_boundary[s] = boundary_q;
    assign compare_hash[s] = hash_q;
    assign compare_mask[s] = mask_q;

    lsq_clock_gate u_match_gate (
      .clk       (clk),
      .enable    (compare_valid[s] | rst),
      .scan_en   (scan_en),
      .gated_clk (match_clk)
    );

    always_ff @(posedge match_clk) begin
      logic match;
      logic below;
      for (int i = 0; i < LQ_DEPTH; i++) begin
        below = IDX_W'(i) < compare_boundary[s][IDX_W-1:0];
        match = valid[i] && hash[i] == compare_hash[s] && (mask[i] & compare_mask[s]) != '0;
        above_q[i] <= match && !below && wrap[i] == compare_boundary[s][IDX_W];
        below_q[i] <= match && below && wrap[i] != compare_boundary[s][IDX_W];
      end
    end

    assign match_above[s] = above_q;
    assign match_below[s] = below_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= '0;
    end else begin
      select_valid <= compare_valid;
    end
  end

  // OLDEST-YOUNGER SELECT
  // The compare still matches entries that a flush clears at its own edge. The
  // flush is kept for a cycle and applied to the pick instead: the flushed
  // range runs to the youngest load, so if the oldest match is in it, every
  // later match is as well.
  logic [ST_PIPES-1:0] candidate_valid;
  logic [TAG_W-1:0]    candidate_tag [ST_PIPES];
  logic                flush_held;
  logic [TAG_W-1:0]    flush_held_lq_idx;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_held <= 1'b0;
    end else begin
      flush_held <= flush_active;
    end
    flush_held_lq_idx <= flush_lq_idx;
  end

  always_ff @(posedge clk) begin
    pick_t            pick_above;
    pick_t            pick_below;
    pick_t            pick_load;
    logic [TAG_W-1:0] pick_tag;
    for (int s = 0; s < ST_PIPES; s++) begin
      pick_above = pick_first(TREE_W'(match_above[s]), TREE_W'(wrap), 1'b0);
      pick_below = pick_first(TREE_W'(match_below[s]), TREE_W'(wrap), 1'b0);
      pick_load = pick_above.found ? pick_above : pick_below;
      pick_tag = {pick_load.payload, pick_load.index};
      candidate_valid[s] <= !rst && select_valid[s] && pick_load.found
                         && !(flush_active && !tag_precedes(pick_tag, flush_lq_idx))
                         && !(flush_held && !tag_precedes(pick_tag, flush_held_lq_idx));
      candidate_tag[s] <= pick_tag;
    end
  end

  // SQUASH OUTPUT
  logic             second_older;
  logic [TAG_W-1:0] squash_tag;
  logic             squash_live;

  always_comb begin
    second_older = candidate_valid[1] && (!candidate_valid[0] || tag_older(candidate_tag[1], candidate_tag[0]));
    squash_tag = second_older ? candidate_tag[1] : candidate_tag[0];
    squash_live = candidate_valid != '0 && !(flush_active && !tag_precedes(squash_tag, flush_lq_idx));
  end

  always_ff @(posedge clk) begin
    if (output_rst) begin
      fwd_squash_valid <= 1'b0;
      fwd_squash_lq_idx <= '0;
    end else begin
      fwd_squash_valid <= squash_live;
      fwd_squash_lq_idx <= squash_live ? squash_tag : '0;
    end
  end

  // PROTOCOL CHECKS
  always_ff @(posedge clk) begin
    if (check_enable) begin
      for (int p = 0; p < LD_PIPES; p++) begin
        for (int q = 0; q < LD_PIPES; q++) begin
          assert (q <= p || !(load_write[p] && load_write[q]) || load_tag[p*TAG_W +: IDX_W] != load_tag[q*TAG_W +: IDX_W]);
        end
      end
    end
  end

endmodule

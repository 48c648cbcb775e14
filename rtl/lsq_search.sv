// Search port: check results, search queue, forwarding-copy reads and result merge.
module lsq_search
  import lsq_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        output_rst,
  input  logic                        check_enable,     // assertions armed
  input  logic                        scan_en,

  // LOADS IN CYCLE 1
  input  logic [LD_PIPES-1:0]         load_valid,
  input  logic [LD_PIPES*TAG_W-1:0]   load_lq_idx,
  input  logic [LD_PIPES*TAG_W-1:0]   load_sq_idx,
  input  logic [LD_PIPES*GA_W-1:0]    load_addr,
  input  logic [LD_PIPES*MASK_W-1:0]  load_mask,
  input  logic [LD_PIPES*HASH_W-1:0]  load_hash,
  input  logic [LD_PIPES-1:0]         lookup_hit,
  input  logic                        filter_enable,
  input  logic                        flush_active,
  input  logic [TAG_W-1:0]            flush_lq_idx,

  // CHECK RESULTS
  output logic [LD_PIPES-1:0]         fwd_chk_valid,
  output logic [LD_PIPES*2-1:0]       fwd_chk_status,

  // STORE CAM
  output logic                        compare_valid,
  output logic [HASH_W-1:0]           compare_hash,
  output logic [MASK_W-1:0]           compare_mask,
  output logic [TAG_W-1:0]            compare_boundary,
  output logic                        select_valid,
  input  logic                        select_found,
  input  logic [IDX_W-1:0]            select_entry,
  input  logic                        select_data_valid,

  // FORWARDING COPIES
  output logic [1:0]                  read_enable,
  output logic [IDX_W-2:0]            read_row,
  input  logic [2*DATA_W-1:0]         address_read_data,
  input  logic [2*DATA_W-1:0]         data_read_data,

  // RESULT
  output logic                        fwd_valid,
  output logic [TAG_W-1:0]            fwd_lq_idx,
  output logic [1:0]                  fwd_status,
  output logic [DATA_W-1:0]           fwd_data
);

  localparam int SLOT_W  = $clog2(SQUEUE_DEPTH);
  localparam int SOURCES = LD_PIPES + SQUEUE_DEPTH;   // compare-stage sources

  typedef struct packed {
    logic [TAG_W-1:0]  lq_idx;
    logic [TAG_W-1:0]  sq_idx;
    logic [HASH_W-1:0] hash;
    logic [MASK_W-1:0] mask;
    logic [GA_W-1:0]   addr;
  } request_t;

  function automatic logic squashed(input logic active, input logic [TAG_W-1:0] boundary, input logic [TAG_W-1:0] tag);
    return active && !tag_precedes(tag, boundary);
  endfunction

  request_t         arrival [LD_PIPES];
  logic [TAG_W-1:0] arrival_lq_idx [LD_PIPES];

  always_comb begin
    for (int p = 0; p < LD_PIPES; p++) begin
      arrival_lq_idx[p] = load_lq_idx[p*TAG_W +: TAG_W];
      arrival[p] = {load_lq_idx[p*TAG_W +: TAG_W], load_sq_idx[p*TAG_W +: TAG_W], load_hash[p*HASH_W +: HASH_W],
                    load_mask[p*MASK_W +: MASK_W], load_addr[p*GA_W +: GA_W]};
    end
  end

  // SEARCH QUEUE STATE
  request_t                 slot [SQUEUE_DEPTH];
  logic [SQUEUE_DEPTH-1:0]  slot_dead;
  logic [SLOT_W-1:0]        queue_head;
  logic [SLOT_W-1:0]        queue_tail;
  logic [SLOT_W:0]          queue_count;

  // ADMISSION
  // Arriving loads are ranked by age. With an empty queue the oldest starts at
  // once and the rest queue behind it. Otherwise the head leaves and all
  // positive arrivals are offered. An arrival is admitted only if a slot stays
  // free behind it. The queue therefore never holds more than seven loads, and
  // the oldest uncommitted load, which is always first in line, always gets in.
  // The outcome is worked out for every combination of positive checks, and
  // the late lookup result only selects one.
  localparam int COMBOS = 1 << LD_PIPES;
  localparam int PLAN_W = 2 * LD_PIPES + 2 + SQUEUE_DEPTH * LD_PIPES;

  typedef struct packed {
    logic [LD_PIPES-1:0]              direct;
    logic [LD_PIPES-1:0]              admit;
    logic [1:0]                       admitted;
    logic [SQUEUE_DEPTH*LD_PIPES-1:0] source;     // slot s from pipe p at s*LD_PIPES + p
  } plan_t;

  logic [LD_PIPES-1:0]      positive;
  logic [LD_PIPES*LD_PIPES-1:0] older;            // pipe q older than pipe p at q*LD_PIPES + p
  logic                     queue_empty;
  logic [SLOT_W:0]          free_slots;
  logic [PLAN_W-1:0]        plan [COMBOS];
  plan_t                    chosen;
  logic [SQUEUE_DEPTH*LD_PIPES-1:0] chosen_source;
  logic [LD_PIPES-1:0]      direct;
  logic [LD_PIPES-1:0]      admit;
  logic [1:0]               admitted;
  logic [SQUEUE_DEPTH-1:0]  slot_write;
  logic [LD_PIPES-1:0]      slot_source [SQUEUE_DEPTH];

  always_comb begin
    queue_empty = queue_count == '0;
    free_slots = (SLOT_W+1)'(SQUEUE_DEPTH) - queue_count + {{SLOT_W{1'b0}}, !queue_empty};
    for (int p = 0; p < LD_PIPES; p++) begin
      positive[p] = load_valid[p] && (lookup_hit[p] || !filter_enable);
      for (int q = 0; q < LD_PIPES; q++) begin
        older[q*LD_PIPES + p] = q != p && tag_older(arrival_lq_idx[q], arrival_lq_idx[p]);
      end
    end
  end

  always_comb begin
    logic [LD_PIPES-1:0]              combo;
    logic [1:0]                       rank;
    logic [1:0]                       position;
    logic [LD_PIPES-1:0]              plan_direct;
    logic [LD_PIPES-1:0]              plan_admit;
    logic [1:0]                       plan_admitted;
    logic [SQUEUE_DEPTH*LD_PIPES-1:0] plan_source;
    for (int m = 0; m < COMBOS; m++) begin
      combo = LD_PIPES'(m);
      plan_admitted = '0;
      for (int p = 0; p < LD_PIPES; p++) begin
        rank = '0;
        for (int q = 0; q < LD_PIPES; q++) begin
          if (combo[q] && older[q*LD_PIPES + p]) begin
            rank += 2'd1;
          end
        end
        position = queue_empty ? rank - 2'd1 : rank;
        plan_direct[p] = queue_empty && combo[p] && rank == 2'd0;
        plan_admit[p] = combo[p] && !plan_direct[p] && (SLOT_W+1)'(position) + (SLOT_W+1)'(2) <= free_slots;
        plan_admitted += {1'b0, plan_admit[p]};
        for (int s = 0; s < SQUEUE_DEPTH; s++) begin
          plan_source[s*LD_PIPES + p] = plan_admit[p] && queue_tail + SLOT_W'(position) == SLOT_W'(s);
        end
      end
      plan[m] = {plan_direct, plan_admit, plan_admitted, plan_source};
    end
  end

  always_comb begin
    chosen = plan[positive];
    direct = chosen.direct;
    admit = chosen.admit;
    admitted = chosen.admitted;
    chosen_source = chosen.source;
    for (int s = 0; s < SQUEUE_DEPTH; s++) begin
      slot_source[s] = chosen_source[s*LD_PIPES +: LD_PIPES];
      slot_write[s] = slot_source[s] != '0;
    end
  end

  // CHECK OUTPUT
  always_ff @(posedge clk) begin
    if (output_rst) begin
      fwd_chk_valid <= '0;
      fwd_chk_status <= '0;
    end else begin
      for (int p = 0; p < LD_PIPES; p++) begin
        fwd_chk_valid[p] <= load_valid[p];
        if (!positive[p]) begin
          fwd_chk_status[2*p +: 2] <= CHK_CLEAR;
        end else if (direct[p] || admit[p]) begin
          fwd_chk_status[2*p +: 2] <= CHK_SEARCH;
        end else begin
          fwd_chk_status[2*p +: 2] <= CHK_REPLAY;
        end
      end
    end
  end

  // CYCLE-2 COPIES
  // Slot writes and the direct start read these copies one cycle after the
  // check, so that the late lookup result steers only a few select registers.
  request_t held [LD_PIPES];

  for (genvar p = 0; p < LD_PIPES; p++) begin : g_held
    logic     held_clk;
    request_t held_q;

    lsq_clock_gate u_gate (
      .clk       (clk),
      .enable    (load_valid[p] | rst),
      .scan_en   (scan_en),
      .gated_clk (held_clk)
    );

    always_ff @(posedge held_clk) begin
      held_q <= arrival[p];
    end

    assign held[p] = held_q;
  end

  // SLOT WRITES
  // A load admitted at one edge is written into its slot at the next. The
  // head that leaves at an edge is never the slot written at the next one,
  // so the compare stage always reads a settled slot.
  logic [SQUEUE_DEPTH-1:0] write_pending;
  logic [LD_PIPES-1:0]     write_source [SQUEUE_DEPTH];
  logic [TAG_W-1:0]        incoming_lq_idx [SQUEUE_DEPTH];
  logic [SQUEUE_DEPTH-1:0] slot_dead_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= '0;
    end else begin
      write_pending <= slot_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SQUEUE_DEPTH; s++) begin
      write_source[s] <= slot_source[s];
    end
  end

  for (genvar s = 0; s < SQUEUE_DEPTH; s++) begin : g_slot
    logic     slot_clk;
    request_t request_q;

    lsq_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_pending[s] | rst),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      request_q <= held[LD_PIPES-1];
      for (int p = 0; p < LD_PIPES - 1; p++) begin
        if (write_source[s][p]) begin
          request_q <= held[p];
        end
      end
    end

    assign slot[s] = request_q;
  end

  // Slots of squashed loads stay in the queue and pass their turn unsearched.
  // Entries are copied before a field is read, since Icarus cannot select a field of an
  // array element, and the four-state check runs there.
  always_comb begin
    request_t entry;
    for (int s = 0; s < SQUEUE_DEPTH; s++) begin
      incoming_lq_idx[s] = '0;
      for (int p = 0; p < LD_PIPES; p++) begin
        entry = held[p];
        incoming_lq_idx[s] |= write_source[s][p] ? entry.lq_idx : '0;
      end
      entry = slot[s];
      if (write_pending[s]) begin
        slot_dead_next[s] = squashed(flush_active, flush_lq_idx, incoming_lq_idx[s]);
      end else begin
        slot_dead_next[s] = slot_dead[s] || squashed(flush_active, flush_lq_idx, entry.lq_idx);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_dead <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      slot_dead <= slot_dead_next;
      queue_head <= queue_head + SLOT_W'(!queue_empty);
      queue_tail <= queue_tail + SLOT_W'(admitted);
      queue_count <= queue_count - (SLOT_W+1)'(!queue_empty) + (SLOT_W+1)'(admitted);
    end
  end

  // SEARCH START
  // The source of the next compare is registered as a one-hot select over the
  // copies and the slots. A dead head still takes its cycle.
  logic               start_live;
  logic [SOURCES-1:0] start_source;
  logic [SOURCES-1:0] compare_source;
  request_t           compare_request;

  always_comb begin
    start_source = '0;
    if (queue_empty) begin
      start_source[LD_PIPES-1:0] = direct;
      start_live = direct != '0;
    end else begin
      start_source[LD_PIPES + int'(queue_head)] = 1'b1;
      start_live = !slot_dead_next[queue_head];
    end
  end

  always_ff @(posedge clk) begin
    compare_source <= start_source;
  end

  // COMPARE STAGE
  always_comb begin
    compare_request = '0;
    for (int p = 0; p < LD_PIPES; p++) begin
      compare_request |= compare_source[p] ? held[p] : '0;
    end
    for (int s = 0; s < SQUEUE_DEPTH; s++) begin
      compare_request |= compare_source[LD_PIPES + s] ? slot[s] : '0;
    end
  end

  assign compare_hash = compare_request.hash;
  assign compare_mask = compare_request.mask;
  assign compare_boundary = compare_request.sq_idx;

  // SELECT AND READ STAGES
  logic [TAG_W-1:0]  select_lq_idx;
  logic [GA_W-1:0]   select_addr;
  logic [MASK_W-1:0] select_mask;
  logic [TAG_W-1:0]  read_lq_idx;
  logic [GA_W-1:0]   read_addr;
  logic [MASK_W-1:0] read_mask;
  logic              select_clk;
  logic              read_clk;
  logic              read_valid;
  logic              verify_valid;
  logic              merge_valid;

  lsq_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (compare_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_lq_idx <= compare_request.lq_idx;
    select_addr <= compare_request.addr;
    select_mask <= compare_request.mask;
  end

  lsq_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (select_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_lq_idx <= select_lq_idx;
    read_addr <= select_addr;
    read_mask <= select_mask;
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      read_enable[b] = read_valid && select_found && select_entry[0] == b[0];
    end
    read_row = select_entry[IDX_W-1:1];
  end

  // FULL COMPARE
  logic [TAG_W-1:0]  verify_lq_idx;
  logic [MASK_W-1:0] verify_mask;
  logic              verify_found;
  logic              verify_data_valid;
  logic              verify_bank;
  logic [GA_W-1:0]   verify_addr;
  logic              verify_clk;
  logic              merge_clk;
  logic [GA_W+MASK_W-1:0] stored_address;       // {mask, granule address}
  logic              address_equal;
  logic              contained;
  logic [TAG_W-1:0]  merge_lq_idx;
  logic [1:0]        merge_status;
  logic [MASK_W-1:0] merge_bytes;                // byte lanes that take store data
  logic [DATA_W-1:0] merge_data;

  // STAGE VALIDS
  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
      select_valid <= 1'b0;
      read_valid <= 1'b0;
      verify_valid <= 1'b0;
      merge_valid <= 1'b0;
    end else begin
      compare_valid <= start_live;
      select_valid <= compare_valid && !squashed(flush_active, flush_lq_idx, compare_request.lq_idx);
      read_valid <= select_valid && !squashed(flush_active, flush_lq_idx, select_lq_idx);
      verify_valid <= read_valid && !squashed(flush_active, flush_lq_idx, read_lq_idx);
      merge_valid <= verify_valid && !squashed(flush_active, flush_lq_idx, verify_lq_idx);
    end
  end

  lsq_clock_gate u_verify_gate (
    .clk       (clk),
    .enable    (read_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (verify_clk)
  );

  always_ff @(posedge verify_clk) begin
    verify_lq_idx <= read_lq_idx;
    verify_mask <= read_mask;
    verify_addr <= read_addr;
    verify_found <= select_found;
    verify_data_valid <= select_data_valid;
    verify_bank <= select_entry[0];
  end

  always_comb begin
    stored_address = address_read_data[verify_bank*DATA_W +: GA_W+MASK_W];
    address_equal = stored_address[GA_W-1:0] == verify_addr;
    contained = (verify_mask & ~stored_address[GA_W +: MASK_W]) == '0;
  end

  lsq_clock_gate u_merge_gate (
    .clk       (clk),
    .enable    (verify_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    logic forward;
    forward = verify_found && address_equal && contained && verify_data_valid;
    merge_lq_idx <= verify_lq_idx;
    merge_status <= !verify_found ? FWD_NONE : forward ? FWD_FORWARD : FWD_REPLAY;
    merge_bytes <= forward ? verify_mask : '0;
    merge_data <= data_read_data[verify_bank*DATA_W +: DATA_W];
  end

  // BYTE MERGE AND STATUS
  // The raw reset joins the result through one gate, and only its valid needs
  // a reset of its own, which keeps the port's fan-out small.
  logic              merge_live;
  logic [MASK_W-1:0] merge_lanes;

  always_comb begin
    merge_live = merge_valid && !output_rst && !squashed(flush_active, flush_lq_idx, merge_lq_idx);
    merge_lanes = merge_live ? merge_bytes : '0;
  end

  always_ff @(posedge clk) begin
    fwd_valid <= merge_live;
    fwd_lq_idx <= merge_live ? merge_lq_idx : '0;
    fwd_status <= merge_live ? merge_status : FWD_NONE;
    for (int k = 0; k < MASK_W; k++) begin
      fwd_data[8*k +: 8] <= merge_lanes[k] ? merge_data[8*k +: 8] : 8'h00;
    end
  end

  // PROTOCOL CHECKS
  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (queue_count < (SLOT_W+1)'(SQUEUE_DEPTH));
    end
  end

endmodule

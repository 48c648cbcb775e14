// Load-store queue with a counting-signature filter, between the address pipes and the L1 data cache.
module lsq
  import lsq_pkg::*;
(
  // CLOCK AND RESET
  input  logic                          clk,
  input  logic                          rst_n,

  // LOAD PIPES
  input  logic [LD_PIPES-1:0]           ld_valid,
  input  logic [LD_PIPES*GA_W-1:0]      ld_addr,
  input  logic [LD_PIPES*MASK_W-1:0]    ld_mask,
  input  logic [LD_PIPES*TAG_W-1:0]     ld_lq_idx,
  input  logic [LD_PIPES*TAG_W-1:0]     ld_sq_idx,       // first younger store

  // STORE-ADDRESS PIPES
  input  logic [ST_PIPES-1:0]           sta_valid,
  input  logic [ST_PIPES*TAG_W-1:0]     sta_sq_idx,
  input  logic [ST_PIPES*GA_W-1:0]      sta_addr,
  input  logic [ST_PIPES*MASK_W-1:0]    sta_mask,
  input  logic [ST_PIPES*TAG_W-1:0]     sta_lq_idx,      // first younger load

  // STORE-DATA PIPES
  input  logic [ST_PIPES-1:0]           std_valid,
  input  logic [ST_PIPES*TAG_W-1:0]     std_sq_idx,
  input  logic [ST_PIPES*DATA_W-1:0]    std_data,

  // CHECK, SEARCH AND SQUASH RESULTS
  output logic [LD_PIPES-1:0]           fwd_chk_valid,
  output logic [LD_PIPES*2-1:0]         fwd_chk_status,
  output logic                          fwd_valid,
  output logic [TAG_W-1:0]              fwd_lq_idx,
  output logic [1:0]                    fwd_status,
  output logic [DATA_W-1:0]             fwd_data,
  output logic                          fwd_squash_valid,
  output logic [TAG_W-1:0]              fwd_squash_lq_idx,

  // CACHE DRAIN
  output logic [1:0]                    drn_valid,
  output logic [2*GA_W-1:0]             drn_addr,
  output logic [2*MASK_W-1:0]           drn_mask,
  output logic [2*DATA_W-1:0]           drn_data,
  input  logic                          drn_ready,

  // COMMIT AND FLUSH
  input  logic [1:0]                    cmt_st_count,
  input  logic [1:0]                    cmt_ld_count,
  output logic [1:0]                    cmt_release,
  input  logic                          flush_valid,
  input  logic [TAG_W-1:0]              flush_sq_idx,
  input  logic [TAG_W-1:0]              flush_lq_idx,

  // AXI4-LITE
  input  logic                          s_axi_aresetn,
  output logic                          s_axi_phase,
  input  logic                          s_axi_awvalid,
  output logic                          s_axi_awready,
  input  logic [7:0]                    s_axi_awaddr,
  input  logic [2:0]                    s_axi_awprot,
  input  logic                          s_axi_wvalid,
  output logic                          s_axi_wready,
  input  logic [31:0]                   s_axi_wdata,
  input  logic [3:0]                    s_axi_wstrb,
  output logic                          s_axi_bvalid,
  input  logic                          s_axi_bready,
  output logic [1:0]                    s_axi_bresp,
  input  logic                          s_axi_arvalid,
  output logic                          s_axi_arready,
  input  logic [7:0]                    s_axi_araddr,
  input  logic [2:0]                    s_axi_arprot,
  output logic                          s_axi_rvalid,
  input  logic                          s_axi_rready,
  output logic [31:0]                   s_axi_rdata,
  output logic [1:0]                    s_axi_rresp,

  // SCAN
  input  logic                          scan_mode,
  input  logic                          scan_en,
  input  logic [15:0]                   scan_in,
  output logic [15:0]                   scan_out,

  // TEST-ACCESS PORT
  input  logic                          tap_tck,
  input  logic                          tap_trst_n,
  input  logic                          tap_tms,
  input  logic                          tap_tdi,
  output logic                          tap_tdo
);

  // CORE RESET
  // Output registers also take the raw port so that every core output is low
  // from the cycle after rst_n is first sampled low.
  logic core_rst;
  logic output_rst;

  always_ff @(posedge clk) begin
    core_rst <= !rst_n;
  end

  assign output_rst = core_rst | !rst_n;

  // Assertions wait until reset has acted, so a random power-up state never fires one.
  logic check_enable;

  assign check_enable = !output_rst;

  assign scan_out = '0;

  // CLOCK DIVIDER, AXI REGISTERS, TAP AND MBIST NETS
  logic         axi_clk;
  logic         axi_hold_rst;
  logic         filter_enable;
  logic         test_reset_n;
  logic         mbist_start_toggle;
  logic         mbist_busy;
  logic         mbist_done;
  logic         mbist_refused;
  logic [7:0]   mbist_fail;
  logic         bist_enable;          // shared by all eight macro wrappers
  logic         bist_write_enable;
  logic [5:0]   bist_write_row;
  logic [63:0]  bist_write_data;
  logic         bist_read_enable;
  logic [5:0]   bist_read_row;

  // CYCLE 0: HASHES
  logic [LD_PIPES*HASH_W-1:0] ld_hash;
  logic [ST_PIPES*HASH_W-1:0] sta_hash;

  for (genvar p = 0; p < LD_PIPES; p++) begin : g_load_hash
    lsq_hash u_hash (
      .granule (ld_addr[p*GA_W +: GA_W]),
      .hash    (ld_hash[p*HASH_W +: HASH_W])
    );
  end

  for (genvar b = 0; b < ST_PIPES; b++) begin : g_store_hash
    lsq_hash u_hash (
      .granule (sta_addr[b*GA_W +: GA_W]),
      .hash    (sta_hash[b*HASH_W +: HASH_W])
    );
  end

  // INPUT REGISTERS
  logic [LD_PIPES-1:0]          ld1_valid;
  logic [LD_PIPES*GA_W-1:0]     ld1_addr;
  logic [LD_PIPES*MASK_W-1:0]   ld1_mask;
  logic [LD_PIPES*TAG_W-1:0]    ld1_lq_idx;
  logic [LD_PIPES*TAG_W-1:0]    ld1_sq_idx;
  logic [LD_PIPES*HASH_W-1:0]   ld1_hash;
  logic [ST_PIPES-1:0]          sta1_valid;
  logic [ST_PIPES-1:0]          sta1_live;
  logic [ST_PIPES*TAG_W-1:0]    sta1_sq_idx;
  logic [ST_PIPES*GA_W-1:0]     sta1_addr;
  logic [ST_PIPES*MASK_W-1:0]   sta1_mask;
  logic [ST_PIPES*TAG_W-1:0]    sta1_lq_idx;
  logic [ST_PIPES*HASH_W-1:0]   sta1_hash;
  logic [ST_PIPES-1:0]          std1_valid;
  logic [ST_PIPES*TAG_W-1:0]    std1_sq_idx;
  logic [ST_PIPES*DATA_W-1:0]   std1_data;
  logic [1:0]                   cmt_st_count_r;
  logic [1:0]                   cmt_ld_count_r;
  logic                         flush_active;
  logic [TAG_W-1:0]             flush_sq_idx_r;
  logic [TAG_W-1:0]             flush_lq_idx_r;
  logic                         filter_enable_r;

  // The store-address cancel is decided on the ports, because its valid fans
  // out to every counter, CAM entry and address macro in cycle 1.
  logic [ST_PIPES-1:0] sta_cancel;

  always_comb begin
    for (int b = 0; b < ST_PIPES; b++) begin
      sta_cancel[b] = flush_valid && !store_tag_precedes(sta_sq_idx[b*TAG_W +: TAG_W], flush_sq_idx);
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ld1_valid <= '0;
      sta1_valid <= '0;
      sta1_live <= '0;
      std1_valid <= '0;
      cmt_st_count_r <= '0;
      cmt_ld_count_r <= '0;
      flush_active <= 1'b0;
    end else begin
      ld1_valid <= ld_valid;
      sta1_valid <= sta_valid;
      sta1_live <= sta_valid & ~sta_cancel;
      std1_valid <= std_valid;
      cmt_st_count_r <= cmt_st_count;
      cmt_ld_count_r <= cmt_ld_count;
      flush_active <= flush_valid;
    end
  end

  always_ff @(posedge clk) begin
    flush_sq_idx_r <= flush_sq_idx;
    flush_lq_idx_r <= flush_lq_idx;
    filter_enable_r <= filter_enable;
  end

  for (genvar p = 0; p < LD_PIPES; p++) begin : g_load_input
    logic load_clk;

    lsq_clock_gate u_gate (
      .clk       (clk),
      .enable    (ld_valid[p] | core_rst),
      .scan_en   (scan_en),
      .gated_clk (load_clk)
    );

    logic [GA_W-1:0]   addr;
    logic [MASK_W-1:0] mask;
    logic [TAG_W-1:0]  lq_idx;
    logic [TAG_W-1:0]  sq_idx;
    logic [HASH_W-1:0] hash;

    always_ff @(posedge load_clk) begin
      addr <= ld_addr[p*GA_W +: GA_W];
      mask <= ld_mask[p*MASK_W +: MASK_W];
      lq_idx <= ld_lq_idx[p*TAG_W +: TAG_W];
      sq_idx <= ld_sq_idx[p*TAG_W +: TAG_W];
      hash <= ld_hash[p*HASH_W +: HASH_W];
    end

    assign ld1_addr[p*GA_W +: GA_W] = addr;
    assign ld1_mask[p*MASK_W +: MASK_W] = mask;
    assign ld1_lq_idx[p*TAG_W +: TAG_W] = lq_idx;
    assign ld1_sq_idx[p*TAG_W +: TAG_W] = sq_idx;
    assign ld1_hash[p*HASH_W +: HASH_W] = hash;
  end

  for (genvar b = 0; b < ST_PIPES; b++) begin : g_store_input
    logic address_clk;
    logic data_clk;

    lsq_clock_gate u_address_gate (
      .clk       (clk),
      .enable    (sta_valid[b] | core_rst),
      .scan_en   (scan_en),
      .gated_clk (address_clk)
    );

    logic [TAG_W-1:0]  address_sq_idx;
    logic [GA_W-1:0]   address;
    logic [MASK_W-1:0] mask;
    logic [TAG_W-1:0]  lq_idx;
    logic [HASH_W-1:0] hash;
    logic [TAG_W-1:0]  data_sq_idx;
    logic [DATA_W-1:0] data;

    always_ff @(posedge address_clk) begin
      address_sq_idx <= sta_sq_idx[b*TAG_W +: TAG_W];
      address <= sta_addr[b*GA_W +: GA_W];
      mask <= sta_mask[b*MASK_W +: MASK_W];
      lq_idx <= sta_lq_idx[b*TAG_W +: TAG_W];
      hash <= sta_hash[b*HASH_W +: HASH_W];
    end

    assign sta1_sq_idx[b*TAG_W +: TAG_W] = address_sq_idx;
    assign sta1_addr[b*GA_W +: GA_W] = address;
    assign sta1_mask[b*MASK_W +: MASK_W] = mask;
    assign sta1_lq_idx[b*TAG_W +: TAG_W] = lq_idx;
    assign sta1_hash[b*HASH_W +: HASH_W] = hash;

    lsq_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (std_valid[b] | core_rst),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_sq_idx <= std_sq_idx[b*TAG_W +: TAG_W];
      data <= std_data[b*DATA_W +: DATA_W];
    end

    assign std1_sq_idx[b*TAG_W +: TAG_W] = data_sq_idx;
    assign std1_data[b*DATA_W +: DATA_W] = data;
  end

  // CYCLE 1: FLUSH CANCEL
  // Requests that arrived in the flush cycle are dropped here, at the edge
  // where the flush clears the queues.
  logic [LD_PIPES-1:0] ld1_live;
  logic [ST_PIPES-1:0] std1_live;

  always_comb begin
    for (int p = 0; p < LD_PIPES; p++) begin
      ld1_live[p] = ld1_valid[p] && !(flush_active && !tag_precedes(ld1_lq_idx[p*TAG_W +: TAG_W], flush_lq_idx_r));
    end
    for (int b = 0; b < ST_PIPES; b++) begin
      std1_live[b] = std1_valid[b] && !(flush_active && !tag_precedes(std1_sq_idx[b*TAG_W +: TAG_W], flush_sq_idx_r));
    end
  end

  // SIGNATURE
  logic [1:0]                      remove_valid;
  logic [2*HASH_W-1:0]             remove_hash;
  logic                            none_counted;
  logic                            signature_clear;
  logic [LD_PIPES-1:0]             lookup_hit;
  logic                            saturated;
  logic [PARTS*CTR_ROWS*CTR_W-1:0] counter_values;

  // The clear is armed by a cycle with nothing counted and no store address
  // in cycle 1, and fires at the next edge if no store address arrives again.
  logic clear_armed;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      clear_armed <= 1'b0;
    end else begin
      clear_armed <= none_counted && sta1_valid == '0;
    end
  end

  assign signature_clear = clear_armed && sta1_valid == '0;

  lsq_signature u_signature (
    .clk            (clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .check_enable   (check_enable),
    .insert_valid   (sta1_live),
    .insert_hash    (sta1_hash),
    .remove_valid   (remove_valid),
    .remove_hash    (remove_hash),
    .clear          (signature_clear),
    .lookup_hash    (ld1_hash),
    .lookup_hit     (lookup_hit),
    .saturated      (saturated),
    .counter_values (counter_values)
  );

  // STORE CAM
  logic                       compare_valid;
  logic [HASH_W-1:0]          compare_hash;
  logic [MASK_W-1:0]          compare_mask;
  logic [TAG_W-1:0]           compare_boundary;
  logic                       select_valid;
  logic                       select_found;
  logic [IDX_W-1:0]           select_entry;
  logic                       select_data_valid;
  logic [1:0]                 release_count;
  logic [IDX_W-1:0]           release_entry;
  logic                       queue_empty;
  logic [SQ_DEPTH-1:0]        entry_counted;
  logic [SQ_DEPTH*HASH_W-1:0] entry_hash;

  lsq_store_cam u_store_cam (
    .clk               (clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .check_enable      (check_enable),
    .address_write     (sta1_live),
    .address_tag       (sta1_sq_idx),
    .address_hash      (sta1_hash),
    .address_mask      (sta1_mask),
    .data_write        (std1_live),
    .data_tag          (std1_sq_idx),
    .release_count     (release_count),
    .release_entry     (release_entry),
    .flush_active      (flush_active),
    .flush_sq_idx      (flush_sq_idx_r),
    .compare_valid     (compare_valid),
    .compare_hash      (compare_hash),
    .compare_mask      (compare_mask),
    .compare_boundary  (compare_boundary),
    .select_valid      (select_valid),
    .select_found      (select_found),
    .select_entry      (select_entry),
    .select_data_valid (select_data_valid),
    .remove_valid      (remove_valid),
    .remove_hash       (remove_hash),
    .none_counted      (none_counted),
    .queue_empty       (queue_empty),
    .entry_counted     (entry_counted),
    .entry_hash        (entry_hash)
  );

  // LOAD CAM
  lsq_load_cam u_load_cam (
    .clk               (clk),
    .rst               (core_rst),
    .output_rst        (output_rst),
    .scan_en           (scan_en),
    .check_enable      (check_enable),
    .load_write        (ld1_live),
    .load_tag          (ld1_lq_idx),
    .load_hash         (ld1_hash),
    .load_mask         (ld1_mask),
    .commit_count      (cmt_ld_count_r),
    .flush_active      (flush_active),
    .flush_lq_idx      (flush_lq_idx_r),
    .check_valid       (sta1_live),
    .check_boundary    (sta1_lq_idx),
    .check_hash        (sta1_hash),
    .check_mask        (sta1_mask),
    .fwd_squash_valid  (fwd_squash_valid),
    .fwd_squash_lq_idx (fwd_squash_lq_idx)
  );

  // SEARCH
  logic [1:0]          forward_read_enable;
  logic [IDX_W-2:0]    forward_read_row;
  logic [2*DATA_W-1:0] forward_address_data;
  logic [2*DATA_W-1:0] forward_store_data;

  lsq_search u_search (
    .clk                (clk),
    .rst                (core_rst),
    .output_rst         (output_rst),
    .scan_en            (scan_en),
    .check_enable       (check_enable),
    .load_valid         (ld1_live),
    .load_lq_idx        (ld1_lq_idx),
    .load_sq_idx        (ld1_sq_idx),
    .load_addr          (ld1_addr),
    .load_mask          (ld1_mask),
    .load_hash          (ld1_hash),
    .lookup_hit         (lookup_hit),
    .filter_enable      (filter_enable_r),
    .flush_active       (flush_active),
    .flush_lq_idx       (flush_lq_idx_r),
    .fwd_chk_valid      (fwd_chk_valid),
    .fwd_chk_status     (fwd_chk_status),
    .compare_valid      (compare_valid),
    .compare_hash       (compare_hash),
    .compare_mask       (compare_mask),
    .compare_boundary   (compare_boundary),
    .select_valid       (select_valid),
    .select_found       (select_found),
    .select_entry       (select_entry),
    .select_data_valid  (select_data_valid),
    .read_enable        (forward_read_enable),
    .read_row           (forward_read_row),
    .address_read_data  (forward_address_data),
    .data_read_data     (forward_store_data),
    .fwd_valid          (fwd_valid),
    .fwd_lq_idx         (fwd_lq_idx),
    .fwd_status         (fwd_status),
    .fwd_data           (fwd_data)
  );

  // DRAIN
  logic [1:0]              drain_read_enable;
  logic [2*(IDX_W-1)-1:0]  drain_read_row;
  logic [2*DATA_W-1:0]     drain_address_data;
  logic [2*DATA_W-1:0]     drain_store_data;
  logic [1:0]              transfer_count;

  lsq_drain u_drain (
    .clk               (clk),
    .rst               (core_rst),
    .output_rst        (output_rst),
    .scan_en           (scan_en),
    .check_enable      (check_enable),
    .commit_count      (cmt_st_count_r),
    .read_enable       (drain_read_enable),
    .read_row          (drain_read_row),
    .address_read_data (drain_address_data),
    .data_read_data    (drain_store_data),
    .drn_valid         (drn_valid),
    .drn_addr          (drn_addr),
    .drn_mask          (drn_mask),
    .drn_data          (drn_data),
    .drn_ready         (drn_ready),
    .cmt_release       (cmt_release),
    .release_count     (release_count),
    .release_entry     (release_entry),
    .transfer_count    (transfer_count)
  );

  // STORE-QUEUE MACROS
  // Entry e lives in row e/2 of bank e%2. Each bank has an address and a data
  // pair, each pair a forwarding copy and a drain copy.
  logic [8*DATA_W-1:0] macro_read_data;
  logic [DATA_W-1:0]   address_word [ST_PIPES];
  logic [IDX_W-2:0]    address_row [ST_PIPES];
  logic [IDX_W-2:0]    data_row [ST_PIPES];

  always_comb begin
    for (int b = 0; b < ST_PIPES; b++) begin
      address_word[b] = {{(DATA_W-GA_W-MASK_W){1'b0}}, sta1_mask[b*MASK_W +: MASK_W], sta1_addr[b*GA_W +: GA_W]};
      address_row[b] = sta1_sq_idx[b*TAG_W + 1 +: IDX_W-1];
      data_row[b] = std1_sq_idx[b*TAG_W + 1 +: IDX_W-1];
    end
  end

  assign forward_address_data = macro_read_data[0 +: 2*DATA_W];
  assign drain_address_data = macro_read_data[2*DATA_W +: 2*DATA_W];
  assign forward_store_data = macro_read_data[4*DATA_W +: 2*DATA_W];
  assign drain_store_data = macro_read_data[6*DATA_W +: 2*DATA_W];

  lsq_sram_64x64 u_addr_fwd_even (
    .clk               (clk),
    .scan_en           (scan_en),
    .write_enable      (sta1_live[0]),
    .write_row         (address_row[0]),
    .write_data        (address_word[0]),
    .read_enable       (forward_read_enable[0]),
    .read_row          (forward_read_row),
    .read_data         (macro_read_data[0 +: DATA_W]),
    .bist_enable       (bist_enable),
    .bist_write_enable (bist_write_enable),
    .bist_write_row    (bist_write_row),
    .bist_write_data   (bist_write_data),
    .bist_read_enable  (bist_read_enable),
    .bist_read_row     (bist_read_row)
  );

  lsq_sram_64x64 u_addr_fwd_odd (
    .clk               (clk),
    .scan_en           (scan_en),
    .write_enable      (sta1_live[1]),
    .write_row         (address_row[1]),
    .write_data        (address_word[1]),
    .read_enable       (forward_read_enable[1]),
    .read_row          (forward_read_row),
    .read_data         (macro_read_data[DATA_W +: DATA_W]),
    .bist_enable       (bist_enable),
    .bist_write_enable (bist_write_enable),
    .bist_write_row    (bist_write_row),
    .bist_write_data   (bist_write_data),
    .bist_read_enable  (bist_read_enable),
    .bist_read_row     (bist_read_row)
  );

  lsq_sram_64x64 u_addr_drn_even (
    .clk               (clk),
    .scan_en           (scan_en),
    .write_enable      (sta1_live[0]),
    .write_row         (address_row[0]),
    .write_data        (address_word[0]),
    .read_enable       (drain_read_enable[0]),
    .read_row          (drain_read_row[0 +: IDX_W-1]),
    .read_data         (macro_read_data[2*DATA_W +: DATA_W]),
    .bist_enable       (bist_enable),
    .bist_write_enable (bist_write_enable),
    .bist_write_row    (bist_write_row),
    .bist_write_data   (bist_write_data),
    .bist_read_enable  (bist_read_enable),
    .bist_read_row     (bist_read_row)
  );

  lsq_sram_64x64 u_addr_drn_odd (
    .clk               (clk),
    .scan_en           (scan_en),
    .write_enable      (sta1_live[1]),
    .write_row         (address_row[1]),
    .write_data        (address_word[1]),
    .read_enable       (drain_read_enable[1]),
    .read_row          (drain_read_row[IDX_W-1 +: IDX_W-1]),
    .read_data         (macro_read_data[3*DATA_W +: DATA_W]),
    .bist_enable       (bist_enable),
    .bist_write_enable (bist_write_enable),
    .bist_write_row    (bist_write_row),
    .bist_write_data   (bist_write_data),
    .bist_read_enable  (bist_read_enable),
    .bist_read_row     (bist_read_row)
  );

  lsq_sram_64x64 u_data_fwd_even (
    .clk               (clk),
    .scan_en           (scan_en),
    .write_enable      (std1_live[0]),
    .write_row         (data_row[0]),
    .write_data        (std1_data[0 +: DATA_W]),
    .read_enable       (forward_read_enable[0]),
    .read_row          (forward_read_row),
    .read_data         (macro_read_data[4*DATA_W +: DATA_W]),
    .bist_enable       (bist_enable),
    .bist_write_enable (bist_write_enable),
    .bist_write_row    (bist_write_row),
    .bist_write_data   (bist_write_data),
    .bist_read_enable  (bist_read_enable),
    .bist_read_row     (bist_read_row)
  );

  lsq_sram_64x64 u_data_fwd_odd (
    .clk               (clk),
    .scan_en           (scan_en),
    .write_enable      (std1_live[1]),
    .write_row         (data_row[1]),
    .write_data        (std1_data[DATA_W +: DATA_W]),
    .read_enable       (forward_read_enable[1]),
    .read_row          (forward_read_row),
    .read_data         (macro_read_data[5*DATA_W +: DATA_W]),
    .bist_enable       (bist_enable),
    .bist_write_enable (bist_write_enable),
    .bist_write_row    (bist_write_row),
    .bist_write_data   (bist_write_data),
    .bist_read_enable  (bist_read_enable),
    .bist_read_row     (bist_read_row)
  );

  lsq_sram_64x64 u_data_drn_even (
    .clk               (clk),
    .scan_en           (scan_en),
    .write_enable      (std1_live[0]),
    .write_row         (data_row[0]),
    .write_data        (std1_data[0 +: DATA_W]),
    .read_enable       (drain_read_enable[0]),
    .read_row          (drain_read_row[0 +: IDX_W-1]),
    .read_data         (macro_read_data[6*DATA_W +: DATA_W]),
    .bist_enable       (bist_enable),
    .bist_write_enable (bist_write_enable),
    .bist_write_row    (bist_write_row),
    .bist_write_data   (bist_write_data),
    .bist_read_enable  (bist_read_enable),
    .bist_read_row     (bist_read_row)
  );

  lsq_sram_64x64 u_data_drn_odd (
    .clk               (clk),
    .scan_en           (scan_en),
    .write_enable      (std1_live[1]),
    .write_row         (data_row[1]),
    .write_data        (std1_data[DATA_W +: DATA_W]),
    .read_enable       (drain_read_enable[1]),
    .read_row          (drain_read_row[IDX_W-1 +: IDX_W-1]),
    .read_data         (macro_read_data[7*DATA_W +: DATA_W]),
    .bist_enable       (bist_enable),
    .bist_write_enable (bist_write_enable),
    .bist_write_row    (bist_write_row),
    .bist_write_data   (bist_write_data),
    .bist_read_enable  (bist_read_enable),
    .bist_read_row     (bist_read_row)
  );

  // EVENTS
  logic [1:0] evt_loads;
  logic [1:0] evt_clear;
  logic       evt_search;
  logic       evt_forward;
  logic [2:0] evt_replay;
  logic       evt_squash;
  logic [1:0] evt_drain;
  logic       evt_flush;

  always_comb begin
    evt_loads = '0;
    evt_clear = '0;
    evt_replay = {2'b00, fwd_valid && fwd_status == FWD_REPLAY};
    for (int p = 0; p < LD_PIPES; p++) begin
      evt_loads += 2'(fwd_chk_valid[p]);
      evt_clear += 2'(fwd_chk_valid[p] && fwd_chk_status[2*p +: 2] == CHK_CLEAR);
      evt_replay += 3'(fwd_chk_valid[p] && fwd_chk_status[2*p +: 2] == CHK_REPLAY);
    end
    evt_search = fwd_valid;
    evt_forward = fwd_valid && fwd_status == FWD_FORWARD;
    evt_squash = fwd_squash_valid;
    evt_drain = transfer_count;
    evt_flush = flush_active;
  end

  // DIVIDED CLOCK
  lsq_clock_divider u_clock_divider (
    .clk           (clk),
    .core_rst      (core_rst),
    .s_axi_aresetn (s_axi_aresetn),
    .scan_en       (scan_en),
    .check_enable  (check_enable),
    .axi_clk       (axi_clk),
    .phase         (s_axi_phase),
    .axi_hold_rst  (axi_hold_rst)
  );

  // AXI4-LITE REGISTERS
  lsq_axi_regs u_axi_regs (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .core_rst      (core_rst),
    .axi_hold_rst  (axi_hold_rst),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .filter_enable (filter_enable),
    .queue_empty   (queue_empty),
    .saturated     (saturated),
    .evt_loads     (evt_loads),
    .evt_clear     (evt_clear),
    .evt_search    (evt_search),
    .evt_forward   (evt_forward),
    .evt_replay    (evt_replay),
    .evt_squash    (evt_squash),
    .evt_drain     (evt_drain),
    .evt_flush     (evt_flush),
    .scan_en       (scan_en)
  );

  // TEST-ACCESS PORT
  lsq_tap u_tap (
    .tap_tck            (tap_tck),
    .tap_trst_n         (tap_trst_n),
    .tap_tms            (tap_tms),
    .tap_tdi            (tap_tdi),
    .tap_tdo            (tap_tdo),
    .test_reset_n       (test_reset_n),
    .mbist_start_toggle (mbist_start_toggle),
    .mbist_busy         (mbist_busy),
    .mbist_done         (mbist_done),
    .mbist_refused      (mbist_refused),
    .mbist_fail         (mbist_fail)
  );

  // MEMORY BIST
  // macro_read_data holds macro m at [m*64 +: 64], m = 4*kind + 2*copy + bank, from the
  // wrappers' read_data: u_addr_fwd_even, u_addr_fwd_odd, u_addr_drn_even, u_addr_drn_odd,
  // u_data_fwd_even, u_data_fwd_odd, u_data_drn_even, u_data_drn_odd in that order from bit 0.
  lsq_mbist u_mbist (
    .clk               (clk),
    .core_rst          (core_rst),
    .tap_trst_n        (tap_trst_n),
    .test_reset_n      (test_reset_n),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .start_toggle      (mbist_start_toggle),
    .busy              (mbist_busy),
    .done              (mbist_done),
    .refused           (mbist_refused),
    .fail              (mbist_fail),
    .bist_enable       (bist_enable),
    .bist_write_enable (bist_write_enable),
    .bist_write_row    (bist_write_row),
    .bist_write_data   (bist_write_data),
    .bist_read_enable  (bist_read_enable),
    .bist_read_row     (bist_read_row),
    .macro_read_data   (macro_read_data)
  );

  // SIGNATURE INVARIANT
  // The hashes of cycle 0 match the reference function. A counter below saturation equals the number of counted entries that hash
  // to it, plus the removals on their way to it, so the filter can never
  // report a clear check for a live store.
  always @(posedge clk) begin
    int unsigned expected [PARTS][CTR_ROWS];
    if (check_enable) begin
      for (int p = 0; p < LD_PIPES; p++) begin
        assert (!ld1_live[p] || ld1_hash[p*HASH_W +: HASH_W] == signature_hash(ld1_addr[p*GA_W +: GA_W]));
      end
      for (int b = 0; b < ST_PIPES; b++) begin
        assert (!sta1_valid[b] || sta1_hash[b*HASH_W +: HASH_W] == signature_hash(sta1_addr[b*GA_W +: GA_W]));
      end
      for (int k = 0; k < PARTS; k++) begin
        for (int j = 0; j < CTR_ROWS; j++) begin
          expected[k][j] = 0;
        end
      end
      for (int i = 0; i < SQ_DEPTH; i++) begin
        if (entry_counted[i]) begin
          for (int k = 0; k < PARTS; k++) begin
            expected[k][entry_hash[i*HASH_W + 6*k +: 6]] += 1;
          end
        end
      end
      for (int b = 0; b < 2; b++) begin
        if (remove_valid[b]) begin
          for (int k = 0; k < PARTS; k++) begin
            expected[k][remove_hash[b*HASH_W + 6*k +: 6]] += 1;
          end
        end
      end
      for (int k = 0; k < PARTS; k++) begin
        for (int j = 0; j < CTR_ROWS; j++) begin
          assert (counter_values[(k*CTR_ROWS + j)*CTR_W +: CTR_W] == '1
                  || 32'(counter_values[(k*CTR_ROWS + j)*CTR_W +: CTR_W]) == expected[k][j]);
        end
      end
    end
  end

endmodule

// Drain of committed stores to the cache, two a cycle, and the release of drained entries.
module lsq_drain
  import lsq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   output_rst,
  input  logic                   check_enable,      // assertions armed
  input  logic                   scan_en,

  input  logic [1:0]             commit_count,

  // DRAIN COPIES
  output logic [1:0]             read_enable,
  output logic [2*(IDX_W-1)-1:0] read_row,
  input  logic [2*DATA_W-1:0]    address_read_data,
  input  logic [2*DATA_W-1:0]    data_read_data,

  // CACHE
  output logic [1:0]             drn_valid,
  output logic [2*GA_W-1:0]      drn_addr,
  output logic [2*MASK_W-1:0]    drn_mask,
  output logic [2*DATA_W-1:0]    drn_data,
  input  logic                   drn_ready,

  // RELEASE
  output logic [1:0]             cmt_release,
  output logic [1:0]             release_count,
  output logic [IDX_W-1:0]       release_entry,
  output logic [1:0]             transfer_count
);

  typedef struct packed {
    logic [1:0]          valid;
    logic [2*GA_W-1:0]   addr;
    logic [2*MASK_W-1:0] mask;
    logic [2*DATA_W-1:0] data;
  } pair_t;

  function automatic logic [IDX_W-1:0] entry_after(input logic [IDX_W-1:0] entry);
    return (entry == IDX_W'(SQ_DEPTH - 1)) ? '0 : entry + 1'b1;
  endfunction

  // READ REQUEST
  // A read is issued only when its pair can be held even if the cache stalls
  // from now on. The output register and two skid pairs cover the two reads in
  // flight.
  logic [IDX_W:0]   waiting;                  // committed, not yet read
  logic [IDX_W:0]   waiting_total;
  logic [IDX_W-1:0] drain_entry;
  logic             request_valid;
  logic             request_pair;
  logic             request_bank;
  logic             landing_valid;
  logic             landing_pair;
  logic             landing_bank;
  logic             transfer;
  logic [1:0]       transfer_count_now;
  logic [1:0]       held;
  logic [1:0]       skid_count;
  logic             issue;
  logic             issue_now;                // room for the read even if the cache stalls
  logic             issue_on_transfer;        // room only if the offered pair goes now
  logic             issue_pair;
  logic [IDX_W:0]   waiting_issued;
  logic [IDX_W-1:0] entry_issued;

  always_comb begin
    transfer = drn_ready && drn_valid != 2'b00;
    transfer_count_now = transfer ? {drn_valid[1], !drn_valid[1]} : 2'd0;
    waiting_total = waiting + (IDX_W+1)'(commit_count);
    held = skid_count + 2'(drn_valid != 2'b00);
    issue_pair = waiting_total >= (IDX_W+1)'(2);
    waiting_issued = waiting_total - (IDX_W+1)'({issue_pair, !issue_pair});
    entry_issued = issue_pair ? entry_after(entry_after(drain_entry)) : entry_after(drain_entry);
  end

  // drn_ready arrives late, so it only picks between two prepared outcomes.
  always_comb begin
    issue_now = waiting_total != '0 && 3'(held) + 3'(landing_valid) + 3'(request_valid) <= 3'd2;
    issue_on_transfer = waiting_total != '0 && drn_valid != 2'b00
                     && 3'(held) + 3'(landing_valid) + 3'(request_valid) == 3'd3;
    issue = issue_now || (issue_on_transfer && drn_ready);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= '0;
      drain_entry <= '0;
      request_valid <= 1'b0;
      landing_valid <= 1'b0;
    end else begin
      waiting <= issue ? waiting_issued : waiting_total;
      if (issue) begin
        drain_entry <= entry_issued;
      end
      request_valid <= issue;
      landing_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    logic [IDX_W-1:0] second;
    second = entry_after(drain_entry);
    request_pair <= issue_pair;
    request_bank <= drain_entry[0];
    for (int b = 0; b < 2; b++) begin
      read_row[b*(IDX_W-1) +: IDX_W-1] <= (drain_entry[0] == b[0]) ? drain_entry[IDX_W-1:1] : (IDX_W-1)'(second >> 1);
    end
    landing_pair <= request_pair;
    landing_bank <= request_bank;
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      read_enable[b] = request_valid && (request_pair || request_bank == b[0]);
    end
  end

  // LANDING PAIR
  pair_t             landing;
  logic [GA_W+MASK_W-1:0] first_address;
  logic [GA_W+MASK_W-1:0] second_address;

  always_comb begin
    first_address = address_read_data[landing_bank*DATA_W +: GA_W+MASK_W];
    second_address = address_read_data[!landing_bank*DATA_W +: GA_W+MASK_W];
    landing = {{landing_pair, 1'b1},
               second_address[GA_W-1:0], first_address[GA_W-1:0],
               second_address[GA_W +: MASK_W], first_address[GA_W +: MASK_W],
               data_read_data[!landing_bank*DATA_W +: DATA_W], data_read_data[landing_bank*DATA_W +: DATA_W]};
  end

  // OUTPUT AND SKID PAIRS
  pair_t      skid_first;
  pair_t      skid_second;
  pair_t      skid_first_next;
  logic       skid_first_load;
  logic       skid_second_load;
  pair_t      out_next;
  logic       out_load;
  logic       out_free;
  logic [1:0] skid_count_next;

  always_comb begin
    out_free = drn_valid == 2'b00 || transfer;
    out_load = 1'b0;
    out_next = landing;
    skid_first_load = 1'b0;
    skid_first_next = landing;
    skid_second_load = 1'b0;
    skid_count_next = skid_count;
    if (out_free && skid_count != 2'd0) begin
      out_load = 1'b1;
      out_next = skid_first;
      skid_first_load = skid_count == 2'd2 || landing_valid;
      skid_first_next = skid_count == 2'd2 ? skid_second : landing;
      skid_second_load = skid_count == 2'd2 && landing_valid;
      skid_count_next = skid_count - 2'd1 + 2'(landing_valid);
    end else if (out_free) begin
      out_load = landing_valid || transfer;
      out_next.valid = landing_valid ? landing.valid : 2'b00;
    end else if (landing_valid) begin
      skid_first_load = skid_count == 2'd0;
      skid_second_load = skid_count == 2'd1;
      skid_count_next = skid_count + 2'd1;
    end
  end

  logic skid_first_clk;
  logic skid_second_clk;

  lsq_clock_gate u_skid_first_gate (
    .clk       (clk),
    .enable    (skid_first_load | rst),
    .scan_en   (scan_en),
    .gated_clk (skid_first_clk)
  );

  always_ff @(posedge skid_first_clk) begin
    skid_first <= skid_first_next;
  end

  lsq_clock_gate u_skid_second_gate (
    .clk       (clk),
    .enable    (skid_second_load | rst),
    .scan_en   (scan_en),
    .gated_clk (skid_second_clk)
  );

  always_ff @(posedge skid_second_clk) begin
    skid_second <= landing;
  end

  logic out_clk;

  lsq_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load | output_rst),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (output_rst) begin
      drn_valid <= 2'b00;
    end else begin
      drn_valid <= out_next.valid;
    end
    drn_addr <= out_next.addr;
    drn_mask <= out_next.mask;
    drn_data <= out_next.data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= '0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  // RELEASE
  // An entry stays searchable for RELEASE_DELAY cycles after its transfer, so
  // that every load that may have read old cache data still finds it.
  logic [1:0] release_delay [RELEASE_DELAY];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < RELEASE_DELAY; k++) begin
        release_delay[k] <= 2'd0;
      end
      release_entry <= '0;
    end else begin
      release_delay[0] <= transfer_count_now;
      for (int k = 1; k < RELEASE_DELAY; k++) begin
        release_delay[k] <= release_delay[k-1];
      end
      if (release_count == 2'd2) begin
        release_entry <= entry_after(entry_after(release_entry));
      end else if (release_count == 2'd1) begin
        release_entry <= entry_after(release_entry);
      end
    end
  end

  assign release_count = release_delay[RELEASE_DELAY-1];
  assign transfer_count = release_delay[0];

  always_ff @(posedge clk) begin
    if (output_rst) begin
      cmt_release <= 2'd0;
    end else begin
      cmt_release <= release_count;
    end
  end

  // PROTOCOL CHECKS
  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (drn_valid != 2'b10);
      assert (waiting <= (IDX_W+1)'(SQ_DEPTH));
      assert (!(landing_valid && !out_free && skid_count == 2'd2));
    end
  end

endmodule

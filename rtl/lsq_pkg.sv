// Shared sizes, encodings and the signature hash of the load-store queue.
package lsq_pkg;

  // QUEUE SIZES
  localparam int SQ_DEPTH  = 64;                 // store-queue entries, even, 64..128
  localparam int SQ_ROWS   = SQ_DEPTH / 2;       // rows used in each bank
  localparam int LQ_DEPTH  = 96;                 // load-ordering CAM entries
  localparam int IDX_W     = 7;                  // entry number without the wrap bit
  localparam int TAG_W     = IDX_W + 1;          // queue index as sent: {wrap, entry}

  // REQUEST FIELDS
  localparam int GA_W      = 45;                 // granule address, PA[47:3]
  localparam int MASK_W    = 8;
  localparam int DATA_W    = 64;
  localparam int LD_PIPES  = 3;
  localparam int ST_PIPES  = 2;

  // SIGNATURE
  localparam int PARTS     = 4;
  localparam int CTR_ROWS  = 64;
  localparam int CTR_W     = 4;
  localparam int HASH_W    = PARTS * 6;          // hashed partial address

  // SEARCH AND RELEASE
  localparam int SQUEUE_DEPTH  = 8;              // search-queue slots
  localparam int RELEASE_DELAY = 12;             // drain transfer to entry release, in cycles

  // CHECK RESULT CODES
  localparam logic [1:0] CHK_CLEAR  = 2'd0;
  localparam logic [1:0] CHK_SEARCH = 2'd1;
  localparam logic [1:0] CHK_REPLAY = 2'd2;

  // SEARCH RESULT CODES
  localparam logic [1:0] FWD_NONE    = 2'd0;
  localparam logic [1:0] FWD_FORWARD = 2'd1;
  localparam logic [1:0] FWD_REPLAY  = 2'd2;

  // Field of the permuted granule address: bit j of the permutation is
  // granule bit (7 * j) mod 45, so neighbouring granules differ in every field.
  function automatic logic [GA_W-1:0] permute(input logic [GA_W-1:0] granule);
    logic [GA_W-1:0] result;
    for (int j = 0; j < GA_W; j++) begin
      result[j] = granule[(7 * j) % GA_W];
    end
    return result;
  endfunction

  // End-around-carry sum of two digits. Both 0 and 63 stand for a zero residue.
  function automatic logic [5:0] fold63(input logic [5:0] low, input logic [5:0] high);
    logic [6:0] sum;
    sum = {1'b0, low} + {1'b0, high};
    return sum[5:0] + {5'd0, sum[6]};
  endfunction

  function automatic logic [HASH_W-1:0] signature_hash(input logic [GA_W-1:0] granule);
    logic [GA_W-1:0] p;
    logic [HASH_W-1:0] h;
    p = permute(granule);
    h[5:0]   = fold63(p[5:0], p[11:6]);
    h[11:6]  = fold63(p[17:12], {1'b0, p[22:18]});
    h[17:12] = fold63(p[28:23], {1'b0, p[33:29]});
    h[23:18] = fold63(p[39:34], {1'b0, p[44:40]});
    return h;
  endfunction

  // Unsigned a < b of two entry numbers, written as a flat sum of products so
  // that synthesis builds a shallow tree instead of a ripple comparator.
  function automatic logic index_below(input logic [IDX_W-1:0] a, input logic [IDX_W-1:0] b);
    logic below;
    logic equal_above;
    below = 1'b0;
    equal_above = 1'b1;
    for (int i = IDX_W - 1; i >= 0; i--) begin
      below |= equal_above & !a[i] & b[i];
      equal_above &= a[i] == b[i];
    end
    return below;
  endfunction

  // Age order of two queue tags that lie within one queue length of each other.
  function automatic logic tag_older(input logic [TAG_W-1:0] a, input logic [TAG_W-1:0] b);
    if (a[TAG_W-1] == b[TAG_W-1]) begin
      return index_below(a[IDX_W-1:0], b[IDX_W-1:0]);
    end
    return index_below(b[IDX_W-1:0], a[IDX_W-1:0]);
  endfunction

  // Age order of a queue entry against a boundary tag. An entry in the
  // boundary's own slot with the other wrap bit is a full queue length older,
  // which tag_older cannot tell apart when the queue is full.
  function automatic logic tag_precedes(input logic [TAG_W-1:0] a, input logic [TAG_W-1:0] b);
    return index_below(a[IDX_W-1:0], b[IDX_W-1:0]) ^ (a[TAG_W-1] ^ b[TAG_W-1]);
  endfunction

  // The same order for store tags. Store entry numbers stay below 2**SQ_ENTRY_W, so the compare
  // skips the upper bits of the field, which takes a gate off the flush cancel on the ports.
  localparam int SQ_ENTRY_W = $clog2(SQ_DEPTH);

  function automatic logic store_tag_precedes(input logic [TAG_W-1:0] a, input logic [TAG_W-1:0] b);
    logic [IDX_W-1:0] a_entry;
    logic [IDX_W-1:0] b_entry;
    a_entry = '0;
    b_entry = '0;
    a_entry[SQ_ENTRY_W-1:0] = a[SQ_ENTRY_W-1:0];
    b_entry[SQ_ENTRY_W-1:0] = b[SQ_ENTRY_W-1:0];
    return index_below(a_entry, b_entry) ^ (a[TAG_W-1] ^ b[TAG_W-1]);
  endfunction

  // SELECT TREES
  localparam int TREE_W = 1 << IDX_W;            // request width of a select tree

  typedef struct packed {
    logic             found;
    logic [IDX_W-1:0] index;
    logic             payload;                   // one bit carried with the chosen request
  } pick_t;

  // Lowest or highest set request, found by a balanced tree of two-way choices.
  function automatic pick_t pick_first(input logic [TREE_W-1:0] request, input logic [TREE_W-1:0] payload,
                                       input logic highest);
    logic [TREE_W-1:0] found;
    logic [TREE_W-1:0] carried;
    logic [IDX_W-1:0]  index [TREE_W];
    logic              take_right;
    pick_t             pick;
    found = request;
    carried = payload;
    for (int i = 0; i < TREE_W; i++) begin
      index[i] = '0;
    end
    for (int level = 0; level < IDX_W; level++) begin
      for (int n = 0; n < (TREE_W >> (level + 1)); n++) begin
        take_right = highest ? found[2*n + 1] : !found[2*n];
        index[n] = take_right ? index[2*n + 1] : index[2*n];
        index[n][level] = take_right;
        carried[n] = take_right ? carried[2*n + 1] : carried[2*n];
        found[n] = found[2*n] | found[2*n + 1];
      end
    end
    pick.found = found[0];
    pick.index = index[0];
    pick.payload = carried[0];
    return pick;
  endfunction

endpackage

// Shared sizes, encodings and the signature hash of the load-store queue.
package lsq_pkg;

  // QUEUE SIZES
  localparam int SQ_DEPTH  = 96;                 // store-queue entries, even, 64..128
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

  // Age order of two queue tags that lie within one queue length of each other.
  function automatic logic tag_older(input logic [TAG_W-1:0] a, input logic [TAG_W-1:0] b);
    if (a[TAG_W-1] == b[TAG_W-1]) begin
      return a[IDX_W-1:0] < b[IDX_W-1:0];
    end
    return a[IDX_W-1:0] > b[IDX_W-1:0];
  endfunction

endpackage

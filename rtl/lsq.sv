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

endmodule

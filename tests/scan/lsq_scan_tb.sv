`timescale 1ns/1ps

module lsq_scan_tb;
  import lsq_pkg::*;

  localparam int CHAINS       = 16;
  localparam int PATTERN_BITS = 256;
  localparam int LONGEST      = 4096;     // bound on the chain lengths given as plusargs
  localparam real SHIFT_HALF  = 5.0;      // 100 MHz shift clock

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(SHIFT_HALF) clk = !clk;

  // FUNCTIONAL INPUTS
  // Shift ignores them, but they are driven so that no X enters the D side of the scan muxes.
  logic [LD_PIPES-1:0]        ld_valid = '0;
  logic [LD_PIPES*GA_W-1:0]   ld_addr = '0;
  logic [LD_PIPES*MASK_W-1:0] ld_mask = '0;
  logic [LD_PIPES*TAG_W-1:0]  ld_lq_idx = '0;
  logic [LD_PIPES*TAG_W-1:0]  ld_sq_idx = '0;
  logic [ST_PIPES-1:0]        sta_valid = '0;
  logic [ST_PIPES*TAG_W-1:0]  sta_sq_idx = '0;
  logic [ST_PIPES*GA_W-1:0]   sta_addr = '0;
  logic [ST_PIPES*MASK_W-1:0] sta_mask = '0;
  logic [ST_PIPES*TAG_W-1:0]  sta_lq_idx = '0;
  logic [ST_PIPES-1:0]        std_valid = '0;
  logic [ST_PIPES*TAG_W-1:0]  std_sq_idx = '0;
  logic [ST_PIPES*DATA_W-1:0] std_data = '0;
  logic                       drn_ready = 1'b0;
  logic [1:0]                 cmt_st_count = '0;
  logic [1:0]                 cmt_ld_count = '0;
  logic                       flush_valid = 1'b0;
  logic [TAG_W-1:0]           flush_sq_idx = '0;
  logic [TAG_W-1:0]           flush_lq_idx = '0;
  logic                       s_axi_aresetn = 1'b0;
  logic                       s_axi_awvalid = 1'b0;
  logic [7:0]                 s_axi_awaddr = '0;
  logic [2:0]                 s_axi_awprot = '0;
  logic                       s_axi_wvalid = 1'b0;
  logic [31:0]                s_axi_wdata = '0;
  logic [3:0]                 s_axi_wstrb = '0;
  logic                       s_axi_bready = 1'b0;
  logic                       s_axi_arvalid = 1'b0;
  logic [7:0]                 s_axi_araddr = '0;
  logic [2:0]                 s_axi_arprot = '0;
  logic                       s_axi_rready = 1'b0;
  logic                       tap_tck = 1'b0;
  logic                       tap_trst_n = 1'b0;
  logic                       tap_tms = 1'b1;
  logic                       tap_tdi = 1'b0;

  // SHIFT MODE
  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // OUTPUTS
  logic [LD_PIPES-1:0]   fwd_chk_valid;
  logic [LD_PIPES*2-1:0] fwd_chk_status;
  logic                  fwd_valid;
  logic [TAG_W-1:0]      fwd_lq_idx;
  logic [1:0]            fwd_status;
  logic [DATA_W-1:0]     fwd_data;
  logic                  fwd_squash_valid;
  logic [TAG_W-1:0]      fwd_squash_lq_idx;
  logic [1:0]            drn_valid;
  logic [2*GA_W-1:0]     drn_addr;
  logic [2*MASK_W-1:0]   drn_mask;
  logic [2*DATA_W-1:0]   drn_data;
  logic [1:0]            cmt_release;
  logic                  s_axi_phase;
  logic                  s_axi_awready;
  logic                  s_axi_wready;
  logic                  s_axi_bvalid;
  logic [1:0]            s_axi_bresp;
  logic                  s_axi_arready;
  logic                  s_axi_rvalid;
  logic [31:0]           s_axi_rdata;
  logic [1:0]            s_axi_rresp;
  logic                  tap_tdo;

  lsq dut (.*);

  // CHAIN LENGTHS AND INVERSION
  int length [CHAINS];
  bit inverts [CHAINS];
  int longest;

  initial begin
    int given_length;
    int given_inverts;

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", c), given_length) ||
          !$value$plusargs($sformatf("chain_inverts_%0d=%%d", c), given_inverts)) begin
        $display("SCAN FAIL: no length or inversion given for chain %0d", c);
        $fatal(1);
      end
      length[c] = given_length;
      inverts[c] = given_inverts[0];
      if (length[c] < 1 || length[c] > LONGEST) begin
        $display("SCAN FAIL: chain %0d has length %0d", c, length[c]);
        $fatal(1);
      end
      if (length[c] > longest) begin
        longest = length[c];
      end
    end
  end

  // PATTERN
  // Each chain gets its own maximal-length sequence, so that crossed or merged chains show up.
  logic [15:0] lfsr [CHAINS];
  logic        sent [CHAINS][LONGEST + PATTERN_BITS];

  function automatic logic [15:0] lfsr_next(input logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  // SHIFT AND COMPARE
  // The bit driven before edge k reaches scan_out after edge k + length - 1, so it is compared
  // in the low phase before edge k + length.
  int compared;
  int mismatches;
  int unknown;
  int chain_errors [CHAINS];

  initial begin
    compared = 0;
    mismatches = 0;
    unknown = 0;
    #1;
    for (int c = 0; c < CHAINS; c++) begin
      chain_errors[c] = 0;
      lfsr[c] = 16'hACE1 ^ (16'h0101 * (c + 1));
      sent[c][0] = lfsr[c][0];
      scan_in[c] = sent[c][0];
    end

    for (int k = 1; k < longest + PATTERN_BITS; k++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (k >= length[c] && k < length[c] + PATTERN_BITS) begin
          compared++;
          if ($isunknown(scan_out[c])) begin
            unknown++;
            chain_errors[c]++;
            if (chain_errors[c] <= 3) begin
              $display("chain %0d: scan_out is %b at shift %0d", c, scan_out[c], k);
            end
          end else if (scan_out[c] !== (sent[c][k - length[c]] ^ inverts[c])) begin
            mismatches++;
            chain_errors[c]++;
            if (chain_errors[c] <= 3) begin
              $display("chain %0d: scan_out is %b at shift %0d, expected %b", c, scan_out[c], k,
                       sent[c][k - length[c]] ^ inverts[c]);
            end
          end
        end
        lfsr[c] = lfsr_next(lfsr[c]);
        sent[c][k] = lfsr[c][0];
        scan_in[c] = sent[c][k];
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %2d: %4d flops, %s, %0d of %0d bits wrong", c, length[c],
               inverts[c] ? "inverting" : "not inverting", chain_errors[c], PATTERN_BITS);
    end
    if (mismatches == 0 && unknown == 0 && compared == CHAINS * PATTERN_BITS) begin
      $display("SCAN PASS: %0d bits returned through %0d chains", compared, CHAINS);
      $finish;
    end
    $display("SCAN FAIL: %0d wrong and %0d unknown of %0d bits", mismatches, unknown, compared);
    $fatal(1);
  end

endmodule

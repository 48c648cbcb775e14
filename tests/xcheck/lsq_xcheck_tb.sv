`timescale 1ns/1ps

module lsq_xcheck_tb;
  import lsq_pkg::*;

  localparam real CLK_HALF     = 0.5555;
  localparam int  RESET_CYCLES = 8;
  localparam int  IDLE_CYCLES  = 64;
  localparam int  OUTPUTS      = 12;

  // CLOCK AND RESETS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;
  logic tap_trst_n = 1'b1;

  always #(CLK_HALF) clk = !clk;

  // IDLE INPUTS
  // The ready inputs are held low, so that a valid flop that only holds its value keeps any X that
  // reset failed to clear.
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
  logic                       scan_mode = 1'b0;
  logic                       scan_en = 1'b0;
  logic [15:0]                scan_in = '0;
  logic                       tap_tck = 1'b0;
  logic                       tap_tms = 1'b1;
  logic                       tap_tdi = 1'b0;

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
  logic [15:0]           scan_out;
  logic                  tap_tdo;

  lsq dut (.*);

  // CONTROL OUTPUTS
  // The core group, s_axi_phase and tap_tdo are checked from the first cycle in which the core
  // accepts a transfer. The AXI handshake outputs come from flops on axi_clk, which stands still
  // while both resets are asserted, so they are checked from the third axi_clk rising edge after
  // the restart, where the AXI registers leave reset and the first accepting AXI cycle begins.
  string name [OUTPUTS] = '{"fwd_chk_valid", "fwd_valid", "fwd_squash_valid", "drn_valid",
                            "cmt_release", "s_axi_phase", "tap_tdo", "s_axi_awready",
                            "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid"};
  localparam int FIRST_AXI = 7;

  function automatic logic known(input int index);
    case (index)
      0:       return !$isunknown(fwd_chk_valid);
      1:       return !$isunknown(fwd_valid);
      2:       return !$isunknown(fwd_squash_valid);
      3:       return !$isunknown(drn_valid);
      4:       return !$isunknown(cmt_release);
      5:       return !$isunknown(s_axi_phase);
      6:       return !$isunknown(tap_tdo);
      7:       return !$isunknown(s_axi_awready);
      8:       return !$isunknown(s_axi_wready);
      9:       return !$isunknown(s_axi_bvalid);
      10:      return !$isunknown(s_axi_arready);
      default: return !$isunknown(s_axi_rvalid);
    endcase
  endfunction

  // RESET SEQUENCE
  // tap_trst_n is pulsed with tap_tck parked low, so only its asynchronous clear can set the TAP.
  initial begin
    repeat (2) @(posedge clk);
    #0.2 tap_trst_n = 1'b0;
    repeat (2) @(posedge clk);
    #0.2 tap_trst_n = 1'b1;
    repeat (RESET_CYCLES - 4) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
  end

  // CHECK WINDOW
  int checked [OUTPUTS];
  int unknown [OUTPUTS];
  int first_unknown [OUTPUTS];
  int axi_edges;

  initial begin
    int failures;
    string first;

    for (int i = 0; i < OUTPUTS; i++) begin
      checked[i] = 0;
      unknown[i] = 0;
      first_unknown[i] = -1;
    end
    axi_edges = 0;

    // rst_n is first sampled high at the next edge, and the core accepts from the cycle after it.
    wait (rst_n);
    @(posedge clk);

    for (int cycle = 1; cycle <= IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < OUTPUTS; i++) begin
        if (i < FIRST_AXI || axi_edges >= 3) begin
          checked[i]++;
          if (!known(i)) begin
            unknown[i]++;
            if (first_unknown[i] < 0) begin
              first_unknown[i] = cycle;
            end
          end
        end
      end
      if (s_axi_phase === 1'b1) begin
        axi_edges++;
      end
    end

    failures = 0;
    $display("%-18s %8s %8s %14s", "output", "checked", "unknown", "first unknown");
    for (int i = 0; i < OUTPUTS; i++) begin
      first = "-";
      if (first_unknown[i] >= 0) begin
        first = $sformatf("cycle %0d", first_unknown[i]);
      end
      $display("%-18s %8d %8d %14s", name[i], checked[i], unknown[i], first);
      if (unknown[i] > 0 || checked[i] < IDLE_CYCLES / 2) begin
        failures++;
      end
    end

    if (failures == 0) begin
      $display("XCHECK PASS: %0d control outputs known in every cycle of the idle window", OUTPUTS);
      $finish;
    end
    $display("XCHECK FAIL: %0d of %0d control outputs unknown or not checked after reset", failures, OUTPUTS);
    $fatal(1);
  end

endmodule

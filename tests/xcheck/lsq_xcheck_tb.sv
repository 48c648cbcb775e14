`timescale 1ns/1ps

module lsq_xcheck_tb;
  import lsq_pkg::*;

  localparam real CLK_HALF     = 0.5555;
  localparam int  RESET_CYCLES = 8;
  localparam int  IDLE_CYCLES  = 64;
  localparam int  OUTPUTS      = 12;
  localparam int  AXI_RESET_CYCLE = 3;  // first cycle whose axi_clk edge is certain in reset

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
  // accepts a transfer. The AXI handshake outputs must be exactly 0 from AXI_RESET_CYCLE through
  // the restart hold, and known from the third axi_clk rising edge after the restart, where the
  // AXI registers leave reset and the first accepting AXI cycle begins.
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

  function automatic logic low(input int index);
    case (index)
      7:       return s_axi_awready === 1'b0;
      8:       return s_axi_wready === 1'b0;
      9:       return s_axi_bvalid === 1'b0;
      10:      return s_axi_arready === 1'b0;
      default: return s_axi_rvalid === 1'b0;
    endcase
  endfunction

  // STOPPED POWER-UP STATE
  // With every flop at X, Icarus takes the else branch of the divider's gate register and treats the
  // first X edge of axi_clk as a rising edge, so the AXI registers are reset whatever the divider does.
  // The run with +power_up=stopped therefore starts the divider stopped, with its gate closed, and the
  // AXI handshake flops high, which is a state the silicon can power up in.
  initial begin
    if ($test$plusargs("power_up=stopped")) begin
      force dut.core_rst = 1'b1;
      force dut.u_clock_divider.u_aresetn_sync.first_stage = 1'b0;
      force dut.u_clock_divider.u_aresetn_sync.sync_out = 1'b0;
      force dut.u_clock_divider.gate_open = 1'b0;
      force dut.u_axi_regs.s_axi_awready = 1'b1;
      force dut.u_axi_regs.s_axi_bvalid = 1'b1;
      force dut.u_axi_regs.s_axi_arready = 1'b1;
      force dut.u_axi_regs.s_axi_rvalid = 1'b1;
      #0.1;
      release dut.core_rst;
      release dut.u_clock_divider.u_aresetn_sync.first_stage;
      release dut.u_clock_divider.u_aresetn_sync.sync_out;
      release dut.u_clock_divider.gate_open;
      release dut.u_axi_regs.s_axi_awready;
      release dut.u_axi_regs.s_axi_bvalid;
      release dut.u_axi_regs.s_axi_arready;
      release dut.u_axi_regs.s_axi_rvalid;
    end
  end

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
  int held_reset [OUTPUTS];         // samples in reset that must be exactly 0
  int held_restart [OUTPUTS];       // samples in the restart hold that must be exactly 0
  int not_low [OUTPUTS];
  int first_not_low [OUTPUTS];

  initial begin
    int failures;
    int low_failures;
    string first;

    for (int i = 0; i < OUTPUTS; i++) begin
      checked[i] = 0;
      unknown[i] = 0;
      first_unknown[i] = -1;
      held_reset[i] = 0;
      held_restart[i] = 0;
      not_low[i] = 0;
      first_not_low[i] = -1;
    end
    axi_edges = 0;

    // AXI OUTPUTS IN RESET
    // Cycle n begins at the n-th rising edge of clk. The reset register and the two-flop
    // synchroniser give a known divider_stop from edge 2, and the gate's latch passes it in the
    // low phase that follows, so edge 3 is the first axi_clk edge that the RTL guarantees.
    for (int cycle = 1; cycle <= RESET_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle >= AXI_RESET_CYCLE) begin
        for (int i = FIRST_AXI; i < OUTPUTS; i++) begin
          held_reset[i]++;
          if (!low(i)) begin
            not_low[i]++;
            if (first_not_low[i] < 0) begin
              first_not_low[i] = cycle;
            end
          end
        end
      end
    end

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
        end else begin
          held_restart[i]++;
          if (!low(i)) begin
            not_low[i]++;
            if (first_not_low[i] < 0) begin
              first_not_low[i] = RESET_CYCLES + cycle;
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

    // HELD LOW THROUGH RESET AND RESTART
    // Every cycle from AXI_RESET_CYCLE to the end of reset must be sampled, and at least one cycle
    // of the restart hold, or the check has looked at nothing.
    low_failures = 0;
    $display("%-18s %8s %8s %8s %14s", "output", "reset", "restart", "not 0", "first not 0");
    for (int i = FIRST_AXI; i < OUTPUTS; i++) begin
      first = "-";
      if (first_not_low[i] >= 0) begin
        first = $sformatf("cycle %0d", first_not_low[i]);
      end
      $display("%-18s %8d %8d %8d %14s", name[i], held_reset[i], held_restart[i], not_low[i], first);
      if (not_low[i] > 0 || held_reset[i] < 1 || held_reset[i] < RESET_CYCLES - AXI_RESET_CYCLE + 1
          || held_restart[i] < 1) begin
        low_failures++;
      end
    end

    if (failures == 0 && low_failures == 0) begin
      $display("XCHECK PASS: %0d control outputs known in every cycle of the idle window, %0d AXI outputs at 0 from cycle %0d to the first accepting AXI cycle",
               OUTPUTS, OUTPUTS - FIRST_AXI, AXI_RESET_CYCLE);
      $finish;
    end
    if (failures > 0) begin
      $display("XCHECK FAIL: %0d of %0d control outputs unknown or not checked after reset", failures, OUTPUTS);
    end
    if (low_failures > 0) begin
      $display("XCHECK FAIL: %0d of %0d AXI outputs not 0 or not checked in reset and restart", low_failures,
               OUTPUTS - FIRST_AXI);
    end
    $fatal(1);
  end

endmodule

// Divide-by-two clock for the AXI4-Lite registers, with its phase and restart hold.
module lsq_clock_divider (
  input  logic clk,
  input  logic core_rst,
  input  logic s_axi_aresetn,
  input  logic scan_en,
  input  logic check_enable,
  output logic axi_clk,
  output logic phase,
  output logic axi_hold_rst
);

  logic axi_released;       // s_axi_aresetn seen in clk
  logic divider_stop;
  logic gate_open;
  logic gate_enable;
  logic hold_first_edge;
  logic phase_seen;         // last edge was an axi_clk edge, or the divider was stopped
  logic aresetn_seen;

  // AXI RESET IN CLK
  // The port is a level here, and while axi_clk is stopped it may change at any clk edge.
  lsq_sync u_aresetn_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (s_axi_aresetn),
    .sync_out (axi_released)
  );

  assign divider_stop = core_rst & !axi_released;

  // GATE ENABLE
  // Written as a branch rather than an inversion so that a four-state simulation settles
  // even when the two resets were never asserted together.
  always_ff @(posedge clk) begin
    if (divider_stop) begin
      gate_open <= 1'b0;
    end else if (gate_open) begin
      gate_open <= 1'b0;
    end else begin
      gate_open <= 1'b1;
    end
  end

  assign phase = gate_open;

  // The gate also opens while the divider is stopped, so that the AXI registers, which are reset
  // synchronously, see clock edges during the double reset and drive their valid and ready outputs
  // low. Those edges come at the clk rate, but every AXI register then loads its reset value.
  assign gate_enable = gate_open | divider_stop;

  lsq_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (axi_clk)
  );

  // RESTART HOLD
  // Keeps the AXI registers in reset through the first two axi_clk edges after a stop. While the
  // divider is stopped s_axi_aresetn may be released at any clk edge, outside its input budget, so
  // the registers must not see the release until axi_clk runs at its own rate.
  always_ff @(posedge clk) begin
    if (divider_stop) begin
      axi_hold_rst <= 1'b1;
      hold_first_edge <= 1'b1;
    end else if (gate_open) begin
      axi_hold_rst <= hold_first_edge;
      hold_first_edge <= 1'b0;
    end
  end

  // AXI RESET TIMING
  // The constraints give the synchroniser's first stage two clk periods from s_axi_aresetn, which
  // holds only if the port moves just after axi_clk edges while the divider runs.
  always_ff @(posedge clk) begin
    if (check_enable && !divider_stop && !phase_seen) begin
      assert (s_axi_aresetn == aresetn_seen);
    end
  end

  always_ff @(posedge clk) begin
    phase_seen <= phase | divider_stop;
    aresetn_seen <= s_axi_aresetn;
  end

endmodule

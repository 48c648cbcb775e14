// Behavioural model of the ASAP7 integrated clock gate, for simulation of the RTL only.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  // ENABLE LATCH
  // Transparent while CLK is low, so the enable is held through the high phase.
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

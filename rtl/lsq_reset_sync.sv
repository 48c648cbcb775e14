// Reset synchroniser with asynchronous assertion and release on the second clock edge.
module lsq_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  input  logic test_rst_n,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // TEST BYPASS
  // These flops are not scanned, so in scan mode the reset comes straight from a port.
  assign rst_n_out = scan_mode ? test_rst_n : second_stage;

endmodule

module lsq_axi_reset_tb;

  lsq_tb bench ();
  lsq_axi_split axi_split ();
  lsq_removal_order removal_order ();

  lsq_axi_reset_check check (
    .clk           (bench.clk),
    .rst_n         (bench.rst_n),
    .s_axi_aresetn (bench.s_axi_aresetn),
    .s_axi_phase   (bench.s_axi_phase)
  );

  // MISTIMED RESET
  // +aresetn_mid_period moves the port at the falling clk edge in the second cycle of an axi_clk
  // period and back again three periods later, as a reset controller that ignores s_axi_phase
  // would. +aresetn_twice pulses it for 300 ps inside the budget. Both must fail the run.
  initial begin
    if ($test$plusargs("aresetn_mid_period") || $test$plusargs("aresetn_twice")) begin
      repeat (400) @(posedge bench.clk);
      while (!(bench.rst_n === 1'b1 && bench.s_axi_aresetn === 1'b1)) @(posedge bench.clk);
      if ($test$plusargs("aresetn_mid_period")) begin
        for (int i = 0; i < 2; i++) begin
          repeat (5) @(negedge bench.clk);
          while (bench.s_axi_phase !== 1'b1) @(negedge bench.clk);
          bench.s_axi_aresetn = !bench.s_axi_aresetn;
        end
      end else begin
        do @(negedge bench.clk); while (bench.s_axi_phase !== 1'b0);
        bench.s_axi_aresetn = 1'b0;
        #(300ps);
        bench.s_axi_aresetn = 1'b1;
      end
    end
  end

endmodule

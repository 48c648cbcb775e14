# CORE CLOCK
create_clock -name clk -period 1111 [find_ports clk]

# AXI CLOCK
# The divider's gate passes one high phase of clk in every two periods, so the divided clock
# rises on clk edges 1 and 5 and falls on edge 2.
create_generated_clock -name axi_clk -source [find_ports clk] -edges {1 2 5} \
  [find_pins {u_clock_divider.u_gate.u_icg/GCLK}]

# TEST-ACCESS CLOCK
create_clock -name tap_tck -period 20000 [find_ports tap_tck]

# UNCERTAINTY
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

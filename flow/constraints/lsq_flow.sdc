source flow/constraints/lsq_common.sdc
source flow/constraints/lsq_clocks.sdc

# MODE
# scan_mode and scan_en stay free here, unlike the sign-off modes, so that placement and hold
# repair see the shift paths through the clock gates as well as the functional ones.

source flow/constraints/lsq_budgets.sdc

source flow/constraints/lsq_crossings.sdc

# TEST RESET
# tap_trst_n reaches clk flops only through the reset synchroniser's scan bypass, which only shift
# mode selects, with clk at its 10 ns period. Those paths get nine core periods here.
set_multicycle_path -setup 9 -from [find_ports tap_trst_n] -to [get_clocks clk]
# The hold check of those paths stays on the launching edge.
set_multicycle_path -hold 8 -from [find_ports tap_trst_n] -to [get_clocks clk]

source flow/constraints/lsq_common.sdc

# CLOCKS
# In shift every clock gate is open, the divider's included, so axi_clk is clk itself and needs
# no clock of its own.
create_clock -name clk -period 10000 [find_ports clk]
create_clock -name tap_tck -period 20000 [find_ports tap_tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Scan is on, so the internal resets come from the test reset.
set_case_analysis 1 [find_ports scan_mode]
# Shift is on, so every clock gate is open and every scanned flop takes its scan input.
set_case_analysis 1 [find_ports scan_en]

# PORTS
set core [at_mean_arrival clk]
set tap [at_mean_arrival tap_tck]
set core_inputs [find_ports {ld_* sta_* std_* cmt_* flush_* drn_ready rst_n s_axi_* scan_*} input]
set core_outputs [find_ports {fwd_* drn_* cmt_release s_axi_* scan_out} output]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$tap -max 4000 [find_ports {tap_tms tap_tdi tap_trst_n} input]
set_input_delay {*}$tap -min 0 [find_ports {tap_tms tap_tdi tap_trst_n} input]
set_output_delay {*}$tap -max 4000 [find_ports tap_tdo output]
set_output_delay {*}$tap -min 0 [find_ports tap_tdo output]

source flow/constraints/lsq_crossings.sdc

set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]
set tap [at_mean_arrival tap_tck]

# LOAD AND STORE PIPES
set_input_delay {*}$core -max 445 [find_ports {ld_* sta_*} input]
set_input_delay {*}$core -min 0 [find_ports {ld_* sta_*} input]
set_input_delay {*}$core -max 555 [find_ports std_* input]
set_input_delay {*}$core -min 0 [find_ports std_* input]

# RESULTS
set_output_delay {*}$core -max 500 [find_ports fwd_* output]
set_output_delay {*}$core -min 0 [find_ports fwd_* output]

# CACHE DRAIN
set_output_delay {*}$core -max 445 [find_ports drn_* output]
set_output_delay {*}$core -min 0 [find_ports drn_* output]
set_input_delay {*}$core -max 555 [find_ports drn_ready input]
set_input_delay {*}$core -min 0 [find_ports drn_ready input]

# COMMIT, FLUSH AND RESET
set_input_delay {*}$core -max 610 [find_ports {cmt_* flush_* rst_n} input]
set_input_delay {*}$core -min 0 [find_ports {cmt_* flush_* rst_n} input]
set_output_delay {*}$core -max 445 [find_ports cmt_release output]
set_output_delay {*}$core -min 0 [find_ports cmt_release output]

# AXI4-LITE
set_input_delay {*}$axi -max 1110 [find_ports s_axi_* input]
set_input_delay {*}$axi -min 0 [find_ports s_axi_* input]
set_output_delay {*}$axi -max 1110 [find_ports {s_axi_*ready s_axi_*valid s_axi_*resp s_axi_rdata} output]
set_output_delay {*}$axi -min 0 [find_ports {s_axi_*ready s_axi_*valid s_axi_*resp s_axi_rdata} output]
set_output_delay {*}$core -max 445 [find_ports s_axi_phase output]
set_output_delay {*}$core -min 0 [find_ports s_axi_phase output]

# SCAN
set_input_delay {*}$core -max 445 [find_ports scan_* input]
set_input_delay {*}$core -min 0 [find_ports scan_* input]
set_output_delay {*}$core -max 445 [find_ports scan_out output]
set_output_delay {*}$core -min 0 [find_ports scan_out output]

# TEST-ACCESS PORT
set_input_delay {*}$tap -max 8000 [find_ports {tap_tms tap_tdi tap_trst_n} input]
set_input_delay {*}$tap -min 0 [find_ports {tap_tms tap_tdi tap_trst_n} input]
set_output_delay {*}$tap -max 8000 [find_ports tap_tdo output]
set_output_delay {*}$tap -min 0 [find_ports tap_tdo output]

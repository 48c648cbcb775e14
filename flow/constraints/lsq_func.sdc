source flow/constraints/lsq_common.sdc
source flow/constraints/lsq_clocks.sdc

# MODE
# Scan is off, so the resets come from their synchronisers.
set_case_analysis 0 [find_ports scan_mode]
# Shift is off, so every clock gate follows its functional enable.
set_case_analysis 0 [find_ports scan_en]

source flow/constraints/lsq_budgets.sdc

source flow/constraints/lsq_crossings.sdc

# SLOW CORNER
foreach library $::env(LSQ_LIBS) {
  read_liberty $library
}
read_db $::env(LSQ_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# MODE
# Clocks stay ideal before the tree, and wires are estimated from placement.
read_sdc $::env(LSQ_SDC)
estimate_parasitics -placement

# REPORTS
set report $::env(LSQ_REPORT)
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "mode_timing: %s worst setup %.1f ps, total negative %.1f ps, worst hold %.1f ps" \
  [file tail $::env(LSQ_SDC)] $setup $total $hold]

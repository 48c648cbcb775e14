# SUPPLY CONNECTIONS
# Every cell and macro must reach the grid's M9 pins. check_power_grid reports each unconnected
# node, and the flow stops on the first net that has one.
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}

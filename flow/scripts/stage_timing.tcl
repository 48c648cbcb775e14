# CORNER
foreach library $::env(LSQ_LIBS) {
  read_liberty $library
}
read_db $::env(LSQ_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers {M5 M6 M7}

# PARASITICS
# Routed stages read the extracted wires. Earlier ones are estimated from placement. The port
# budgets are measured on the tree when the constraints are read, and set_load is only timed
# right once the wires are annotated again after it.
proc annotate_wires {} {
  if {[info exists ::env(LSQ_SPEF)] && $::env(LSQ_SPEF) ne ""} {
    read_spef $::env(LSQ_SPEF)
  } else {
    estimate_parasitics -placement
  }
}
annotate_wires

# MODE
set ::clock_tree_built 1
read_sdc $::env(LSQ_SDC)
set_propagated_clock [all_clocks]
annotate_wires

# REPORTS
set report $::env(LSQ_REPORT)
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 >> $report
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
puts [format "stage_timing: %s %s worst setup %.1f ps, total negative %.1f ps, worst hold %.1f ps, total hold %.1f ps" \
  [file tail $::env(LSQ_SDC)] $::env(LSQ_CORNER) $setup $total $hold $hold_total]

# CLOCK ARRIVALS
# Mean, earliest and latest rising arrival at the registers' clock pins, with the macros' clock
# pins counted apart, since the tree builder did not see them.
set macro_cells [::clock_arrival::macros]
foreach clock {clk axi_clk} {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    continue
  }
  set arrivals [dict create registers {} macros {}]
  foreach pin [sta::all_registers -clock_pins] {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $clock]} {
      continue
    }
    set kind [expr {[[[$pin instance] cell] name] in $macro_cells ? "macros" : "registers"}]
    dict lappend arrivals $kind [sta::time_sta_ui [lindex [dict values [dict get $rising $clock]] 0]]
  }
  dict for {kind times} $arrivals {
    if {[llength $times] == 0} {
      continue
    }
    set times [lsort -real $times]
    puts [format "stage_timing: %s %s %s %s insertion mean %.1f, earliest %.1f, latest %.1f ps over %d pins" \
      [file tail $::env(LSQ_SDC)] $::env(LSQ_CORNER) $clock $kind \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times 0] [lindex $times end] \
      [llength $times]]
  }
}

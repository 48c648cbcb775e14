set block [ord::get_db_block]

# MACRO CLOCK PINS
foreach entry $::macro_clock_pins {
  lassign $entry macro pin gate output
  set gate_pin [[$block findInst $gate] findITerm $output]
  set net [$gate_pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${gate}_$output"]
    $net setSigType CLOCK
    $gate_pin connect $net
  }
  [[$block findInst $macro] findITerm $pin] connect $net
}
puts "cts_post: [llength $::macro_clock_pins] macro clock pins hung on their clock gates"

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the registers' mean clock arrival, which exists only now. SDC_FILE is
# unset in this stage, so the flow's constraints come under a name of their own.
set ::clock_tree_built 1
source $::env(LSQ_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CROSSINGS BETWEEN CLK AND AXI_CLK
# With both corners in one session, OpenSTA gives axi_clk the slow corner's latency up to the
# divider at the fast corner too. That shows clk to axi_clk hold misses of over 600 ps that no
# session of one corner has, and hides real ones the other way. Hold between the two clocks is
# left out of repair here and judged one corner at a time after each stage.
set_false_path -hold -from [get_clocks clk] -to [get_clocks axi_clk]
set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks clk]

# TIMING REPAIR
# Setup and hold are repaired at both corners, with the hold margin from the settings.
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min

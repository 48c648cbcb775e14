# HOLD REPAIR ONE CORNER A SESSION
# The tree step repairs with both corners loaded, and there hold between clk and axi_clk is left out,
# because the divided clock would get the slow corner's latency up to its divider at the fast corner
# too. Here only one corner's Liberty is loaded, so every hold check, those between the two clocks
# included, is timed as sign-off times it, and repaired with the flow's hold margin.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(LSQ_LIBS) {
  read_liberty $library
}
read_db $::env(LSQ_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers {M5 M6 M7}
set block [ord::get_db_block]

# MODE
# The port budgets are measured on the tree when the constraints are read.
# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so with the shift
# mode's scan_en at 1 it would time only the 904 registers of ungated branches (route7: shift hold
# +38.8 ps in the flow, -19.9 ps at sign-off, which times all of them). When LSQ_FREE_SCAN_EN is 1,
# scan_en is therefore left free here: the shift mode's port budgets and clocks then reach every
# register, and capture paths are timed beside the shift paths, which only adds hold checks.
estimate_parasitics -placement
set ::clock_tree_built 1
if {[info exists ::env(LSQ_FREE_SCAN_EN)] && $::env(LSQ_FREE_SCAN_EN)} {
  rename set_case_analysis lsq_set_case_analysis
  proc set_case_analysis {value objects} {
    set kept {}
    foreach object $objects {
      if {[get_full_name $object] eq "scan_en"} {
        puts "cts_hold: scan_en left free"
      } else {
        lappend kept $object
      }
    }
    if {[llength $kept]} {
      lsq_set_case_analysis $value $kept
    }
  }
}
read_sdc $::env(LSQ_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tag "[file tail $::env(LSQ_SDC)] $::env(LSQ_CORNER)"
puts [format "cts_hold: %s before, worst setup %.1f ps, worst hold %.1f ps, total hold %.1f ps" $tag \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# ROUTING ALLOWANCE
# Paths from input ports and between clk and axi_clk lost 13 to 18 ps of hold from the tree stage to
# the routed database in run power6, against at most 6 ps on scan links inside one clock, since their
# clock arrivals move apart in routing. In this session they are repaired to LSQ_PORT_HOLD_ALLOWANCE
# more: the inputs' minimum delays are lowered by it and the hold uncertainty between the two clocks
# is raised by it above the 10 ps of the constraints.
set allowance $::env(LSQ_PORT_HOLD_ALLOWANCE)
set core [at_mean_arrival clk]
set core_inputs [find_ports {ld_* sta_* std_* cmt_* flush_* drn_ready rst_n scan_*} input]
if {[llength [get_clocks -quiet axi_clk]]} {
  set axi [at_mean_arrival axi_clk]
  set_input_delay {*}$axi -min [expr {-$allowance}] [find_ports s_axi_* input]
  set_clock_uncertainty -hold [expr {10 + $allowance}] -from [get_clocks clk] -to [get_clocks axi_clk]
  set_clock_uncertainty -hold [expr {10 + $allowance}] -from [get_clocks axi_clk] -to [get_clocks clk]
} else {
  set core_inputs [find_ports {ld_* sta_* std_* cmt_* flush_* drn_ready rst_n s_axi_* scan_*} input]
}
set_input_delay {*}$core -min [expr {-$allowance}] $core_inputs
puts [format "cts_hold: %s with the routing allowance of %s ps, worst hold %.1f ps, total hold %.1f ps" $tag \
  $allowance [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# REPAIR
# Cells that exist now are locked, so that legalisation moves only the new and resized ones.
set_dont_use $::env(LSQ_DONT_USE)
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
source [file dirname [info script]]/hold_cells.tcl
lsq_repair_hold $::env(LSQ_SETUP_MARGIN) [list repair_timing -hold -hold_margin $::env(LSQ_HOLD_MARGIN) -verbose]
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    incr changed
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
estimate_parasitics -placement
puts [format "cts_hold: %s after, %d new or resized cells, worst setup %.1f ps, worst hold %.1f ps, total hold %.1f ps" \
  $tag $changed [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
write_db $::env(LSQ_OUT)

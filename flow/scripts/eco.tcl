# CORNER
# Each round repairs at one corner, with only that corner's Liberty loaded, so that a divided clock's
# latency is not mixed between corners.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(ECO_LIBS) {
  read_liberty $library
}
read_db $::env(ECO_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers {M5 M6 M7}
set block [ord::get_db_block]

# EXTRACTION
# The routed wires are extracted in the session with the platform's rules.
# The extraction reaches timing only through a SPEF that is written and read back, as in the flow's
# final report; without that the session timed the routed database with no wire load (route6: setup
# +115.9 ps at SS where sign-off read -21.1 ps).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(ECO_REPORTS)/eco_$::env(ECO_CORNER)_[file rootname [file tail $::env(ECO_SDC)]].spef
write_spef $spef
read_spef $spef

# MODE
# The flow's constraints leave scan_en free, so shift and capture paths are both repaired.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
# The port budgets are measured on the tree when the constraints are read, and set_load is only timed
# right once the wires are annotated again after it.
read_spef $spef
puts [format "eco: %s corner before repair, worst setup %.1f ps, worst hold %.1f ps" $::env(ECO_CORNER) \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# REPAIR
# Cells that exist now are locked, so that legalisation moves only the new and resized ones.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
# Routing layers as the flow set them: signals on M2 to M7, the clock on M5 to M7.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M5-M7
remove_fillers
global_route -start_incremental
set_dont_use $::env(ECO_DONT_USE)
if {$::env(ECO_SETUP)} {
  # Slew on the extracted wires is above the placement estimate on long nets such as scan_en.
  repair_design -verbose
  repair_timing -setup -verbose
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $changed] new or resized cells"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# WIRES OF THE CHANGED CELLS
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: wires of [dict size $nets] nets taken up"
# The router's guides for the new wires may cross gcells that the fixed wires already fill. Detailed
# routing resolves those, so the incremental global route is allowed to end over capacity.
global_route -end_incremental -allow_congestion

# DETAILED ROUTE
detailed_route -output_drc $::env(ECO_REPORTS)/eco_$::env(ECO_CORNER)_drc.rpt -verbose 1
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_OUT)

set block [ord::get_db_block]

# LEGAL PLACEMENT
# check_placement stops the flow with DPL-0033 on any violation.
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/3_placement.rpt

# MACROS
# Each macro must be fixed, inside the core, on the manufacturing grid and clear of the others.
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "check_place: macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "check_place: macro $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    error "check_place: macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "check_place: macros $name and $other overlap"
    }
  }
  lappend boxes $name $box
}

# CONSTRAINTS
if {![check_setup -verbose]} {
  error "check_place: check_setup found unconstrained or unclocked logic"
}

# SUPPLY CONNECTIONS
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORTS_DIR)/3_grid_$net.rpt
}

# HOLD REPAIR WITH DELAY CELLS
# Hold is repaired with BUFx2 to the flow's margin, except at the scan inputs listed in the tree
# step's delay-cell file. A scan link is a short wire from QN to SI that routing barely changes, so
# these are held to the smaller LSQ_SCAN_HOLD_MARGIN with the RVT HB delay cells, one of which holds
# a link as long as two or three BUFx2. The platform bars the HB cells with every other sub-x1 cell,
# so they are allowed only for this repair. A listed input had at least LSQ_DELAY_CELL_SLACK of setup
# slack at SS when the tree was built, room for two HB4xp67 in series (up to 170 ps each).
proc lsq_delay_cell_pins {} {
  set pins {}
  set file [open $::env(LSQ_DELAY_CELL_PINS)]
  foreach name [split [string trim [read $file]] "\n"] {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && $pin ne ""} {
      lappend pins $pin
    }
  }
  close $file
  return $pins
}

proc lsq_repair_hold {setup_margin repair} {
  set pins [lsq_delay_cell_pins]
  puts "hold_cells: [llength $pins] scan inputs may take delay cells"
  if {[llength $pins] == 0} {
    uplevel #0 $repair
    return
  }
  set_false_path -hold -to $pins
  uplevel #0 $repair
  unset_path_exceptions -hold -to $pins

  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $::env(LSQ_SCAN_HOLD_MARGIN) -setup_margin $setup_margin -verbose
  set_dont_use $delay_cells
}

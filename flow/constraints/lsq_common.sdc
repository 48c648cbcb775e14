source /opt/signoff/sdc.tcl

# LOOKUP
# Every name in these constraints goes through these, so that a pattern that matches nothing stops
# the read instead of leaving a port or a clock silently unconstrained.
proc find_ports {patterns {direction ""}} {
  if {$direction eq ""} {
    set found [get_ports -quiet $patterns]
  } else {
    set found [get_ports -quiet -filter "direction == $direction" $patterns]
  }
  if {[llength $found] == 0} {
    error "no $direction port matches $patterns"
  }
  return $found
}

# Only registers are returned, because the flow names tie cells after the flops that they feed.
proc find_registers {patterns} {
  set registers [dict create]
  foreach register [all_registers -cells] {
    dict set registers [get_full_name $register] 1
  }
  set found {}
  foreach cell [get_cells -quiet $patterns] {
    if {[dict exists $registers [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {[llength $found] == 0} {
    error "no register matches $patterns"
  }
  return $found
}

proc find_pins {patterns} {
  set found [get_pins -quiet $patterns]
  if {[llength $found] == 0} {
    error "no pin matches $patterns"
  }
  return $found
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has only a typical view, so it gets twice the cell derate. Its setup and hold
# requirements grow by the same 10% at both ends.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]

# BOUNDARY
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

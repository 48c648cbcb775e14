set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27
set tap_distance 25.0
set tap_area [expr {0.108 * $row_height}]

# AREA OF THE SYNTHESISED DESIGN
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
    set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour]
    set scan_area [expr {$scan_area + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
  }
}

# CORE SIZE
# A 4:3 core of whole rows and sites is 0.81 um by 1.08 um times an integer.
set routed_area [expr {($cell_area + $scan_area) * $::env(LSQ_ROUTED_GROWTH)}]
set core_area [expr {($routed_area + $macro_area) / $::env(LSQ_UTILISATION)}]
for {set pass 0} {$pass < 3} {incr pass} {
  set steps [expr {round(sqrt($core_area / (0.81 * 1.08)))}]
  set core_width [expr {1.08 * $steps}]
  set core_height [expr {0.81 * $steps}]
  set rows [expr {round($core_height / $row_height)}]
  set taps [expr {$rows * (ceil($core_width / $tap_distance) + 2)}]
  set core_area [expr {($routed_area + $macro_area + $taps * $tap_area) / $::env(LSQ_UTILISATION)}]
}
set estimated_steps $steps

# From RTL freeze the outline is the one derived from the routed area of the first full pass
# (specification, Floorplan), given as a number of steps. The estimate above is still printed.
if {[info exists ::env(LSQ_CORE_STEPS)] && $::env(LSQ_CORE_STEPS) ne ""} {
  set steps $::env(LSQ_CORE_STEPS)
  set core_width [expr {1.08 * $steps}]
  set core_height [expr {0.81 * $steps}]
}

# OUTLINE
# The margin keeps the die at 4:3 as well: 40 sites on the sides and 6 rows above and below.
set margin_x [expr {40 * $site_width}]
set margin_y [expr {6 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "outline: cells %.1f um2, scan %.1f um2, macros %.1f um2, taps about %.1f um2" \
  $cell_area $scan_area $macro_area [expr {$taps * $tap_area}]]
puts [format "outline: routed estimate %.1f um2, %d steps from synthesis, %d steps used" \
  $routed_area $estimated_steps $steps]
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um" \
  $core_width $core_height $die_width $die_height]

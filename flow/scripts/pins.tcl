set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# PORT GROUPS BY EDGE
# Inputs come from the address pipes on the west and results leave for the cache on the east.
set edges {
  left   {ld_* sta_* std_*}
  right  {fwd_* drn_*}
  bottom {cmt_* flush_* s_axi_* rst_n}
  top    {scan_* tap_*}
}
set names {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name eq "clk" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  foreach {edge patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  if {$side eq ""} {
    error "pins: port $name belongs to no edge"
  }
  dict lappend names $side $name
}

# EDGE INTERVALS
# The east pins sit below the macro array, so that results leave the compare and drain logic
# without crossing it. The clock enters at the south-west corner, ahead of the south group.
set array_bottom [expr {double([$core yMax]) / $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set array_bottom [expr {min($array_bottom, double([[$inst getBBox] yMin]) / $dbu)}]
  }
}
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core_left [expr {double([$core xMin]) / $dbu}]
set intervals [dict create \
  left   [format "%.3f-%.3f" 0 $die_height] \
  right  [format "%.3f-%.3f" 0 [expr {$array_bottom - 5.0}]] \
  bottom [format "%.3f-%.3f" [expr {$core_left + 10.0}] $die_width] \
  top    [format "%.3f-%.3f" 0 [expr {$die_width / 2}]]]

foreach side {left right bottom top} {
  set_io_pin_constraint -region $side:[dict get $intervals $side] -pin_names [dict get $names $side]
}

# CLOCK PIN
place_pin -pin_name clk -layer M5 -location [list [expr {$core_left + 2.0}] 0] -pin_size {0.024 0.2}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# MACROS BY NAME
# Forwarding copies form the north row and drain copies the row below. Within a row each bank's
# address and data copies stand side by side, even bank to the west.
set rows {
  {u_addr_fwd_even u_data_fwd_even u_addr_fwd_odd u_data_fwd_odd}
  {u_addr_drn_even u_data_drn_even u_addr_drn_odd u_data_drn_odd}
}
set macros [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set wrapper [lindex [split [$inst getName] "./"] 0]
  if {[dict exists $macros $wrapper]} {
    error "macros: two macros in $wrapper"
  }
  dict set macros $wrapper $inst
}
if {[dict size $macros] != 8} {
  error "macros: found [dict size $macros] macros, expected 8"
}

# ARRAY
# Every macro is mirrored (MY) so that its pins face east, into a channel of standard cells that
# holds the hold buffers and the first logic stage. The last channel lies against the core's east
# edge, so no pin edge faces another macro. Each row's origin is rounded down to the 48 nm M4
# pitch, which puts the pins on tracks and keeps the array inside the core.
set pitch_x [expr {8.36 + $::env(LSQ_MACRO_CHANNEL) + 2 * $::env(MACRO_ROWS_HALO_X)}]
set array_left [expr {$core_right - 4 * $pitch_x}]
set row_top $core_top
foreach row $rows {
  set row_bottom [expr {floor(($row_top - 28.0) / 0.048) * 0.048}]
  set column 0
  foreach wrapper $row {
    if {![dict exists $macros $wrapper]} {
      error "macros: no macro in $wrapper"
    }
    set inst [dict get $macros $wrapper]
    set x [expr {$array_left + $column * $pitch_x}]
    place_macro -macro_name [$inst getName] -location [list $x $row_bottom] -orientation MY
    incr column
  }
  set row_top $row_bottom
}

foreach inst [dict values $macros] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macros: %-28s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# TIE CELLS
# The floorplan step gave each of a register file's 64 write-mask pins, which are held high, a tie
# cell of its own (512 of the 575 TIEHI cells in run power3). A tie cell has no load limit, so one
# of them drives all the mask pins of its register file, and the other 63 are removed.
set merged 0
foreach inst [dict values $macros] {
  set kept "NULL"
  foreach iterm [$inst getITerms] {
    if {![string match wmask_in* [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    set ties [lmap driver [$net getITerms] {
      expr {[$driver isOutputSignal] && [string match TIEHI* [[[$driver getInst] getMaster] getName]] ? [$driver getInst] : [continue]}
    }]
    if {[llength $ties] != 1 || [llength [$net getITerms]] != 2} {
      continue
    }
    if {$kept eq "NULL"} {
      set kept $net
      continue
    }
    $iterm disconnect
    $iterm connect $kept
    odb::dbInst_destroy [lindex $ties 0]
    odb::dbNet_destroy $net
    incr merged
  }
}
puts "macros: $merged write-mask tie cells removed"

# The floorplan step put tie cells beside the macros' mask pins while the macros were still at the
# origin. They are left to global placement instead.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}

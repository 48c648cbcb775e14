# POWER-RECOVERY ECO ON THE ROUTED DATABASE
# Cells with timing to spare get the RVT twin of their own size, which draws less internal power and
# leaks less than the LVT and SLVT twins. A twin has the same outline and pins, so no wire changes, and
# the cell area, with it the utilisation of the kept outline, stays as it is. Three sessions of one
# corner each (ECO_STEP), as sign-off times them:
#  swap (slow): every LVT or SLVT register and data cell, and every clock-tree leaf buffer whose
#        registers all arrive at least ECO_CLOCK_GUARD before the latest register of their clock,
#        takes its RVT twin. Then the setup and insertion rounds below, after which each SLVT cell
#        that they gave back tries its LVT twin under the same rounds.
#  slew (typical): each swapped leaf buffer whose register clock pins pass ECO_CLOCK_SLEW is given back.
#  setup (slow): a fresh session, whose constraints measure the port budgets on the changed tree as
#        sign-off does. Setup rounds: each setup path below ECO_SETUP_MARGIN gets its swapped cells
#        back, the leaf buffers of its launching and capturing registers included. Insertion rounds:
#        a swapped leaf whose registers now arrive after the latest register of their clock before
#        the ECO is given back.
#  hold (fast): each hold path below ECO_HOLD_MARGIN gets back its capturing register and that
#        register's leaf buffer, if they were swapped. Slower data cells only add to hold.
# Each session reads and writes ECO_LIST, the swapped cells with their first masters and kinds; the
# latest arrivals before the ECO are kept beside it.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(ECO_LIBS) {
  read_liberty $library
}
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set db [ord::get_db]
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
# set_load in the constraints is only timed right once the wires are annotated again after it.
read_spef $::env(ECO_SPEF)

set corner $::env(ECO_CORNER)
set step $::env(ECO_STEP)
proc worst {side} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}
puts [format "eco_power: %s %s before, worst setup %.1f ps, worst hold %.1f ps" $step $corner [worst max] [worst min]]

# Same outline and pin shapes, so that the wires still land.
proc same_layout {a b} {
  if {[$a getWidth] != [$b getWidth] || [$a getHeight] != [$b getHeight]} {
    return 0
  }
  foreach term [$a getMTerms] {
    set other [$b findMTerm [$term getName]]
    if {$other eq "NULL"} {
      return 0
    }
    set boxes [lsort [lmap pin [$term getMPins] {
      lmap box [$pin getGeometry] { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
    }]]
    set others [lsort [lmap pin [$other getMPins] {
      lmap box [$pin getGeometry] { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
    }]]
    if {$boxes ne $others} {
      return 0
    }
  }
  return 1
}

# The clock-tree buffer that drives an instance's clock pin, or "" when it is none.
proc clock_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        return [[$driver getInst] getName]
      }
    }
  }
  return ""
}

# The rising arrival at each register clock pin that a leaf buffer drives, midway between early and
# late, as the port budgets and the project's clock check count it.
proc leaf_arrivals {leaf clock} {
  set times {}
  set net [[[$::block findInst $leaf] getFirstOutput] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $found $clock]} {
      lappend times [sta::time_sta_ui [lindex [dict values [dict get $found $clock]] 0]]
    }
  }
  return $times
}

set swapped [dict create]
set returned [dict create]
proc give_back {name} {
  if {![dict exists $::swapped $name]} {
    return 0
  }
  lassign [dict get $::swapped $name] master kind
  [$::block findInst $name] swapMaster [$::db findMaster $master]
  dict set ::returned $name [list $master $kind]
  dict unset ::swapped $name
  return 1
}


# The latest register arrival of each clock, register files included.
proc latest_arrivals {} {
  sta::worst_slack_cmd max
  set latest [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    dict for {clock corners} $found {
      set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
      if {![dict exists $latest $clock] || $time > [dict get $latest $clock]} {
        dict set latest $clock $time
      }
    }
  }
  return $latest
}

# The clock of a leaf buffer and the latest arrival at its registers.
proc leaf_latest {leaf clocks} {
  foreach clock $clocks {
    set times [leaf_arrivals $leaf $clock]
    if {[llength $times] > 0} {
      return [list $clock [tcl::mathfunc::max {*}$times]]
    }
  }
  return {}
}

# Swapped cells by kind and by the threshold voltage that they took.
proc count_kinds {} {
  set counts [dict create]
  foreach kind {data register leaf} {
    foreach flavour {R L} {
      dict set counts $kind,$flavour 0
    }
  }
  dict for {name entry} $::swapped {
    regexp {_ASAP7_75t_(\w+)$} [[[$::block findInst $name] getMaster] getName] -> flavour
    dict incr counts [lindex $entry 1],$flavour
  }
  return [join [lmap kind {data register leaf} {
    format "%d %s (%d RVT, %d LVT)" [expr {[dict get $counts $kind,R] + [dict get $counts $kind,L]}] \
      [dict get {data "data cells" register registers leaf "leaf buffers"} $kind] \
      [dict get $counts $kind,R] [dict get $counts $kind,L]
  }] ", "]
}

# Each setup path below the margin gives back its swapped cells, with the launching register's leaf
# buffer among them, and the capturing register's leaf buffer. A path's pins run from its endpoint
# back through the launching register and its clock tree to the clock's source, so the first
# instance on it is the capturing register. Without the capturing leaf the setup session on run
# power7's routed database ended at 15.2 ps instead of 19.0 ps, on input-port paths with no swapped
# cell of their own, so it is kept although a later capture alone would help setup.
proc setup_rounds {margin} {
  for {set round 1} {$round <= 20} {incr round} {
    set back 0
    set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 4 \
                 -slack_max $margin]
    foreach path_end $paths {
      set first 1
      foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port]} {
          set first 0
          continue
        }
        set name [[sta::sta_to_db_inst [$pin instance]] getName]
        incr back [give_back $name]
        if {$first} {
          set first 0
          set inst [$::block findInst $name]
          if {$inst ne "NULL"} {
            set leaf [clock_driver $inst]
            if {$leaf ne ""} {
              incr back [give_back $leaf]
            }
          }
        }
      }
    }
    puts [format "eco_power: setup round %d, %d paths below %.1f ps, %d cells given back, worst setup %.1f ps" \
      $round [llength $paths] $margin $back [worst max]]
    if {$back == 0} {
      break
    }
  }
}

# No register may arrive after the latest register of its clock before the ECO.
proc insertion_rounds {latest} {
  for {set round 1} {$round <= 5} {incr round} {
    set back 0
    sta::worst_slack_cmd max
    dict for {leaf entry} $::swapped {
      if {[lindex $entry 1] ne "leaf"} {
        continue
      }
      set found [leaf_latest $leaf [dict keys $latest]]
      if {[llength $found] == 2 && [lindex $found 1] > [dict get $latest [lindex $found 0]]} {
        incr back [give_back $leaf]
      }
    }
    puts [format "eco_power: insertion round %d, %d leaf buffers given back" $round $back]
    if {$back == 0} {
      break
    }
  }
}

# A weaker twin can push the slew at the pins that it drives past sign-off's limits, 320 ps at data
# pins (the Liberty limit, at SS) and 60 ps at register clock pins (at TT). Each swapped cell of the
# given kinds whose output reaches a pin above the limit (ps) is given back.
proc slew_round {kinds limit} {
  set back 0
  dict for {name entry} $::swapped {
    if {[lindex $entry 1] ni $kinds} {
      continue
    }
    set output [[$::block findInst $name] getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set worst 0.0
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [sta::find_pin [$iterm getName]]
      if {$pin ne "NULL" && $pin ne ""} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$worst > $limit} {
      incr back [give_back $name]
    }
  }
  puts [format "eco_power: slew round, %d %s given back above %.1f ps" $back [join $kinds " and "] $limit]
  return $back
}

if {$step ne "swap"} {
  set list [open $::env(ECO_LIST)]
  foreach line [split [read $list] "\n"] {
    if {$line ne ""} {
      dict set swapped [lindex $line 0] [lrange $line 1 2]
    }
  }
  close $list
  set list [open $::env(ECO_LIST).latest]
  set latest [read $list]
  close $list
}

switch $step {
  swap {
    # LEAVES
    # A leaf buffer drives register clock pins (and perhaps the tree's dummy loads) and nothing else;
    # one that reaches a register file, a clock gate or another buffer is left alone.
    set guard $::env(ECO_CLOCK_GUARD)
    set latest [latest_arrivals]
    dict for {clock time} $latest {
      puts [format "eco_power: %s latest register arrival %.1f ps before" $clock $time]
    }
    set list [open $::env(ECO_LIST).latest w]
    puts $list $latest
    close $list
    set leaves 0
    set early_leaves [dict create]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![regexp {^BUF\w+_ASAP7_75t_(SL|L)$} [$master getName]]} {
        continue
      }
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
        continue
      }
      set registers 0
      set other 0
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set cell [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(SDF|DFF)} $cell]} {
          incr registers
        } elseif {![regexp {^INV} $cell]} {
          incr other
        }
      }
      if {$registers == 0 || $other > 0} {
        continue
      }
      incr leaves
      set found [leaf_latest [$inst getName] [dict keys $latest]]
      if {[llength $found] == 2 && [lindex $found 1] <= [dict get $latest [lindex $found 0]] - $guard} {
        dict set early_leaves [$inst getName] 1
      }
    }
    puts [format "eco_power: %d leaf buffers, %d whose registers arrive %.1f ps or more before the latest" \
      $leaves [dict size $early_leaves] $guard]

    # SWAPS
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} [$master getName] -> base flavour]} {
        continue
      }
      # Fill, decap and tap cells have nothing to time.
      if {[$inst isDoNotTouch] || [regexp {^(ICG|DHL|DLL|ASYNC|TAPCELL|FILLER|DECAP)} $base]} {
        continue
      }
      set output [$inst getFirstOutput]
      if {$output eq "NULL"} {
        continue
      }
      set kind data
      if {[regexp {^(DFF|SDF)} $base]} {
        set kind register
      } elseif {[$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        if {![dict exists $early_leaves [$inst getName]]} {
          continue
        }
        set kind leaf
      }
      set twin [$db findMaster ${base}_ASAP7_75t_R]
      if {$twin eq "NULL" || ![same_layout $master $twin]} {
        continue
      }
      dict set swapped [$inst getName] [list [$master getName] $kind]
      $inst swapMaster $twin
    }
    puts [format "eco_power: swapped %s, worst setup %.1f ps" [count_kinds] [worst max]]
    while {[slew_round {data register} $::env(ECO_DATA_SLEW)] > 0} {}
    setup_rounds $::env(ECO_SETUP_MARGIN)
    insertion_rounds $latest

    # SECOND CHANCE
    # An SLVT cell that was given back tries its LVT twin, under the same rounds.
    set tries 0
    dict for {name entry} $returned {
      lassign $entry master kind
      set inst [$block findInst $name]
      if {[dict exists $swapped $name] || [[$inst getMaster] getName] ne $master
          || ![regexp {^(.*)_ASAP7_75t_SL$} $master -> base]} {
        continue
      }
      set twin [$db findMaster ${base}_ASAP7_75t_L]
      if {$twin eq "NULL" || ![same_layout [$inst getMaster] $twin]} {
        continue
      }
      dict set swapped $name $entry
      $inst swapMaster $twin
      incr tries
    }
    puts [format "eco_power: %d SLVT cells given back try LVT, worst setup %.1f ps" $tries [worst max]]
    while {[slew_round {data register} $::env(ECO_DATA_SLEW)] > 0} {}
    setup_rounds $::env(ECO_SETUP_MARGIN)
    insertion_rounds $latest
  }
  slew {
    while {[slew_round {leaf} $::env(ECO_CLOCK_SLEW)] > 0} {}
  }
  setup {
    setup_rounds $::env(ECO_SETUP_MARGIN)
    insertion_rounds $latest
    setup_rounds $::env(ECO_SETUP_MARGIN)
  }
  hold {
    # HOLD
    set margin $::env(ECO_HOLD_MARGIN)
    for {set round 1} {$round <= 20} {incr round} {
      set back 0
      set paths [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 4 \
                   -slack_max $margin]
      foreach path_end $paths {
        set endpoint [[$path_end vertex] pin]
        if {[$endpoint is_top_level_port]} {
          continue
        }
        set name [[sta::sta_to_db_inst [$endpoint instance]] getName]
        incr back [give_back $name]
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
          set leaf [clock_driver $inst]
          if {$leaf ne ""} {
            incr back [give_back $leaf]
          }
        }
      }
      puts [format "eco_power: hold round %d, %d paths below %.1f ps, %d cells given back, worst hold %.1f ps" \
        $round [llength $paths] $margin $back [worst min]]
      if {$back == 0} {
        break
      }
    }
  }
  default {
    error "eco_power: unknown step $step"
  }
}

puts [format "eco_power: %s %s after, swapped %s, worst setup %.1f ps, worst hold %.1f ps" \
  $step $corner [count_kinds] [worst max] [worst min]]
set list [open $::env(ECO_LIST) w]
dict for {name entry} $swapped {
  puts $list [list $name {*}$entry]
}
close $list
write_db $::env(ECO_OUT)

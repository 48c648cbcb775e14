set block [ord::get_db_block]

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the registers' mean clock arrival, which exists only now. SDC_FILE is
# unset in this stage, so the flow's constraints come under a name of their own.
set ::clock_tree_built 1
source $::env(LSQ_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REGISTERS ON UPPER TREE NETS
# The tree builder leaves a few registers on nets of the upper tree, beside the leaf buffers that
# the net drives. In run release1 u_store_cam.remove_hash[21] stayed on clknet_2_1__leaf_clk_regs
# (172 um of wire, 55 um from its driver) and read 118.3 ps of clock slew at TT against the 60 ps
# limit, and run route9 had two such registers. Each one moves to the nearest leaf buffer's net
# under the same upper net, before the scan chains are ordered by leaf below.
set orphans 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} {
    continue
  }
  set leaves {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match clkbuf_leaf_* [$inst getName]]} {
      lappend leaves $inst
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  if {[llength $leaves] == 0} {
    continue
  }
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $leaf]
      }
    }
    set target [[[lindex $best 1] findITerm Y] getNet]
    $iterm disconnect
    $iterm connect $target
    puts [format "cts_post: register %s moved from %s to %s, %.1f um from its buffer" \
      [[$iterm getInst] getName] [$net getName] [$target getName] \
      [expr {double([lindex $best 0]) / [$block getDbUnitsPerMicron]}]]
    incr orphans
  }
}
puts "cts_post: $orphans registers moved from upper tree nets to leaf nets"
estimate_parasitics -placement

# GATED BRANCHES OF ONE LEAF
# The tree builder splits a gated net of fewer than 200 sinks until a leaf holds at most 15, so a
# 32-register entry gate got a root buffer and four leaf buffers of about eight registers each. A
# gated branch of at most 36 registers within 50 um (width and height together) is driven from its
# root buffer alone, as the sink clusters of the ungated tree already drive up to 30 (92 branches
# within 50 um in run power3). Branches of up to 60 um were taken in runs power4 to power7, and the
# only register clock pins over 60 ps at TT in the routed runs power6 and power7 sat on such branches
# of 51 and 56 um (75.7 ps from a BUFx12 in power7), while the 105 branches within 50 um in power7
# stayed within 54.5 ps.
set collapsed 0
set removed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] in $::held_gates} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set loads [lmap iterm [$gated getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set root [[lindex $loads 0] getInst]
  set root_net [[$root findITerm Y] getNet]
  set leaves {}
  set registers {}
  set simple 1
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set leaf [$iterm getInst]
    if {![string match BUF* [[$leaf getMaster] getName]]} {
      set simple 0
      break
    }
    lappend leaves $leaf
    foreach sink [[[$leaf findITerm Y] getNet] getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      if {[[$sink getMTerm] getName] ne "CLK" || ![regexp {^(DFF|SDF)} [[[$sink getInst] getMaster] getName]]} {
        set simple 0
      }
      lappend registers $sink
    }
  }
  if {!$simple || [llength $leaves] < 2 || [llength $registers] > 36} {
    continue
  }
  set xs [lmap sink $registers { lindex [[$sink getInst] getLocation] 0 }]
  set ys [lmap sink $registers { lindex [[$sink getInst] getLocation] 1 }]
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
  if {$span > 50} {
    continue
  }
  foreach sink $registers {
    $sink disconnect
    $sink connect $root_net
  }
  foreach leaf $leaves {
    set net [[$leaf findITerm Y] getNet]
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $net
    incr removed
  }
  incr collapsed
}
puts "cts_post: $collapsed gated branches driven from their root buffer, $removed leaf buffers removed"
estimate_parasitics -placement

# SCAN CHAINS BY CLOCK LEAF
# The chains were stitched by location before the tree existed, so most links joined flops on
# different leaf nets. A scan link has no logic, and the skew between two leaves became a hold
# miss: in run route7 at least 5,807 of the 8,929 hold buffers stood on scan links alone. Each
# chain keeps its flops, its first and its last flop, and is stitched again so that it visits
# every leaf net's flops in a row, nearest first.
proc chain_flops {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  while {[lsearch -exact [lmap port [$net getBTerms] { $port getName }] "scan_in\[$chain\]"] < 0} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      error "cts_post: scan chain $chain stops at net [$net getName]"
    }
    set cell [[$driver getMaster] getName]
    if {[string match SDFH* $cell]} {
      set flops [linsert $flops 0 $driver]
      set net [[$driver findITerm SI] getNet]
    } elseif {[regexp {^(BUF|INV)} $cell]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "cts_post: scan chain $chain passes through $cell [$driver getName]"
    }
  }
  return $flops
}

proc drop_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

set crossings_before 0
set crossings_after 0
for {set chain 0} {$chain < 16} {incr chain} {
  set flops [chain_flops $chain]
  set leaf [dict create]
  foreach flop $flops {
    dict set leaf $flop [[$flop findITerm CLK] getNet]
  }
  for {set i 1} {$i < [llength $flops]} {incr i} {
    if {[dict get $leaf [lindex $flops $i]] ne [dict get $leaf [lindex $flops [expr {$i - 1}]]]} {
      incr crossings_before
    }
  }
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set rest [dict create]
  foreach flop [lrange $flops 1 end-1] {
    dict set rest $flop [$flop getLocation]
  }
  set order [list $first]
  set current $first
  while {[dict size $rest] > 0} {
    lassign [$current getLocation] current_x current_y
    set best ""
    dict for {flop location} $rest {
      lassign $location x y
      set distance [expr {abs($x - $current_x) + abs($y - $current_y)}]
      if {[dict get $leaf $flop] ne [dict get $leaf $current]} {
        set distance [expr {$distance + 1000000000}]
      }
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $flop]
      }
    }
    set current [lindex $best 1]
    lappend order $current
    dict unset rest $current
  }
  lappend order $last

  for {set i 1} {$i < [llength $order]} {incr i} {
    set flop [lindex $order $i]
    set previous [[[lindex $order [expr {$i - 1}]] findITerm QN] getNet]
    set scan_input [$flop findITerm SI]
    set old [$scan_input getNet]
    if {$old ne $previous} {
      $scan_input disconnect
      $scan_input connect $previous
      drop_unloaded $old
    }
    if {[dict get $leaf $flop] ne [dict get $leaf [lindex $order [expr {$i - 1}]]]} {
      incr crossings_after
    }
  }
  if {[llength [chain_flops $chain]] != [llength $flops]} {
    error "cts_post: scan chain $chain changed length"
  }
}
puts "cts_post: scan links between clock leaf nets, $crossings_before before and $crossings_after after restitching"

# TRUNK
# The flow buffers the long wires from the clk port to the tree's root with BUFx6f. Those stages
# took 98.6 ps at SS to the root in run route7, so they take the strongest SLVT buffer.
set trunk_buffers 0
set net [[$block findBTerm clk] getNet]
while {$net ne "NULL"} {
  set next "NULL"
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match wire* [$inst getName]]} {
      $inst swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
      incr trunk_buffers
      set next [[$inst findITerm Y] getNet]
    }
  }
  set net $next
}
puts "cts_post: $trunk_buffers trunk buffers set to BUFx16f_ASAP7_75t_SL"

# LEAF BUFFERS
# The tree builder leaves a leaf buffer at its branch point, up to 30 um from its sinks, and the
# routed leaf wire then dropped to the lower layers: in run route7 a BUFx12 with an 11 ps output
# slew gave 84 ps at its flops at TT. Each leaf buffer more than 8 um from the centre of its sinks
# is moved there; detailed placement legalises it after the repair below.
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  set leaf 1
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {!$leaf || $count < 2} {
    continue
  }
  set master [$inst getMaster]
  set x [expr {$sum_x / $count - [$master getWidth] / 2}]
  set y [expr {$sum_y / $count - [$master getHeight] / 2}]
  lassign [$inst getLocation] old_x old_y
  if {abs($x - $old_x) + abs($y - $old_y) > 8 * $dbu} {
    $inst setLocation $x $y
    incr moved
  }
}
puts "cts_post: $moved leaf buffers moved to the centre of their sinks"
estimate_parasitics -placement

# LEAF BUFFER SIZES
# Every leaf buffer was a BUFx12, whose own switching is most of the power of a leaf of eight to
# twelve registers. A leaf of at most 12 registers takes BUFx4f and one of at most 20 takes BUFx6f,
# and a leaf whose registers then see more than 60 ps of clock slew at SS goes back one size.
set resized 0
set sizes {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set leaf_size [dict create]
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [[$inst getMaster] getName] ne "BUFx12_ASAP7_75t_SL"} {
    continue
  }
  set count 0
  set other 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      incr count
    } else {
      incr other
    }
  }
  if {$other > 0 || $count == 0 || $count > 20} {
    continue
  }
  set size [expr {$count <= 12 ? 0 : 1}]
  $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $size]]
  dict set leaf_size $inst $size
  incr resized
}
estimate_parasitics -placement
sta::worst_slack_cmd max
set restored 0
dict for {inst size} $leaf_size {
  set slew 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [expr {max($slew, [get_property [sta::find_pin [$iterm getName]] slew_max_rise])}]
    }
  }
  if {$slew > 60} {
    $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]]
    incr restored
  }
}
puts "cts_post: $resized leaf buffers set to BUFx4f or BUFx6f, $restored taken one size up for slew"
estimate_parasitics -placement

# HELD GATES
# Each gate held out of the tree is hung on the clk tree, within reach, where it brings its own
# sinks nearest the registers' mean arrival. A register file's read and write gates share one
# buffer of their own beside them, so that the tree's leaf nets carry no gate load and the buffer's
# size gives a finer step than the tree levels: in run route7 the eight gates of one column shared
# a leaf net, whose 198 ps slew at SS put their macros 37 ps later than placement had estimated.
# The delay behind each hung pin is measured on the root net for every buffer size, and each choice
# is measured again and moved twice if it missed. No two hung pins share a tap, since each one's
# load moves the tap's own arrival. With both corners loaded, the slow corner's figure
# is taken.
proc slow_value {corners} {
  if {[dict exists $corners slow]} {
    return [sta::time_sta_ui [dict get $corners slow]]
  }
  return [sta::time_sta_ui [lindex [dict values $corners] 0]]
}

proc rising_arrival {pin {clock clk}} {
  set arrival [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise 1]
  if {![dict exists $arrival $clock]} {
    error "cts_post: $clock does not reach $pin"
  }
  return [slow_value [dict get $arrival $clock]]
}

# Mean arrival of the sinks behind a hung instance, less the arrival at its own clock input.
proc behind {hung} {
  set block [ord::get_db_block]
  set inst [$block findInst $hung]
  set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  set output [expr {$input eq "CLK" ? "GCLK" : "Y"}]
  set gates [list $inst]
  if {$input eq "A"} {
    set gates {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend gates [$iterm getInst]
      }
    }
  }
  set times {}
  foreach gate $gates {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      set sink [$iterm getInst]
      if {![$iterm isOutputSignal] && [[$sink getMaster] isBlock]} {
        lappend times [rising_arrival [$sink getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  if {[llength $times] == 0} {
    # The divider's sinks lie behind the axi_clk tree.
    foreach pin [sta::all_registers -clock_pins] {
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {[dict exists $arrival axi_clk]} {
        lappend times [slow_value [dict get $arrival axi_clk]]
      }
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times] - [rising_arrival $hung/$input]}]
}

proc hang {hung net} {
  set inst [[ord::get_db_block] findInst $hung]
  set pin [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  $pin connect $net
}

proc update {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# The taps are the buffers of the ungated tree, found from the clk port through buffers alone.
set taps {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend taps $inst
      lappend nets $output
    }
  }
}
sta::worst_slack_cmd max
set mean [slow_value [lindex [::clock_arrival::measure clk] 2]]
set reach [expr {100 * $dbu}]
set root [[[lindex $taps 0] findITerm Y] getNet]
foreach gate $::held_gates {
  hang $gate $root
}

# One buffer for each register file's pair of gates, two rows below the upper gate.
set ::hung {}
set pairs [dict create]
foreach gate $::held_gates {
  set macro 0
  foreach iterm [[[[$block findInst $gate] findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro 1
    }
  }
  if {$macro} {
    dict lappend pairs [lindex [split $gate .] 0] $gate
  } else {
    lappend ::hung $gate
  }
}
set sizes {BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
dict for {unit gates} $pairs {
  lassign [[$block findInst [lindex $gates 0]] getLocation] x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $sizes 0]] clkbuf_macro_$unit]
  set net [odb::dbNet_create $block clknet_macro_$unit]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  foreach gate $gates {
    set pin [[$block findInst $gate] findITerm CLK]
    $pin disconnect
    $pin connect $net
  }
  $buffer setLocation $x [expr {$y - 2 * [[$buffer getMaster] getHeight]}]
  $buffer setPlacementStatus PLACED
  lappend ::hung clkbuf_macro_$unit
}
global_connect
update

# A tap whose wire slew is high slows the hung buffer beyond its root figure, so only taps with a
# slew of at most 40 ps at every sink take part, and a miss is kept as a correction of that tap.
set quiet {}
foreach tap $taps {
  set slew 0
  foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [expr {max($slew, [get_property [sta::find_pin [$iterm getName]] slew_max_rise])}]
    }
  }
  if {$slew <= 40} {
    lappend quiet $tap
  }
}

# The delays behind each hung pin are measured with it on the nearest quiet tap, since a long
# wire from a distant tap would slow its input edge.
set taken {}
foreach name $::hung {
  lassign [[$block findInst $name] getLocation] hung_x hung_y
  set best ""
  foreach tap $quiet {
    lassign [$tap getLocation] x y
    set distance [expr {abs($x - $hung_x) + abs($y - $hung_y)}]
    if {$tap ni $taken && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance $tap]
    }
  }
  hang $name [[[lindex $best 1] findITerm Y] getNet]
  lappend taken [lindex $best 1]
}
update

set delays [dict create]
foreach size $sizes {
  foreach name $::hung {
    if {[string match clkbuf_macro_* $name]} {
      [$block findInst $name] swapMaster [[ord::get_db] findMaster $size]
    }
  }
  update
  foreach name $::hung {
    dict set delays $name $size [behind $name]
  }
}

set corrections [dict create]
set measured [dict create]
for {set pass 1} {$pass <= 3} {incr pass} {
  set taken {}
  set predicted [dict create]
  foreach name $::hung {
    set inst [$block findInst $name]
    lassign [$inst getLocation] hung_x hung_y
    set best ""
    foreach tap $quiet {
      set near 0
      foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $hung_x) + abs($y - $hung_y) <= $reach} {
          set near 1
        }
      }
      if {!$near || $tap in $taken} {
        continue
      }
      dict for {size delay} [dict get $delays $name] {
        set landing [expr {[rising_arrival [$tap getName]/Y] + $delay}]
        if {[dict exists $corrections $name $tap $size]} {
          set landing [expr {$landing + [dict get $corrections $name $tap $size]}]
        }
        set error [expr {abs($landing - $mean)}]
        if {$best eq "" || $error < [lindex $best 0]} {
          set best [list $error $tap $size [expr {$landing - [dict get $delays $name $size]}]]
        }
      }
    }
    if {$best eq ""} {
      error "cts_post: no clk tree net within reach of $name"
    }
    lassign $best error tap size
    hang $name [[$tap findITerm Y] getNet]
    lappend taken $tap
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst swapMaster [[ord::get_db] findMaster $size]
    }
    dict set predicted $name [list $tap $size [expr {[lindex $best 3] + [dict get $delays $name $size]}]]
  }
  update
  foreach name $::hung {
    set inst [$block findInst $name]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set landed [expr {[rising_arrival $name/$input] + [behind $name]}]
    lassign [dict get $predicted $name] tap size expected
    dict set corrections $name $tap $size [expr {$landed - $expected + \
      ([dict exists $corrections $name $tap $size] ? [dict get $corrections $name $tap $size] : 0)}]
    puts [format "cts_post: pass %d, %s (%s) on %s, sinks at %.1f ps against a mean of %.1f ps" \
      $pass $name [[$inst getMaster] getName] [[[$inst findITerm $input] getNet] getName] $landed $mean]
    set error [expr {abs($landed - $mean)}]
    if {![dict exists $measured $name] || $error < [lindex [dict get $measured $name] 0]} {
      dict set measured $name [list $error $tap $size]
    }
  }
}

# Each hung pin goes back to the best of its measured choices.
dict for {name best} $measured {
  lassign $best error tap size
  set inst [$block findInst $name]
  hang $name [[$tap findITerm Y] getNet]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $size]
  }
}
update
foreach name $::hung {
  set inst [$block findInst $name]
  set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  puts [format "cts_post: %s (%s) on %s, sinks at %.1f ps against a mean of %.1f ps" $name \
    [[$inst getMaster] getName] [[[$inst findITerm $input] getNet] getName] \
    [expr {[rising_arrival $name/$input] + [behind $name]}] $mean]
}
puts "cts_post: [llength $::held_gates] held clock gates hung on the tree, [dict size $pairs] through buffers of their own"

# GATED BRANCHES
# The tree builder hangs each gate of the register tree on a leaf net by its own estimate of the
# delay behind the gate, which is coarse. In run release2's tree the gates' clock pins lay between
# 186 and 268 ps at SS and their registers between 262 and 339 ps, against a mean of 302 ps. A gate
# whose registers lie more than the window early gets buffers of its own in front of its clock pin,
# sized to land them nearest the mean, and one that lies late moves up to the net that drives its tap.
proc registers_behind {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $cell]} {
      lappend pins [sta::find_pin [$inst getName]/CLK]
    } elseif {[regexp {^(BUF|INV)} $cell] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend pins {*}[registers_behind [[$inst findITerm Y] getNet]]
    }
  }
  return $pins
}

proc registers_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set total [expr {$total + [slow_value [dict get $arrival clk]]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc chain_gate {gate net flavour stages} {
  set block [ord::get_db_block]
  set pin [$gate findITerm CLK]
  lassign [$gate getLocation] x y
  set previous $net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set name "clkbuf_gate_[incr ::gate_buffers]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_$flavour] $name]
    set output [odb::dbNet_create $block "clknet_gate_$::gate_buffers"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x [expr {$y - ($stage + 1) * [[$buffer getMaster] getHeight]}]
    $buffer setPlacementStatus PLACED
    set previous $output
  }
  $pin disconnect
  $pin connect $previous
}

proc unchain_gate {gate net} {
  set pin [$gate findITerm CLK]
  set current [$pin getNet]
  $pin disconnect
  $pin connect $net
  while {$current ne $net} {
    set driver ""
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $current
    set current $input
  }
}

set window 20.0
set ::gate_buffers 0
set tap_nets [lmap tap $taps { [$tap findITerm Y] getNet }]
set early {}
set late {}
set behind_pins [dict create]
set before [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] in $::held_gates} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net ni $tap_nets} {
    continue
  }
  set pins [registers_behind [[$inst findITerm GCLK] getNet]]
  if {[llength $pins] == 0} {
    continue
  }
  dict set behind_pins $inst $pins
  set landed [registers_mean $pins]
  dict set before $inst [list $net $landed]
  if {$landed < $mean - $window} {
    lappend early $inst
  } elseif {$landed > $mean + $window} {
    lappend late $inst
  }
}
puts [format "cts_post: %d gated branches early and %d late by more than %.0f ps of the mean %.1f ps" \
  [llength $early] [llength $late] $window $mean]

# One buffer of each threshold voltage is measured in front of every early gate, and each gate then
# takes the number of stages and the voltage whose delay lands its registers nearest the mean.
set stage_delay [dict create]
foreach flavour {SL L R} {
  foreach gate $early {
    chain_gate $gate [lindex [dict get $before $gate] 0] $flavour 1
  }
  update
  foreach gate $early {
    dict set stage_delay $gate $flavour \
      [expr {[registers_mean [dict get $behind_pins $gate]] - [lindex [dict get $before $gate] 1]}]
    unchain_gate $gate [lindex [dict get $before $gate] 0]
  }
}
foreach gate $early {
  lassign [dict get $before $gate] net landed
  set best [list [expr {abs($landed - $mean)}] SL 0]
  foreach flavour {SL L R} {
    for {set stages 1} {$stages <= 3} {incr stages} {
      set error [expr {abs($landed + $stages * [dict get $stage_delay $gate $flavour] - $mean)}]
      if {$error < [lindex $best 0]} {
        set best [list $error $flavour $stages]
      }
    }
  }
  if {[lindex $best 2] > 0} {
    chain_gate $gate $net [lindex $best 1] [lindex $best 2]
  }
}

foreach gate $late {
  set net [lindex [dict get $before $gate] 0]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tap [$iterm getInst]
    }
  }
  set upper [[$tap findITerm A] getNet]
  if {$upper ni $tap_nets} {
    continue
  }
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $upper
}
global_connect
update

# A change that did not bring a gate's registers nearer the mean is undone, and so is a move up the
# tree that left the gate's clock pin with more than 40 ps of slew on the longer upper net.
set undone 0
foreach gate [concat $early $late] {
  lassign [dict get $before $gate] net landed
  set now [registers_mean [dict get $behind_pins $gate]]
  set slew [get_property [sta::find_pin [$gate getName]/CLK] slew_max_rise]
  if {abs($now - $mean) >= abs($landed - $mean) || ($gate in $late && $slew > 40)} {
    if {$gate in $early} {
      unchain_gate $gate $net
    } else {
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect $net
    }
    incr undone
    set now $landed
  }
  puts [format "cts_post: gate %s, registers at %.1f ps, before %.1f ps, on %s" [$gate getName] $now $landed \
    [[[$gate findITerm CLK] getNet] getName]]
}
if {$undone > 0} {
  update
}
set placed [llength [lsearch -all [lmap inst [$block getInsts] { $inst getName }] clkbuf_gate_*]]
puts "cts_post: $placed gate buffers placed, $undone changes undone"

# LEAF BALANCE
# The smaller leaf buffers differ more in delay with their load than BUFx12 did, and without dummy
# loads the builder no longer evens out light leaves. In run power3 the leaves' registers lay from
# 34 ps before to 40 ps after the registers' mean at SS, and the worst setup path ended on an early
# leaf. Every leaf that drives registers alone is therefore timed as BUFx4f, BUFx6f and BUFx12, and
# takes the smallest size whose registers land within 8 ps of the mean, or else the one that lands
# nearest, among the sizes that keep its registers' clock slew at SS within 60 ps.
set leaf_sizes {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set leaves [dict create]
update
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $leaf_sizes || [[$inst findITerm Y] getNet] eq "NULL"} {
    continue
  }
  set pins {}
  set other 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set sink [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [[$sink getMaster] getName]]} {
      lappend pins [sta::find_pin [$sink getName]/CLK]
    } else {
      incr other
    }
  }
  if {$other == 0 && [llength $pins] > 0 && ![catch {registers_mean $pins}]} {
    dict set leaves $inst [list $pins $master]
  }
}
set landing [dict create]
foreach size $leaf_sizes {
  dict for {inst entry} $leaves {
    $inst swapMaster [[ord::get_db] findMaster $size]
  }
  update
  dict for {inst entry} $leaves {
    set slew 0
    foreach pin [lindex $entry 0] {
      set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    dict set landing $inst $size [list [registers_mean [lindex $entry 0]] $slew]
  }
}

# The mean is taken over the leaves' registers at the sizes chosen, and the choice is made again
# until it settles.
proc leaf_choice {leaves landing sizes mean} {
  set choice [dict create]
  dict for {inst entry} $leaves {
    set chosen ""
    set nearest ""
    foreach size $sizes {
      lassign [dict get $landing $inst $size] arrival slew
      if {$slew > 60} {
        continue
      }
      set error [expr {abs($arrival - $mean)}]
      if {$chosen eq "" && $error <= 8.0} {
        set chosen $size
      }
      if {$nearest eq "" || $error < [lindex $nearest 1]} {
        set nearest [list $size $error]
      }
    }
    if {$chosen eq ""} {
      set chosen [expr {$nearest eq "" ? [lindex $sizes end] : [lindex $nearest 0]}]
    }
    dict set choice $inst $chosen
  }
  return $choice
}

proc leaf_mean {leaves landing choice} {
  set total 0.0
  set count 0
  dict for {inst entry} $leaves {
    set pins [llength [lindex $entry 0]]
    set total [expr {$total + $pins * [lindex [dict get $landing $inst [dict get $choice $inst]] 0]}]
    incr count $pins
  }
  return [expr {$total / $count}]
}

set before [dict create]
dict for {inst entry} $leaves {
  dict set before $inst [lindex $entry 1]
}
set leaf_mean [leaf_mean $leaves $landing $before]
set spread_before [lmap inst [dict keys $leaves] {
  expr {[lindex [dict get $landing $inst [dict get $before $inst]] 0] - $leaf_mean}
}]
for {set pass 0} {$pass < 4} {incr pass} {
  set choice [leaf_choice $leaves $landing $leaf_sizes $leaf_mean]
  set leaf_mean [leaf_mean $leaves $landing $choice]
}
set counts [dict create]
dict for {inst size} $choice {
  $inst swapMaster [[ord::get_db] findMaster $size]
  dict incr counts [string range $size 0 [string first _ $size]-1]
}
update
set spread_after [lmap inst [dict keys $leaves] { expr {[registers_mean [lindex [dict get $leaves $inst] 0]] - $leaf_mean} }]
puts [format "cts_post: %d leaves balanced (%s), registers' leaf means from %.1f to %.1f ps of the mean before, %.1f to %.1f ps after" \
  [dict size $leaves] $counts [tcl::mathfunc::min {*}$spread_before] [tcl::mathfunc::max {*}$spread_before] \
  [tcl::mathfunc::min {*}$spread_after] [tcl::mathfunc::max {*}$spread_after]]

# CONSTRAINTS ON THE FINISHED TREE
source $::env(LSQ_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CROSSINGS BETWEEN CLK AND AXI_CLK
# With both corners in one session, OpenSTA gives axi_clk the slow corner's latency up to the
# divider at the fast corner too. That shows clk to axi_clk hold misses that no session of one
# corner has, and hides real ones the other way. Hold between the two clocks is left out of repair
# here and judged one corner at a time after each stage.
set_false_path -hold -from [get_clocks clk] -to [get_clocks axi_clk]
set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks clk]

# TIMING REPAIR
# Setup and hold are repaired at both corners with the hold margin from the settings. The scan inputs
# that may take delay cells are chosen here, where both corners are loaded, and the one-corner
# sessions after the tree and global route read the same list. Other endpoints keep BUFx2: hold
# repair put two delay cells on the input path of ld_addr[87] in run power5, ahead of the port
# buffer that also fed an endpoint with no slack for them, and that path lost 74 ps at SS.
set delay_cell_pins {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [$inst findITerm SI] eq "NULL"} {
    continue
  }
  set iterm [$inst findITerm SI]
  if {[$iterm getNet] eq "NULL"} {
    continue
  }
  set slack [get_property [sta::find_pin [$iterm getName]] slack_max]
  if {$slack ne "INF" && $slack >= $::env(LSQ_DELAY_CELL_SLACK)} {
    lappend delay_cell_pins [$iterm getName]
  }
}
set file [open $::env(LSQ_DELAY_CELL_PINS) w]
puts $file [join $delay_cell_pins "\n"]
close $file
source [file join [file dirname [info script]] hold_cells.tcl]
lsq_repair_hold $::env(SETUP_SLACK_MARGIN) repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min

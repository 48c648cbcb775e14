set block [ord::get_db_block]

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on the upper layers, so it is
# sized with the average of M5, M6 and M7, which lie between 12 and 19 ohm/um.
set_wire_rc -clock -layers {M5 M6 M7}

# GATES HELD OUT OF THE TREE
# The tree builder balances every clock gate as a leaf of the register tree. A macro's gate has one
# sink, so the builder pads it with delay buffers up to the flops' latency, and the macro pin then
# lands a gate delay behind them. The divider's gate gets the same, with the axi_clk tree behind it.
# These gates are taken off clk here, each macro gate is put beside its macro's clock pin, and after
# the tree each gate is hung at the tree level that brings its own sinks to the registers' mean.
set ::held_gates {}
foreach inst [$block getInsts] {
  if {![string match *u_icg [$inst getName]]} {
    continue
  }
  set sinks [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] { $iterm getInst }]
  set macros {}
  foreach sink $sinks {
    if {[[$sink getMaster] isBlock]} {
      lappend macros $sink
    }
  }
  if {[llength $macros] == 0 && [$inst getName] ne "u_clock_divider.u_gate.u_icg"} {
    continue
  }
  if {[llength $macros] > 1 || ([llength $macros] == 1 && [llength $sinks] != 2)} {
    error "cts_pre: [$inst getName] drives more than one macro clock pin"
  }
  [$inst findITerm CLK] disconnect
  lappend ::held_gates [$inst getName]

  # The RTL's gate is the smallest. Each held gate drives a long wire or a whole tree, so it takes the
  # x4 cell with the clock buffers' threshold voltage.
  $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]

  if {[llength $macros] == 1} {
    set macro [lindex $macros 0]
    foreach iterm [$macro getITerms] {
      if {[$iterm getNet] eq [[$inst findITerm GCLK] getNet]} {
        set pin [$iterm getBBox]
      }
    }
    set outline [$macro getBBox]
    set gap [expr {2 * [[$inst getMaster] getHeight]}]
    if {[$pin xMin] > ([$outline xMin] + [$outline xMax]) / 2} {
      set x [expr {[$outline xMax] + $gap}]
    } else {
      set x [expr {[$outline xMin] - $gap - [[$inst getMaster] getWidth]}]
    }
    $inst setLocation $x [$pin yMin]
  }
}
puts "cts_pre: [llength $::held_gates] clock gates held out of the tree"

# GATES IN THE TREE
# The RTL's gate, ICGx1 in RVT, took 109 ps at SS from a slow clock edge in run route6 and put the
# MBIST engine's port registers 68 ps behind the registers' mean. The gates that stay in the tree take
# the x2 cell with the clock buffers' threshold voltage, one site wider; placement is legalised after
# the tree is built.
set swapped 0
foreach inst [$block getInsts] {
  if {[string match *u_icg [$inst getName]] && [$inst getName] ni $::held_gates} {
    $inst swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
    incr swapped
  }
}
puts "cts_pre: $swapped clock gates in the tree set to ICGx2_ASAP7_75t_SL"

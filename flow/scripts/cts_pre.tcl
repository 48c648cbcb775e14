set block [ord::get_db_block]

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on the upper layers, so it is
# sized with the average of M5, M6 and M7, which lie between 12 and 19 ohm/um.
set_wire_rc -clock -layers {M5 M6 M7}

# MACRO CLOCK PINS
# The tree builder puts macro clock pins on a tree of their own, balanced apart from the registers.
# Each macro pin is taken off its wrapper's gated net here and put back after the tree, so that the
# macro follows its clock gate, which the tree balances with the other gates.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    set gate ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set gate [list [[$other getInst] getName] [[$other getMTerm] getName]]
      }
    }
    if {$gate eq "" || [llength [$net getITerms]] != 2} {
      error "cts_pre: [$inst getName]/$pin is not driven by a clock gate alone"
    }
    $iterm disconnect
    lappend ::macro_clock_pins [list [$inst getName] $pin {*}$gate]
  }
}
puts "cts_pre: [llength $::macro_clock_pins] macro clock pins held back from the tree"

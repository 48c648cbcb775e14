set block [ord::get_db_block]

# CLOCK WIRE RULES
# The tree builder gives a double-spacing rule to the root net of every subtree, 456 nets of which
# most are short hops from a clock gate up to M5. With those rules the global router reported each
# such hop as a gcell 180 tracks over capacity and never converged. The rule stays on the trunk, the
# nets from the clk port to the output of the tree's root buffer, and is taken off the rest.
set trunk {}
set net [[$block findBTerm clk] getNet]
while {$net ne "NULL"} {
  lappend trunk $net
  set next "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match wire* [[$iterm getInst] getName]]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set net $next
}
lappend trunk [[[$block findInst clkbuf_0_clk] findITerm Y] getNet]
set kept 0
set removed 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  if {$net in $trunk} {
    incr kept
  } else {
    $net setNonDefaultRule NULL
    incr removed
  }
}
puts "grt_pre: rule kept on [llength $trunk] trunk nets ($kept had one), taken off $removed nets"

# HOLD REPAIR
# Global route repairs hold with the flow's margin and BUFx2 alone, which would buffer again every
# scan link between the scan margin and the flow's. Its repair is therefore wrapped, so that the
# scan inputs chosen at the tree step are repaired as they were there.
source [file dirname [info script]]/hold_cells.tcl
if {[info commands ::lsq_flow_repair_timing] eq ""} {
  rename ::repair_timing_helper ::lsq_flow_repair_timing
  proc ::repair_timing_helper {args} {
    lsq_repair_hold $::env(SETUP_SLACK_MARGIN) [list ::lsq_flow_repair_timing {*}$args]
  }
}

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
write_verilog $::env(SCAN_NETLIST)

# CHAIN TRACE
# Each chain is followed back from its scan_out port through buffers, inverters and the SI pins of
# the scanned flops. SDFH has only QN, so every flop inverts as well.
set chains [open $::env(SCAN_CHAINS) w]
set seen [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops 0
  set inversions 0
  while {[lsearch -exact [lmap port [$net getBTerms] { $port getName }] "scan_in\[$chain\]"] < 0} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      error "scan_netlist: chain $chain stops at net [$net getName], which has no driver"
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match SDFH* $cell]} {
      if {[dict exists $seen [$inst getName]]} {
        error "scan_netlist: [$inst getName] is reached twice"
      }
      dict set seen [$inst getName] $chain
      incr flops
      incr inversions
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match BUF* $cell] || [string match HB*xp67_* $cell]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $cell]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan_netlist: chain $chain passes through $cell [$inst getName]"
    }
    if {$net eq "NULL"} {
      error "scan_netlist: chain $chain ends on an unconnected pin of [$inst getName]"
    }
  }
  puts $chains "$chain $flops [expr {$inversions % 2}]"
  puts "scan_netlist: chain $chain has $flops flops and [expr {$inversions % 2 ? "inverts" : "does not invert"}]"
}
close $chains

# EVERY SCANNED FLOP ON A CHAIN
set scanned [llength [lsearch -all [lmap inst [$block getInsts] { [$inst getMaster] getName }] SDFH*]]
if {$scanned != [dict size $seen]} {
  error "scan_netlist: [dict size $seen] of $scanned scanned flops lie on the chains"
}
puts "scan_netlist: $scanned scanned flops on 16 chains"

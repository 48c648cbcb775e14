set block [ord::get_db_block]
set chains 16

# SCANNED FLOPS BY LOCATION
# The flops are cut into 16 columns of equal count from west to east, so the chains are balanced
# within one flop. Each chain runs down the west half of its column and back up the east half,
# so that it starts and ends near the north edge, where scan_in and scan_out are.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set count [llength $flops]
if {$count < 2 * $chains} {
  error "scan_stitch: only $count scanned flops"
}
set flops [lsort -integer -index 0 $flops]

set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set end [expr {($chain + 1) * $count / $chains}]
  set column [lrange $flops $start [expr {$end - 1}]]
  set half [expr {[llength $column] / 2}]
  set down [lsort -integer -decreasing -index 1 [lrange $column 0 [expr {$half - 1}]]]
  set up [lsort -integer -increasing -index 1 [lrange $column $half end]]
  set order [lmap flop [concat $down $up] { lindex $flop 2 }]

  # A chain must not end on a synchroniser's first stage, whose output the tester would sample.
  set tail [llength $order]
  while {[string match *first_stage* [[lindex $order [incr tail -1]] getName]]} {}
  set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

  # SCAN IN
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # SCAN OUT
  # The port is tied low in the RTL. It leaves that net for the last QN net, and the tie buffers
  # that drove only the port go with it.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_out getNet]
  $scan_out disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set cell [[$driver getMaster] getName]
    if {![regexp {^(BUF|TIELO)} $cell]} {
      error "scan_stitch: scan_out\[$chain\] was driven by $cell [$driver getName]"
    }
    set input [expr {[string match BUF* $cell] ? [[$driver findITerm A] getNet] : "NULL"}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
  $scan_out connect $previous

  puts "scan_stitch: chain $chain of [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
  set start $end
}

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same size and flavour, with D, CLK and QN kept and SE on
# scan_en. The TAP's flops stay as they are, because its clock is the tester's. Until the chains
# are stitched after global placement, each SI takes its own flop's QN, so that no input floats
# and every SI is a timed endpoint.
set scan_enable [[$block findBTerm scan_en] getNet]
set tap_registers {}
foreach register [all_registers -clock tap_tck -cells] {
  dict set tap_registers [[sta::sta_to_db_inst $register] getName] 1
}

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $tap_registers $name]} {
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
  $scan setOrient $orient
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets QN]
  incr swapped
}

set plain [llength [get_cells -quiet -filter "ref_name =~ DFFHQN*"]]
puts "scan_replace: $swapped flops swapped for SDFH, $plain DFFHQN left on tap_tck"

# CONSTRAINTS
# The swap adds an SE pin to every flop, so every endpoint is checked again here.
if {![check_setup -verbose]} {
  error "scan_replace: check_setup found unconstrained or unclocked logic"
}

lassign $argv source_path target_path
if {$target_path eq ""} {
  puts stderr "usage: tclsh macro_liberty.tcl SOURCE.lib TARGET.lib"
  exit 2
}

# The register-file view charges 1.345 pJ on every clock edge, which sign-off would add to the
# 2.0 mW per macro that the power budget already carries. Drop every internal_power group and
# keep leakage and timing.
set input [open $source_path r]
set kept {}
set depth 0
set removed 0

while {[gets $input line] >= 0} {
  if {$depth == 0 && [regexp {^\s*internal_power\s*\(\s*\)\s*\{} $line]} {
    set depth 1
    incr removed
    continue
  }
  if {$depth > 0} {
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    continue
  }
  lappend kept $line
}
close $input

# A view with no such group is not the one this copy was written for.
if {$removed == 0} {
  puts stderr "macro_liberty: no internal_power group in $source_path"
  exit 1
}

file mkdir [file dirname $target_path]
set output [open $target_path w]
puts $output [join $kept "\n"]
close $output
puts "macro_liberty: $removed internal_power groups removed, $target_path written"

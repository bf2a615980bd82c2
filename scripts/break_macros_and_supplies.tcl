# plants an unjoined supply pin and, where the level has macros, two overlapping
# macros, and passes only when check_macros_and_supplies refuses the result
source flow/settings.tcl
source flow/common.tcl
open_stage 3_pdn.odb
set block [ord::get_db_block]

set victim [lindex [$block getInsts] 100]
foreach iterm [$victim getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "POWER"} { $iterm disconnect }
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] >= 2} {
  set first [lindex $macros 0]
  set second [lindex $macros 1]
  $second setPlacementStatus PLACED
  $second setLocation [[$first getBBox] xMin] [[$first getBBox] yMin]
}

if {[catch check_macros_and_supplies message]} {
  puts "refused as intended: $message"
  exit 0
}
puts "FAIL: a database with planted faults passed"
exit 1

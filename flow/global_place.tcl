source flow/common.tcl
open_stage 3_pdn.odb

global_placement -timing_driven -routability_driven -density $setting(PLACE_DENSITY)
# timing-driven placement adds buffers, which need their supplies
global_connect
check_macros_and_supplies 0

write_checkpoint 4_gpl.odb
estimate_parasitics -placement
set report [open $build/4_gpl.rpt w]
puts $report [format "setup wns ss   %.1f ps" [worst_slack -max -corner ss]]
puts $report [format "utilization    %.1f %%" [utilization]]
close $report

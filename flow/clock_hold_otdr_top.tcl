# Hold between clk and axi_clk, and at the AXI ports, is repaired here one corner a session,
# where the path through the divider is timed at that corner alone.
source flow/common.tcl
source flow/top.tcl
set corner $::env(CORNER)
open_top_stage 6_cts.odb $corner
set_thread_count $setting(ROUTE_THREADS)
set ::clock_tree_built 1
read_constraints func
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set name [string tolower $corner]
set report [open $build/6_cts.rpt a]
puts $report [format "before %s session: setup wns %.1f ps, hold wns %.1f ps" $corner \
  [worst_slack -max] [worst_slack -min]]

# The fast session sees no setup at SS, so the slow one mends setup before its own hold.
if {$corner eq "SS"} { repair_timing -setup -setup_margin 0 -skip_buffer_removal }
repair_timing -hold -hold_margin $setting(CTS_HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect
check_macros_and_supplies
write_checkpoint 6_cts.odb

estimate_parasitics -placement
puts $report [format "after %s session:  setup wns %.1f ps, hold wns %.1f ps" $corner \
  [worst_slack -max] [worst_slack -min]]
close $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $build/6_cts_hold_$name.rpt

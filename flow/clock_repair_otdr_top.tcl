source flow/common.tcl
source flow/top.tcl
open_top_stage 6_cts_tree.odb
set_thread_count $setting(ROUTE_THREADS)

# repair with the tree's latencies
# The SDC is read again once the tree exists, so that its port budgets count from the mean
# clock arrival at the registers.
# test_mode stays at 0, since with both inputs of the divider's select gate free the
# timer paired a launch through the divider with a capture through the shift input.
set ::clock_tree_built 1
read_constraints func
leave_forwarded_clock_ports
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
# Hold is repaired only where setup keeps its slack, as in the clock tree step; the routed
# ECO repairs what is left.
repair_hold -hold_margin $setting(CTS_HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect
check_macros_and_supplies
write_checkpoint 6_cts.odb

# reports
estimate_parasitics -placement
report_clock_skew > $build/6_cts_skew.rpt
report_checks -path_delay max -corner ss -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $build/6_cts_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $build/6_cts_hold.rpt
set report [open $build/6_cts.rpt w]
puts $report [format "setup wns ss   %.1f ps" [worst_slack -max -corner ss]]
puts $report [format "setup tns ss   %.1f ps" [total_negative_slack -max -corner ss]]
puts $report [format "hold wns ss    %.1f ps" [worst_slack -min -corner ss]]
puts $report [format "hold wns ff    %.1f ps" [worst_slack -min -corner ff]]
puts $report [format "hold tns ff    %.1f ps" [total_negative_slack -min -corner ff]]
close $report

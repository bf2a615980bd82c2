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

# axi_clk reaches the AXI registers in channel c from its select gate in the north strip, over
# about 180 um of trunk. Routed, that trunk came 55 ps later than the placement estimate, and
# the AXI inputs that this session had repaired to +15 ps missed hold by 39.4 ps at FF after
# the routed ECO, which does not time them. Hold from axi_aclk into axi_clk is repaired here
# with CTS_AXI_HOLD_EXTRA more uncertainty; the sign-off constraints keep their own.
set_clock_uncertainty -hold [expr {8 + $setting(CTS_AXI_HOLD_EXTRA)}] \
  -from [get_clocks axi_aclk] -to [get_clocks axi_clk]

# The fast session sees no setup at SS, so the slow one mends setup before its own hold.
if {$corner eq "SS"} { repair_timing -setup -setup_margin 0 -skip_buffer_removal }
repair_hold -hold_margin $setting(CTS_HOLD_MARGIN)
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

source flow/top.tcl
open_top_stage 3_pdn.odb

# global placement
# Rows exist only in the strips and channels, so the top's cells cannot land on a partition.
global_placement -timing_driven -routability_driven -density $setting(PLACE_DENSITY)
global_connect
check_macros_and_supplies 0
write_checkpoint 4_gpl.odb

# scan chains through the top's own flops and the partitions' chains
source flow/scan_stitch.tcl
global_connect

# repair at both corners
# test_mode is left free for the port buffers and the slew repair: held at 0 by case analysis,
# it was skipped by both and reached 963 ps of slew at SS on its way from the south edge to the
# five partitions and the divider's select gate. Timing repair sees it held again, since with
# both inputs of the select gate free the timer pairs a launch through the divider with a
# capture through the shift input.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
buffer_ports
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 0

# legalize
# Repair buffers on the long crossing nets are first dropped over a partition, where no row
# lies. The displacement limit is raised to half a tone's width, so they move to the channels.
detailed_placement -max_displacement {1200 200}
optimize_mirroring
check_placement -verbose
global_connect
check_macros_and_supplies
check_top_constraints func
write_checkpoint 5_dpl.odb
write_verilog $build/5_dpl.v

# timing reports
estimate_parasitics -placement
report_checks -path_delay max -corner ss -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $build/5_dpl_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $build/5_dpl_hold.rpt

set block [ord::get_db_block]
set vt_count [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
  incr cells
  if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt]} { dict incr vt_count $vt }
}

proc worst_setup {args} {
  set paths [find_timing_paths -path_delay max -corner ss -group_path_count 1 {*}$args]
  if {![llength $paths]} { return "none" }
  return [format "%.1f ps" [get_property [lindex $paths 0] slack]]
}

set report [open $build/5_dpl.rpt w]
foreach clock {clk axi_clk axi_aclk} {
  puts $report [format "setup wns ss %-9s %s" $clock [worst_setup -path_group $clock]]
}

# bus segments between the levels
puts $report [format "samples to near tones  %s" [worst_setup -to [get_pins {u_tone0/smp_* u_tone1/smp_*}]]]
puts $report [format "samples to far tones   %s" [worst_setup -to [get_pins {u_tone2/smp_* u_tone3/smp_*}]]]
puts $report [format "near results out       %s" [worst_setup -through [get_pins {u_tone0/res_* u_tone1/res_*}]]]
puts $report [format "far results out        %s" [worst_setup -through [get_pins {u_tone2/res_* u_tone3/res_*}]]]
puts $report [format "results to combiner    %s" [worst_setup -to [get_pins {u_combiner/res*}]]]
puts $report [format "configuration out      %s" [worst_setup -to [get_pins {u_tone*/cfg_* u_combiner/cfg_*}]]]
puts $report [format "setup wns ss           %.1f ps" [worst_slack -max -corner ss]]
puts $report [format "setup tns ss           %.1f ps" [total_negative_slack -max -corner ss]]
puts $report [format "hold wns ff            %.1f ps" [worst_slack -min -corner ff]]
puts $report [format "hold tns ff            %.1f ps" [total_negative_slack -min -corner ff]]
puts $report [format "cells                  %d" $cells]
dict for {vt count} $vt_count {
  puts $report [format "cells %-16s %d (%.1f %%)" ${vt}VT $count [expr {100.0 * $count / $cells}]]
}
puts $report [format "cell area              %.1f um2" [cell_area]]
close $report

# route estimate
# Global routing runs on the session's copy only, for its overflow and a congestion map.
set_global_routing_layer_adjustment $setting(PLACE_ROUTING_LAYERS) 0.25
global_route -allow_congestion -verbose -congestion_report_file $build/5_dpl_congestion.rpt

# picture
# The supply mesh would hide the floorplan at this size, so it is left out.
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/5_dpl.png

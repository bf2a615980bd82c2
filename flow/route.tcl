source flow/common.tcl
set ::clock_tree_built 1
if {[info exists setting(PARTITIONS)]} {
  source flow/top.tcl
  open_top_stage 6_cts.odb
} else {
  open_stage 6_cts.odb
}
set_thread_count $setting(ROUTE_THREADS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# reserved M6 bands
# The top routes its buses over a partition in a third of its height on M6, so the
# partition's own M6 wires stay out of those bands.
if {[info exists setting(PDN_RESERVED_BAND)] && ![info exists setting(PARTITIONS)]} {
  set die [$block getDieArea]
  foreach band [reserved_bands [$die dy] $setting(PDN_RESERVED_BAND) [band_count]] {
    lassign $band low high
    odb::dbObstruction_create $block [$tech findLayer M6] [$die xMin] [expr {[$die yMin] + $low}] \
      [$die xMax] [expr {[$die yMin] + $high}]
  }
}

# global route
set_routing_layers -signal $setting(ROUTE_LAYERS) -clock $setting(ROUTE_CLOCK_LAYERS)
foreach {layer adjustment} $setting(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
# A few overflows left at the SRAM pin channels are left to the detailed router, which has
# the pin-level view; the count is in the congestion report.
set global_args {}
if {[info exists setting(ROUTE_GLOBAL_ARGS)]} { set global_args $setting(ROUTE_GLOBAL_ARGS) }
global_route -congestion_iterations 100 -allow_congestion -verbose {*}$global_args \
  -congestion_report_file $build/7_route_congestion.rpt

# Each global_route call sets its options anew, so the incremental routes after the repairs
# take the first route's arguments too. Without them they fell back to 50 congestion
# iterations, no allowed congestion and no resistance-aware mode: with 97 overflows left in
# the combiner's mean channel, the first ran 40 minutes in its maze routing without an end.
# A level can give them fewer iterations and leave the rest to the detailed router.
set incremental_args [list -congestion_iterations 100 -allow_congestion {*}$global_args]
if {[info exists setting(ROUTE_INCREMENTAL_ITERATIONS)]} {
  set incremental_args [list -congestion_iterations $setting(ROUTE_INCREMENTAL_ITERATIONS) \
    -allow_congestion {*}$global_args]
}

# repair on global-route parasitics
estimate_parasitics -global_routing
set vt [vt_tag [lindex $setting(SYNTH_VT) 0]]
# Extracted wires load the nets more than global-route estimates: one net of 92 loads came out
# at 390 ps of slew against the 320 ps limit. The repair keeps a margin for that.
repair_design -slew_margin $setting(ROUTE_SLEW_MARGIN) -cap_margin $setting(ROUTE_SLEW_MARGIN)
# At the top a buffer left in the middle of a partition lay beyond the legalizer's reach.
if {[info exists setting(PARTITIONS)]} { move_off_partitions {} }
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$incremental_args -congestion_report_file $build/7_route_congestion_repair.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0
# Hold is repaired only where setup keeps its slack, as in the clock tree step; the routed
# ECO repairs what is left.
repair_hold -hold_margin $setting(CTS_HOLD_MARGIN)
if {[info exists setting(PARTITIONS)]} { move_off_partitions {} }
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$incremental_args -congestion_report_file $build/7_route_congestion_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
set report [open $build/7_grt.rpt w]
puts $report [format "setup wns ss   %.1f ps" [worst_slack -max -corner ss]]
puts $report [format "setup tns ss   %.1f ps" [total_negative_slack -max -corner ss]]
puts $report [format "hold wns ss    %.1f ps" [worst_slack -min -corner ss]]
puts $report [format "hold wns ff    %.1f ps" [worst_slack -min -corner ff]]
close $report

# detailed route
detailed_route -output_drc $build/7_route_drc.rpt -or_seed 7 -verbose 1 -droute_end_iter $setting(ROUTE_END_ITERATION)

# fill every row
set fill {}
foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
  foreach vt $setting(SYNTH_VT) { lappend fill ${name}_ASAP7_75t_[vt_tag $vt] }
}
filler_placement $fill
check_placement -verbose
global_connect
check_macros_and_supplies

# The database and DEF are written before extraction, which drops the router's patches.
write_checkpoint 7_route.odb
write_def $build/7_route.def
write_verilog $build/7_route.v

# reports
set report [open $build/7_route.rpt w]
puts $report "router violations  [detailed_route_num_drvs]"
close $report
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/7_route.spef
read_spef -corner ss $build/7_route.spef
read_spef -corner ff $build/7_route.spef
report_checks -path_delay max -corner ss -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $build/7_route_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $build/7_route_hold.rpt
set report [open $build/7_route.rpt a]
puts $report [format "setup wns ss   %.1f ps" [worst_slack -max -corner ss]]
puts $report [format "setup tns ss   %.1f ps" [total_negative_slack -max -corner ss]]
puts $report [format "hold wns ss    %.1f ps" [worst_slack -min -corner ss]]
puts $report [format "hold wns ff    %.1f ps" [worst_slack -min -corner ff]]
puts $report [format "hold tns ff    %.1f ps" [total_negative_slack -min -corner ff]]
close $report

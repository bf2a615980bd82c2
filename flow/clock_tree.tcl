source flow/common.tcl
open_stage 5_dpl.odb
set_thread_count $setting(ROUTE_THREADS)
set block [ord::get_db_block]

# SRAM clocks off the tree
# The builder would give the SRAMs a macro tree of their own, clocked well ahead of the
# registers. Their clock pins rejoin the register tree at its nearest leaf once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm clk]
  lappend sram_pins $iterm
  $iterm disconnect
}

# closing latches by their ports off the tree
# Where SCAN_LATCH_AT_PORT is 1, the latch that closes a chain stands by its scan_out pin but
# was wired to the clock net of the chain's last flop. The builder left such a net, behind a
# clock gate, with a 114 um wire to the latch and 115.8 ps of clock slew at TT against a
# limit of 60 ps. The latch only needs clk in shift mode, where every clock gate is open, so
# it rejoins the nearest leaf of clk itself once the tree is built, as the SRAMs do.
set latch_pins {}
if {[info exists setting(SCAN_LATCH_AT_PORT)] && $setting(SCAN_LATCH_AT_PORT)} {
  foreach inst [$block getInsts] {
    if {![string match scan_lockup_* [$inst getName]]} continue
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net eq "NULL"} continue
    set at_port [llength [$q_net getBTerms]]
    foreach iterm [$q_net getITerms] {
      if {[$iterm isOutputSignal] || $at_port} continue
      set load [$iterm getInst]
      if {![string match BUF* [[$load getMaster] getName]]} continue
      set out [[$load findITerm Y] getNet]
      if {$out ne "NULL" && [llength [$out getBTerms]]} { set at_port 1 }
    }
    if {!$at_port} continue
    set iterm [$inst findITerm CLK]
    lappend latch_pins $iterm
    $iterm disconnect
  }
  if {![llength $latch_pins]} { error "SCAN_LATCH_AT_PORT is 1, but no lockup latch drives a scan_out port" }
}

# tree
# The platform's clock wire estimate is M2-like. The tree is routed on M4 to M6, so its
# buffers are spaced for M5's resistance.
set_wire_rc -clock -layer M5
set vt [vt_tag [lindex $setting(SYNTH_VT) 0]]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_$vt \
  -buf_list [lmap size $setting(CTS_BUFFERS) {format BUFx%s_ASAP7_75t_%s $size $vt}] \
  -sink_clustering_enable -sink_clustering_size $setting(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $setting(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets

# SRAM clocks back on the nearest leaf of clk itself, not of a gated branch
proc leaf_nets {} {
  set leaves {}
  set root [[[ord::get_db_block] findBTerm clk] getNet]
  set stack [list $root]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set flop_loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        # the builder's dummy loads drive nothing
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend stack $output }
      } elseif {[string match SDF* $master]} {
        incr flop_loads
      }
    }
    if {$flop_loads} { lappend leaves $net }
  }
  return $leaves
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
if {[llength $sram_pins] || [llength $latch_pins]} {
  set leaves [leaf_nets]
  foreach iterm [concat $sram_pins $latch_pins] {
    lassign [$iterm getAvgXY] - px py
    set best ""
    set best_distance 1e18
    foreach net $leaves {
      set driver [driver_of $net]
      if {$driver eq ""} continue
      set box [$driver getBBox]
      set distance [expr {abs([$box xMin] - $px) + abs([$box yMin] - $py)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    $iterm connect $best
    puts [format "%s/%s on %s, %.1f um from its buffer" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$best getName] \
      [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
  # The leaves that took an SRAM or a latch have longer wires, which left 83 ps of clock slew
  # at TT on the registers beside the SRAMs against a limit of 60 ps.
  repair_clock_nets
}

# legalize the tree
detailed_placement
global_connect

# repair with the tree's latencies
# The SDC is read again once the tree exists, so that its port budgets count from the mean
# clock arrival at the registers.
set ::clock_tree_built 1
read_constraints func
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
# Hold is repaired only where setup keeps its slack; the routed ECO repairs what is left.
# Allowed to break setup, the combiner's tree step put a 110 ps delay cell on rst_n ahead of
# its whole reset tree for a 5 ps hold miss at one flop, and setup fell to -71.4 ps; without
# that leave it inserted 530 cells in place of 1,417, with hold at FF +11.0 ps and setup
# -23.2 ps.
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
puts $report [format "utilization    %.1f %%" [utilization]]
close $report

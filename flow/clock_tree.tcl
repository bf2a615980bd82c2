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
set cts_args {}
if {[info exists setting(CTS_ARGS)]} { set cts_args $setting(CTS_ARGS) }
set tree_args [list -root_buf BUFx12_ASAP7_75t_$vt \
  -buf_list [lmap size $setting(CTS_BUFFERS) {format BUFx%s_ASAP7_75t_%s $size $vt}] \
  -sink_clustering_enable -sink_clustering_size $setting(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $setting(CTS_CLUSTER_DIAMETER) -repair_clock_nets {*}$cts_args]

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc add_buffer {name size input output x y} {
  global vt
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_$vt] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

if {[info exists setting(CTS_REGIONS)] && $setting(CTS_REGIONS)} {
  # regional trees
  # The combiner's registers lie in two columns, the channel between the mean SRAMs and the
  # strip east of the average SRAMs, with SRAMs between them. One tree over both put its
  # branch points on the macros; the legalized buffers then drove up to 238 um of wire each,
  # and the registers' clock arrivals spread over 282 to 388 ps at SS (placement parasitics)
  # and 240 to 388 ps routed, with the late ones in the corners. Each column gets a tree of
  # its own from a root buffer at its middle, both roots are driven from one hub at the
  # middle of the west column, and the earlier column takes delay buffers at its root.
  set die [$block getDieArea]
  set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set port [$block findBTerm clk]
  set port_net [$port getNet]
  set regions [dict create]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] - px py
    dict lappend regions [expr {$px < $middle_x ? "west" : "east"}] $iterm
  }
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [expr {min([$pin_box yMin], [[$block getCoreArea] yMax] - 2 * [$block getDbUnitsPerMicron])}]
  set trunk_net [clock_net clk_trunk]
  add_buffer clkbuf_port 12 $port_net $trunk_net $pin_x $pin_y
  set region_nets {}
  set region_x [dict create]
  dict for {region iterms} $regions {
    set sum 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] - px py
      set sum [expr {$sum + $px}]
      $iterm disconnect
    }
    dict set region_x $region [expr {round($sum / double([llength $iterms]))}]
  }
  set hub_net [clock_net clk_hub]
  add_buffer clkbuf_hub 16f $trunk_net $hub_net [dict get $region_x west] $middle_y
  set region_roots [dict create]
  dict for {region iterms} $regions {
    set root [clock_net clk_$region]
    foreach iterm $iterms { $iterm connect $root }
    dict set region_roots $region [add_buffer clkbuf_$region 12 $hub_net $root \
      [dict get $region_x $region] $middle_y]
    lappend region_nets [$root getName]
    puts "clock region $region: [llength $iterms] sinks"
  }
  clock_tree_synthesis -clk_nets $region_nets {*}$tree_args

  # region balance
  # Each column is measured by the mean clock arrival of its registers at SS on placement
  # parasitics; the earlier one takes delay buffers between the hub and its root until it is
  # within CTS_BRANCH_TOLERANCE of the later one. The delay of one buffer is learnt from the
  # first round.
  set ::clock_tree_built 1
  read_constraints func
  set_propagated_clock [all_clocks]
  proc region_latencies {} {
    global regions
    detailed_placement
    estimate_parasitics -placement
    set latencies [dict create]
    dict for {region iterms} $regions {
      set sum 0.0
      foreach iterm $iterms {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      }
      dict set latencies $region [expr {$sum / [llength $iterms]}]
    }
    return $latencies
  }
  set report [open $build/6_cts_branches.rpt w]
  set latencies [region_latencies]
  dict for {region latency} $latencies {
    puts $report [format "%-6s %4d sinks %6.1f ps at SS before balance" $region \
      [llength [dict get $regions $region]] $latency]
  }
  set pads 0
  set pad_delay 0.0
  for {set round 1} {$round <= 6} {incr round} {
    set late [tcl::mathfunc::max {*}[dict values $latencies]]
    set added 0
    dict for {region latency} $latencies {
      set need [expr {$late - $latency}]
      if {$need <= $setting(CTS_BRANCH_TOLERANCE)} continue
      set count 1
      if {$pad_delay > 1.0} {
        set count [expr {int($need / $pad_delay)}]
        if {$count == 0 && $need > $pad_delay / 2} { set count 1 }
      }
      if {$count < 1} continue
      set input [[dict get $region_roots $region] findITerm A]
      lassign [$input getAvgXY] - x y
      for {set i 0} {$i < $count} {incr i} {
        set net [$input getNet]
        set pad_net [clock_net clk_${region}_pad[incr pads]]
        $input disconnect
        $input connect $pad_net
        add_buffer clkbuf_${region}_pad$pads 4 $net $pad_net $x $y
      }
      set before $latency
      set added $count
      set latencies [region_latencies]
      set pad_delay [expr {([dict get $latencies $region] - $before) / $count}]
      puts $report [format "round %d: %s takes %d delay buffers, now %.1f ps against %.1f ps" \
        $round $region $count [dict get $latencies $region] $late]
    }
    if {!$added} break
  }
  dict for {region latency} $latencies {
    puts $report [format "%-6s %6.1f ps at SS after balance" $region $latency]
  }
  puts $report "delay buffers: $pads"
  close $report
  unset ::clock_tree_built
} else {
  clock_tree_synthesis {*}$tree_args
}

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
  set sram_buffers 0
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
    if {[lsearch -exact $sram_pins $iterm] >= 0} {
      # Each SRAM's clock pin (25 fF) has a buffer of its own, fed from the input of the
      # nearest leaf's buffer and placed beside the pin. Hung on the leaf itself, the pins made
      # their leaves 35 to 50 ps later than the others, the latest arrivals of the tree.
      set leaf_driver [driver_of $best]
      set sram_net [clock_net clk_[incr sram_buffers]_sram]
      $iterm connect $sram_net
      add_buffer clkbuf_sram_$sram_buffers 8 [[$leaf_driver findITerm A] getNet] $sram_net $px $py
      puts [format "%s/%s on its own buffer beside %s, %.1f um from it" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$leaf_driver getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
      continue
    }
    $iterm connect $best
    puts [format "%s/%s on %s, %.1f um from its buffer" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$best getName] \
      [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
  # The leaves that took an SRAM or a latch have longer wires, which left 83 ps of clock slew
  # at TT on the registers beside the SRAMs against a limit of 60 ps.
  # After the regions' balance the estimator holds parasitics of the nets as they were before
  # the SRAMs rejoined, and the repair refuses them (EST-0104) until they are estimated again.
  if {[info exists region_nets]} { estimate_parasitics -placement }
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

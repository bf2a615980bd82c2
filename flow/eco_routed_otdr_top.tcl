# Repair of the top on its final wires, one mode a session
# The routed ECO judges the nets that its last repair made or moved on placement estimates, and a
# net that crosses a partition is routed round it or over it on M6 and M7 only, so its wire comes
# out up to three times its estimate: run 44 ended with 38 pins over the 320 ps slew limit at SS
# (570 ps at most, inputs of the repair's wire buffers), and hold missed at FF by 4.4 ps in
# functional mode and at SS by 9.2 ps in shift mode, a path that the functional sessions never
# time. Each session reads the routed database with its extracted wires in one mode (MODE) and
# at the corners in CORNERS, and repairs slew, capacitance, setup and hold on them.
#
# A detailed route of the top takes 25 minutes or more however few nets change (13.5 minutes for
# the first pass over 96 nets), so the sessions before the last only place their repair
# (PLACE_ONLY = 1) and save it with the state before the first of them. The session that routes
# takes every net whose pins changed in any of them, extracts again and writes the stage's outputs
# over the old ones. A session with ONLY_IF_MISSING = 1 repairs only if a hold or slew miss is left.
# A session that changes no net leaves the outputs as they are.
source flow/common.tcl
source flow/eco_common.tcl
source flow/top.tcl
set mode $::env(MODE)
set round $::env(ROUND)
set corners {SS FF}
if {[info exists ::env(CORNERS)]} { set corners $::env(CORNERS) }
set place_only [expr {[info exists ::env(PLACE_ONLY)] && $::env(PLACE_ONLY)}]
set only_if_missing [expr {[info exists ::env(ONLY_IF_MISSING)] && $::env(ONLY_IF_MISSING)}]
set ::clock_tree_built 1
load_top_libraries $corners
set saved $build/8_eco_placed_repair
if {[file exists $saved.odb]} {
  read_db $saved.odb
} else {
  read_db $build/8_eco.odb
}
read_constraints $mode
set block [ord::get_db_block]
if {[llength $corners] == 1} {
  # One corner alone times the divided and forwarded clocks right, so nothing is left out: this
  # is the session that repairs hold between clk and axi_clk, where flat timing of run 44 read the
  # combiner's configuration inputs 6.5 ps short at FF while the views passed them.
} elseif {$mode eq "func"} {
  leave_forwarded_clock_ports
} else {
  # The forwarded clock axi_aclk takes the slow corner's latency at the fast one in a session of
  # both corners, so the AXI ports are left to sign-off here as in the functional sessions.
  set_false_path -from [get_ports {s_axi_*}]
  set_false_path -to [get_ports {s_axi_*}]
}
# Hold into a partition
# A partition's timing view takes its input hold checks at an ideal edge as scalars, so the 5%
# late derate on its own clock path is not in them: the view read cfg_noise_recip[91] into the
# combiner at +5.4 ps at FF where flat timing of run 44 read -6.5 ps, with 177 ps of clock path
# inside. Each partition's clock pin gets the constraints' hold uncertainty plus a tenth of the
# partition's mean register latency at the session's binding corner (FF where it is loaded),
# twice the derate on that clock path, which also covers the derate on the data path inside.
set binding [expr {"FF" in $corners ? "FF" : "SS"}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $setting(PARTITIONS)} continue
  set file [open [partition_view $master _$binding.latency]]
  set latency [string trim [read $file]]
  close $file
  set_clock_uncertainty -hold [expr {$setting(ECO_ROUTED_HOLD_UNCERTAINTY) + 0.1 * $latency}] \
    [get_pins [$inst getName]/clk]
}
source $platform_dir/setRC.tcl
set_routing_layers -signal $setting(ROUTE_LAYERS) -clock $setting(ROUTE_CLOCK_LAYERS)
set_dont_use [dont_use_cells]
set_thread_count $setting(ROUTE_THREADS)
set_propagated_clock [all_clocks]
set unit [$block getDbUnitsPerMicron]
foreach corner $corners { read_spef -corner [string tolower $corner] $build/8_eco.spef }

set report [open $build/8_eco_routed.rpt a]
proc slack_line {} {
  global corners
  set line {}
  foreach corner $corners {
    set name [string tolower $corner]
    lappend line [format "%s setup %.1f ps, hold %.1f ps (tns %.1f)" $name [worst_slack -max -corner $name] \
      [worst_slack -min -corner $name] [total_negative_slack -min -corner $name]]
  }
  return "[join $line {; }], slew misses [sta::max_slew_violation_count]"
}
puts $report "round $round, $mode mode at [join $corners { and }], before: [slack_line]"
flush $report
# Setup is not asked here: the flow times the partitions by their views, and read setup at SS
# 44 ps worse than sign-off on run 44.
if {$only_if_missing} {
  set missing [expr {[sta::max_slew_violation_count] > 0}]
  foreach corner $corners {
    if {[worst_slack -min -corner [string tolower $corner]] < 0} { set missing 1 }
  }
  # setup only where it reads right: at SS alone
  if {$corners eq "SS" && [worst_slack -max] < 0} { set missing 1 }
  if {!$missing} {
    puts $report "  no miss left, outputs kept"
    close $report
    exit
  }
}

# Loads for repeaters, chosen on the extracted wires
# Taking a pin off a net and putting it back, as the marking for the incremental route below does,
# drops the net's extracted wires, so that the net then reads as pin loads alone. Run 46 kept 9
# pins over the 320 ps slew limit at SS (436 ps at most): each was on a net with wire in a
# partition's edge margin, marked for routing before this session chose its loads, so none read
# over 240 ps there, while a trial session on run 46 read all nine over 320 ps before marking.
# The loads are therefore chosen here, before any net is marked. Sign-off read nets over the
# partitions' bands up to a third slower than this session's extraction does (a trial on run 45:
# 428 ps at SS where this session listed nothing over 320 ps), so pins are taken from
# ECO_ROUTED_REPEATER_SLEW on.
set repeater_pins {}
if {$mode eq "func" && "SS" in $corners && !$place_only} {
  set_max_transition $setting(ECO_ROUTED_REPEATER_SLEW) [current_design]
  report_check_types -max_slew -violators > $build/8_eco_repeater_slew.rpt
  set_max_transition $setting(ECO_ROUTED_SLEW_LIMIT) [current_design]
  set file [open $build/8_eco_repeater_slew.rpt]
  set text [read $file]
  close $file
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} { lappend repeater_pins $pin }
  }
  set repeater_pins [lsort -unique $repeater_pins]
  puts $report "  [llength $repeater_pins] load pins over [format %.0f $setting(ECO_ROUTED_REPEATER_SLEW)] ps at SS on the extracted wires, before any net is marked"
  flush $report
}

# The state before any change of this stage's sessions: the pins of every net and the placed
# cells with their masters. A session after one that only placed its repair takes it from there.
proc placed_cells {} {
  set placed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { dict set placed [$inst getName] [[$inst getMaster] getName] }
  }
  return $placed
}
if {[file exists $saved.odb]} {
  set file [open $saved.state]
  lassign [read $file] old_pins placed_names
  close $file
} else {
  set old_pins [net_pins]
  set placed_names [placed_cells]
}

# Wires below M5 inside a partition that the net does not connect to
# A partition's abstract leaves its edge open for 0.5 um, so that the top can reach its pins, and
# the router dropped vias there on nets of the top (the ECO found 92 in run 44); sign-off reads
# them as shorts. Such nets of this round are routed once more.
proc into_partitions {nets} {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [list $inst [$inst getBBox]] }
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape_of [odb::dbWirePathShape]
  set found {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set own {}
    foreach iterm [$net getITerms] { lappend own [$iterm getInst] }
    set hit 0
    $iterator begin $wire
    while {!$hit && [$iterator getNextPath $path]} {
      while {!$hit && [$iterator getNextShape $shape_of]} {
        set shape [$shape_of cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni {M1 M2 M3 M4}} continue
        foreach macro $macros {
          lassign $macro inst box
          if {[$shape xMax] > [$box xMin] && [$shape xMin] < [$box xMax] &&
              [$shape yMax] > [$box yMin] && [$shape yMin] < [$box yMax] && $inst ni $own} {
            set hit 1
            break
          }
        }
      }
    }
    if {$hit} { lappend found $net }
  }
  return $found
}

# Partition edges
# A partition's abstract leaves a margin of 0.5 um inside its edge open below M6, so that the top
# can reach its pins, and the router ran long nets of the top along those margins on M2 and M3:
# in a trial on run 44, five nets from wire buffers in channel c to channel a ran 138 um of M2
# along the south edge of u_tone1 and reached 524 ps of slew at SS, which no repair on the
# extracted wires mended. In the session that routes, each margin is closed on M1 to M5 by an
# obstruction of the top, except 1 um around each of the partition's pins, and every net with
# wires below M5 inside a partition that it does not connect to is routed again. The
# obstructions are taken away before the database is written.
proc margin_obstructions {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set unit [$block getDbUnitsPerMicron]
  set inset [expr {round(0.5 * $unit)}]
  set clearance [expr {round(1.0 * $unit)}]
  set made {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set windows {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set pin [$iterm getBBox]
      lappend windows [list [expr {[$pin xMin] - $clearance}] [expr {[$pin yMin] - $clearance}] \
        [expr {[$pin xMax] + $clearance}] [expr {[$pin yMax] + $clearance}]]
    }
    set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
    # each edge's strip, as the span along the edge and the fixed cross span
    set strips [list \
      [list x $x0 $x1 $y0 [expr {$y0 + $inset}]] [list x $x0 $x1 [expr {$y1 - $inset}] $y1] \
      [list y $y0 $y1 $x0 [expr {$x0 + $inset}]] [list y $y0 $y1 [expr {$x1 - $inset}] $x1]]
    foreach strip $strips {
      lassign $strip axis low high cross_low cross_high
      set cuts {}
      foreach window $windows {
        lassign $window wx0 wy0 wx1 wy1
        if {$axis eq "x"} {
          if {$wy1 <= $cross_low || $wy0 >= $cross_high} continue
          lappend cuts [list $wx0 $wx1]
        } else {
          if {$wx1 <= $cross_low || $wx0 >= $cross_high} continue
          lappend cuts [list $wy0 $wy1]
        }
      }
      set start $low
      foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut cut_low cut_high
        if {$cut_low > $start} { lappend pieces($axis) [list $start [expr {min($cut_low, $high)}] $cross_low $cross_high] }
        set start [expr {max($start, $cut_high)}]
      }
      if {$start < $high} { lappend pieces($axis) [list $start $high $cross_low $cross_high] }
    }
    foreach axis {x y} {
      if {![info exists pieces($axis)]} continue
      foreach piece $pieces($axis) {
        lassign $piece along_low along_high cross_low cross_high
        if {$along_high <= $along_low} continue
        foreach name {M1 M2 M3 M4 M5} {
          set layer [$tech findLayer $name]
          if {$axis eq "x"} {
            lappend made [odb::dbObstruction_create $block $layer $along_low $cross_low $along_high $cross_high]
          } else {
            lappend made [odb::dbObstruction_create $block $layer $cross_low $along_low $cross_high $along_high]
          }
        }
      }
      unset pieces($axis)
    }
  }
  return $made
}

# Guides of nets without wires
# An incremental global route reroutes only the nets that change in its own session. Taking a
# pin off and putting it back does not count as a change: on the placed repair's database of the
# build of commit 40abd52, a scratch session that did so, or moved the buffer away and back, got
# "rerouting 0 nets". The last hold buffer of the shift session (net4090, two pins 1.3 um apart
# at the die's south edge) thus came to the session that routes with neither wires nor guides,
# and its second route left it open. Ahead of each detailed route, every net with two pins or
# more that has neither gets guides on M1 to M4 over the gcells of its pins' bounding box.
proc guide_unrouted_nets {} {
  global report
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid_x [[$block getGCellGrid] getGridX]
  set grid_y [[$block getGCellGrid] getGridY]
  set guided {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] ne "NULL" || [llength [$net getGuides]]} continue
    set boxes {}
    foreach iterm [$net getITerms] { lappend boxes [$iterm getBBox] }
    foreach bterm [$net getBTerms] { lappend boxes [$bterm getBBox] }
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    set gx0 [gcell_edge $grid_x $x0 low]; set gx1 [gcell_edge $grid_x $x1 high [$block getDieArea] x]
    set gy0 [gcell_edge $grid_y $y0 low]; set gy1 [gcell_edge $grid_y $y1 high [$block getDieArea] y]
    foreach name {M1 M2 M3 M4} {
      set layer [$tech findLayer $name]
      odb::dbGuide_create $net $layer $layer [odb::new_Rect $gx0 $gy0 $gx1 $gy1] 0
    }
    lappend guided [$net getName]
  }
  if {[llength $guided]} {
    puts $report "  guides over their pins for [llength $guided] nets without wires or guides ([lrange $guided 0 4])"
    flush $report
  }
  return $guided
}

# the gcell line at or below a coordinate (low), or at or above it (high; the die's edge past the last)
proc gcell_edge {lines value side {die ""} {axis x}} {
  set below [lindex $lines 0]
  foreach line $lines {
    if {$line <= $value} { set below $line } else { break }
  }
  if {$side eq "low"} { return $below }
  foreach line $lines {
    if {$line >= $value} { return $line }
  }
  return [expr {$axis eq "x" ? [$die xMax] : [$die yMax]}]
}

remove_fillers
foreach {layer adjustment} $setting(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set obstructions {}
set margin_nets {}
if {!$place_only} {
  set obstructions [margin_obstructions]
  set signal_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    lappend signal_nets $net
  }
  set margin_nets [into_partitions $signal_nets]
  puts $report "  [llength $obstructions] obstructions over the partitions' edge margins, [llength $margin_nets] nets with wires there"
}
# started ahead of the repair, so that it sees every net that the repair makes (see the ECO)
global_route -start_incremental
foreach net $margin_nets {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm eq ""} continue
  $iterm disconnect
  $iterm connect $net
}
set placed [dict create]
dict for {name master} $placed_names {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { dict set placed $inst $master }
}
# Nets that an earlier session of this stage changed are marked by taking one pin of each off and
# putting it back. The incremental route does not count that as a change (see the guides of nets
# without wires below); those nets keep the guides of the session that made them, if any.
if {!$place_only && [file exists $saved.odb]} {
  set new_pins [net_pins]
  set marked 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $old_pins $name] && [dict get $old_pins $name] eq [dict get $new_pins $name]} continue
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} continue
    $iterm disconnect
    $iterm connect $net
    incr marked
  }
  puts $report "  $marked nets of the earlier sessions marked for routing"
}

# clock leaves
# The clock pin slew limit is 60 ps at TT, and TT reads about 0.89 times SS on the top's leaves
# (run 44: 63.3 ps at TT where the flow's extraction gave 71.3 at SS). A leaf whose worst clock
# pin is over ECO_ROUTED_CLOCK_SLEW at SS takes the next driver size, in the functional session
# only, before the hold repair reads the clock arrivals.
set clock_sizes {BUFx4 BUFx8 BUFx12 BUFx16f BUFx24}
set clock_resized 0
if {$mode eq "func" && !$place_only} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} { set driver $inst; continue }
      if {[[$inst getMaster] isBlock]} continue
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {![llength $pin]} continue
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
    if {$driver eq "" || $worst <= $setting(ECO_ROUTED_CLOCK_SLEW)} continue
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(\w+)$} $master -> size vt]} continue
    set next [lindex $clock_sizes [expr {[lsearch -exact $clock_sizes $size] + 1}]]
    if {[lsearch -exact $clock_sizes $size] < 0 || $next eq ""} continue
    replace_cell [$driver getName] ${next}_ASAP7_75t_$vt
    worst_slack -max
    incr clock_resized
    puts $report [format "  clock net %s: worst pin slew %.1f ps at SS, %s to %s" [$net getName] $worst $size $next]
  }
}

# slew and capacitance, setup, hold
# The resizer keeps the extracted wires of every net that it does not change; a net that it
# makes has none until the next round, which the slew margin allows for.
# Repeaters along the channels
# The routed ECO's repair buffers a long net on its straight line, which often crosses a
# partition, and each buffer then moves to the partition's nearest edge: in run 45 a result-bus
# net into the combiner ran between buffers at the two edges of u_tone1, and the router joined
# them along the die's south edge on 139 um of M2 (517 ps of slew at SS), where repair_design on
# the extracted wires changed nothing. Each load pin over the slew limit at SS gets its own chain
# of repeaters from its driver, one every ECO_ROUTED_REPEATER_STEP along the path through the
# channels' centre lines that the clock tree's branches follow (flow/channels_otdr_top.tcl).
source flow/channels_otdr_top.tcl
channel_geometry
proc outside_partitions {x y} {
  set block [ord::get_db_block]
  set step [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
    set distances [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
      [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    switch [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]] {
      0 { set x [expr {[$box xMin] - $step}] }
      1 { set x [expr {[$box xMax] + $step}] }
      2 { set y [expr {[$box yMin] - $step}] }
      3 { set y [expr {[$box yMax] + $step}] }
    }
  }
  return [list $x $y]
}
proc channel_repeaters {pins} {
  global setting report round build
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set step [expr {round($setting(ECO_ROUTED_REPEATER_STEP) * $unit)}]
  set master [[ord::get_db] findMaster $setting(ECO_ROUTED_REPEATER)]
  if {$master eq "NULL"} { error "no master $setting(ECO_ROUTED_REPEATER)" }
  set count 0
  foreach pin $pins {
    set slash [string last / $pin]
    if {$slash < 0} continue
    set name [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set load [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$load eq "NULL"} continue
    set net [$load getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers $iterm }
    }
    if {[llength $drivers] != 1 || [llength [$net getBTerms]]} continue
    lassign [[lindex $drivers 0] getAvgXY] - from_x from_y
    lassign [$load getAvgXY] - to_x to_y
    lassign [outside_partitions $from_x $from_y] from_x from_y
    lassign [outside_partitions $to_x $to_y] to_x to_y
    if {[catch {channel_path $from_x $from_y $to_x $to_y} path]} continue
    lassign $path points length
    set repeats [expr {int($length / $step)}]
    if {$length - $repeats * $step < $step / 3} { incr repeats -1 }
    if {$repeats < 1} continue
    set previous $net
    $load disconnect
    for {set i 1} {$i <= $repeats} {incr i} {
      lassign [point_along $points [expr {$i * $step}]] x y
      incr count
      set buffer [odb::dbInst_create $block $master "channel_repeater_${round}_$count"]
      set next [odb::dbNet_create $block "channel_repeater_net_${round}_$count"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $next
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set previous $next
    }
    $load connect $previous
    puts $report [format "  %s: %.1f um through the channels, %d repeaters" $pin [expr {$length / double($unit)}] $repeats]
  }
  return $count
}

# Reset synchronizers
# Global placement pulls each reset synchronizer's first stage to its port, 87 and 105 um from
# the second stage, with a repair buffer between the two, and the tree builder left the first
# stage of u_axi_sync on a branch net 87 um from that net's other loads: 64.0 ps of clock slew at
# TT (limit 60) in the build of commit 17fecc8. In the session that routes, each first stage is
# moved beside its second stage onto the second's clock net and drives its D pin directly, and
# the port's net to it gets a repeater halfway along the channels.
proc join_synchronizer {name} {
  global setting placed report round
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set first [$block findInst $name.u_first]
  set second [$block findInst $name.u_second]
  if {$first eq "NULL" || $second eq "NULL"} { error "no synchronizer $name" }
  lassign [$first getLocation] first_x first_y
  lassign [$second getLocation] x y
  set output [[$first findITerm QN] getNet]
  set clock [[$second findITerm CLK] getNet]
  if {[[$second findITerm D] getNet] eq $output && [[$first findITerm CLK] getNet] eq $clock &&
      abs($first_x - $x) + abs($first_y - $y) < 5 * $unit} return
  # stages that placement left close together keep their places and any hold cell between them
  set distance [expr {abs($first_x - $x) + abs($first_y - $y)}]
  if {$distance < $setting(ECO_ROUTED_SYNCHRONIZER_NEAR) * $unit} {
    puts $report [format "  %s: first stage %.1f um from the second, left in place" $name [expr {$distance / double($unit)}]]
    return
  }

  # buffers between the stages
  set removed 0
  while {[set between [[$second findITerm D] getNet]] ne $output} {
    set driver ""
    foreach iterm [$between getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [llength [$between getITerms]] != 2 ||
        ![string match BUF* [[$driver getMaster] getName]]} {
      error "$name: [$between getName] between its stages is not one buffer's output"
    }
    set upstream [[$driver findITerm A] getNet]
    [$second findITerm D] disconnect
    dict unset placed $driver
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $between
    [$second findITerm D] connect $upstream
    incr removed
  }

  # first stage beside the second
  set old_clock [[$first findITerm CLK] getNet]
  if {$old_clock ne $clock} {
    [$first findITerm CLK] disconnect
    [$first findITerm CLK] connect $clock
  }
  dict unset placed $first
  $first setOrient [$second getOrient]
  $first setLocation [expr {$x - [[$first getMaster] getWidth]}] $y
  $first setPlacementStatus PLACED

  # repeater on the port's net
  set load [$first findITerm D]
  set net [$load getNet]
  set source ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set source $iterm }
  }
  if {$source eq "" || [llength [$net getBTerms]]} { error "$name: [$net getName] has no driving cell" }
  lassign [$source getAvgXY] - from_x from_y
  lassign [outside_partitions $from_x $from_y] from_x from_y
  lassign [outside_partitions $x $y] to_x to_y
  lassign [channel_path $from_x $from_y $to_x $to_y] points length
  lassign [point_along $points [expr {$length / 2}]] repeater_x repeater_y
  set master [[ord::get_db] findMaster $setting(ECO_ROUTED_REPEATER)]
  set repeater [odb::dbInst_create $block $master "synchronizer_repeater_${round}_[string map {. _} $name]"]
  set repeated [odb::dbNet_create $block "synchronizer_net_${round}_[string map {. _} $name]"]
  $load disconnect
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $repeated
  $load connect $repeated
  $repeater setLocation $repeater_x $repeater_y
  $repeater setPlacementStatus PLACED
  puts $report [format "  %s: first stage moved %.1f um beside the second, %d buffers between them removed, clock %s to %s, %.1f um from its driver with a repeater halfway" \
    $name [expr {(abs($first_x - $x) + abs($first_y - $y)) / double($unit)}] $removed \
    [$old_clock getName] [$clock getName] [expr {$length / double($unit)}]]
}

# Shift mode repairs hold only, since its setup has a 10 ns period, and so does a session at FF
# alone, which sees no setup at SS: its margin (HOLD_MARGIN) is kept small, because on a path
# from the axi_clk registers into clk, whose hold is timed right only in a session of one
# corner, a 15 ps margin at FF took two HB4xp67 and cost 118 ps of setup at SS. A session at SS
# alone mends setup first, as the clock tree step's does.
set slew_margin $setting(ECO_ROUTED_SLEW_MARGIN)
set hold_margin $setting(ECO_ROUTED_HOLD_MARGIN)
if {[info exists ::env(HOLD_MARGIN)]} { set hold_margin $::env(HOLD_MARGIN) }
set full [expr {$mode eq "func" && [llength $corners] > 1}]
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups]} { set_false_path -setup -from $lockups }
set repeaters 0
if {$mode eq "func" && "SS" in $corners && !$place_only} {
  foreach synchronizer {u_reset.u_axi_sync u_reset.u_block_sync} { join_synchronizer $synchronizer }
  set repeaters [channel_repeaters $repeater_pins]
  puts $report "  $repeaters repeaters along the channels on nets over the slew limit"
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
}
if {$mode eq "func" && "SS" in $corners} {
  repair_timing -setup -setup_margin $setting(ECO_SETUP_MARGIN) -skip_gate_cloning -skip_buffer_removal
}
repair_hold -hold_margin $hold_margin
if {$full} { repair_hold -hold_margin 0 -allow_setup_violations }
set moved [move_off_partitions $placed]
set locked {}
dict for {inst master} $placed {
  if {[[$inst getMaster] getName] eq $master} { lappend locked $inst }
}
foreach inst $locked { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set new_pins [net_pins]
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $old_pins $name] && [dict get $old_pins $name] eq [dict get $new_pins $name]} continue
  lappend touched $net
}
puts $report "  $clock_resized clock drivers resized, $moved new cells moved off the partitions, [llength $touched] nets changed"
flush $report
if {$place_only} {
  # the repair so far, placed and legal, with the state before the first session
  if {[llength $touched]} {
    write_db $saved.odb
    set file [open $saved.state w]
    puts $file [list $old_pins $placed_names]
    close $file
    puts $report "  placed repair saved for the next session"
  }
  close $report
  exit
}
foreach net $margin_nets {
  if {$net ni $touched} { lappend touched $net }
}
if {![llength $touched]} {
  puts $report "  no net changed, outputs kept"
  close $report
  exit
}

foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $build/8_eco_routed_congestion.rpt
guide_unrouted_nets
detailed_route_with_retries 8_eco_routed "  "
set again [into_partitions $touched]
if {[llength $again]} {
  global_route -start_incremental
  foreach net $again { odb::dbWire_destroy [$net getWire] }
  global_route -end_incremental -congestion_report_file $build/8_eco_routed_congestion_again.rpt
  guide_unrouted_nets
  detailed_route_with_retries 8_eco_routed "  "
}
set left [into_partitions $touched]
foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
# Any that are left are named here, and sign-off's trace of the GDS judges them.
puts $report "  [llength $touched] nets routed again, [llength $again] of them twice for wires below M5 in a partition, [llength $left] left there ([lmap net [lrange $left 0 4] {$net getName}]), router violations [detailed_route_num_drvs]"

set open {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend open [$net getName] }
}
if {[llength $open]} { error "[llength $open] nets have no wires: [lrange $open 0 9]" }

set fill {}
foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
  foreach vt $setting(SYNTH_VT) { lappend fill ${name}_ASAP7_75t_[vt_tag $vt] }
}
filler_placement $fill
check_placement -verbose
global_connect
check_macros_and_supplies

# written before extraction, as in the ECO
write_checkpoint 8_eco.odb
write_def $build/8_eco.def
write_verilog $build/8_eco.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/8_eco.spef
foreach corner $corners { read_spef -corner [string tolower $corner] $build/8_eco.spef }
file delete -force $saved.odb $saved.state
puts $report "round $round, $mode mode, after: [slack_line]"
close $report
# the reports of the corners that this session has loaded
if {"SS" in $corners} {
  report_checks -path_delay max -corner ss -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $build/8_eco_setup.rpt
  report_checks -path_delay min -corner ss -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $build/8_eco_hold_ss.rpt
}
if {"FF" in $corners} {
  report_checks -path_delay min -corner ff -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $build/8_eco_hold.rpt
}
report_check_types -max_slew -violators > $build/8_eco_slew.rpt

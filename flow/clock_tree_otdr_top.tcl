# The tree is built and balanced in a session of the slow corner alone: with both corners
# loaded, the mean latency of the axi_clk registers at SS read 528 ps where a session of SS
# alone gave 605 ps.
source flow/common.tcl
source flow/top.tcl
open_top_stage 5_dpl.odb SS
set_thread_count $setting(ROUTE_THREADS)
set block [ord::get_db_block]
set vt [vt_tag [lindex $setting(SYNTH_VT) 0]]
set unit [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  return $loads
}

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

# floorplan regions and the channels' centre lines (flow/channels_otdr_top.tcl)
# The top's registers lie in the strips and channels around the partitions, so each region
# gets a tree of its own.
source flow/channels_otdr_top.tcl
channel_geometry

# branches off the builder's trees
# The builder's macro balancing counts a partition's insertion delay the wrong way round: it
# put 13 delay buffers (320 ps) ahead of the partitions, which clocked their registers 500 ps
# after the top's. The clock divider sat on a leaf, so axi_clk began 350 ps after the clk
# port. The partitions and the divider get branches of their own, which are balanced against
# the register trees below.
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $setting(PARTITIONS)} continue
  set iterm [$inst findITerm clk]
  dict set partition_pins [$inst getName] $iterm
  $iterm disconnect
}
set select [$block findInst u_clock_divider.u_clock_select]
set divider [driver_of [[$select findITerm B1] getNet]]
if {[string match INV* [[$divider getMaster] getName]]} {
  set divider [driver_of [[$divider findITerm A] getNet]]
}
if {![regexp {^(SDF|DFF)} [[$divider getMaster] getName]]} {
  error "clock divider flop not found behind [$select getName]/B1"
}
set divider_pins [list [$divider findITerm CLK] [$select findITerm A1]]
foreach iterm $divider_pins { $iterm disconnect }

# trunk from the pin to the hub
set port [$block findBTerm clk]
set port_net [$port getNet]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set pin_x [$pin_box xMin]
set pin_y [expr {max([$pin_box yMin], [[$block getCoreArea] yMin])}]
set register_loads [loads_of $port_net]
set pin_net [clock_net clk_pin]
add_buffer clkbuf_port 12 $port_net $pin_net $pin_x $pin_y
set hub_net [clock_net clk_hub]
add_buffer clkbuf_hub 12 $pin_net $hub_net $hub_x $hub_y

# region roots
# clk reaches its regions from the hub through one common head, and axi_clk from the select
# gate, so that paths between regions share the balancing delay of their clock.
set branches [dict create]
set registers_net [clock_net clk_registers]
# The hub's branches drive 80 to 150 um of wire each. With BUFx12 drivers the routed branches
# of the registers and of the far tones reached 110 to 160 ps of slew at SS (limit 60), and the
# ECO's upsizing to BUFx16f then moved the partitions' clock arrivals after the hold repair had
# balanced against them: hold at FF went from +13.6 to -22.0 ps (run 38). The drivers are
# BUFx16f from the start, so the balance below already measures them.
set trunk_size 16f
dict set branches registers [add_buffer clkbuf_registers $trunk_size $hub_net $registers_net $hub_x $hub_y]
set axi_net [[$select findITerm Y] getNet]
set axi_loads [loads_of $axi_net]
lassign [[$select findITerm Y] getAvgXY] - select_x select_y
set region_nets {}
set sink_region [dict create]
foreach {clock net loads x y} [list clk $registers_net $register_loads $hub_x $hub_y \
  axi_clk $axi_net $axi_loads $select_x $select_y] {
  set by_region [dict create]
  foreach iterm $loads {
    lassign [$iterm getAvgXY] - px py
    dict lappend by_region [region_of $px $py] $iterm
  }
  dict for {region iterms} $by_region {
    set root [clock_net ${clock}_$region]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $root
      dict set sink_region [[$iterm getInst] getName] ${clock}_$region
    }
    dict set branches ${clock}_$region [add_buffer clkbuf_${clock}_$region 12 $net $root $x $y]
    lappend region_nets [$root getName]
    puts "clock region ${clock}_$region: [llength $iterms] sinks"
  }
}

# register trees
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets $region_nets -root_buf BUFx12_ASAP7_75t_$vt \
  -buf_list [lmap size $setting(CTS_BUFFERS) {format BUFx%s_ASAP7_75t_%s $size $vt}] \
  -sink_clustering_enable -sink_clustering_size $setting(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $setting(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets

# long leaves
# The builder's clusters do not always keep to their diameter: in run 44 one leaf of channel a
# drove 21 clock pins spread over 110 um of the channel, from y = 17 to 127 um, and its
# farthest pins reached 71 ps of slew at SS after routing (63 ps at TT, limit 60) with a
# BUFx12, and 65 with a BUFx16f. A leaf whose pins and driver span more than CTS_LEAF_SPAN
# along its longer side is cut, in the order of its pins along that side, into groups that
# each span at most CTS_LEAF_SPAN. The group nearest the driver keeps it, moved to the group's
# centre, and each other group gets a copy of the driver at its own centre, on the driver's
# input net.
# The forwarded clock's output buffer makes the builder split axi_clk's north region into a
# macro tree and a register tree, and the register tree is an H-tree without clusters, whose
# leaves are named clknet_<level>_<index>__leaf_*. In run 64 one such leaf had its driver at
# x = 94 um and its 15 pins from 140 to 176 um, and they reached 97 ps of slew at TT.
set leaf_span [expr {round($setting(CTS_LEAF_SPAN) * $unit)}]
set leaf_copies 0
foreach net [$block getNets] {
  if {![string match clknet_*leaf_* [$net getName]]} continue
  set driver [driver_of $net]
  if {$driver eq ""} continue
  set sinks {}
  foreach iterm [loads_of $net] {
    lassign [$iterm getAvgXY] - x y
    lappend sinks [list $iterm $x $y]
  }
  if {[llength $sinks] < 2} continue
  lassign [[$driver findITerm Y] getAvgXY] - driver_x driver_y
  set xs [concat [lmap sink $sinks {lindex $sink 1}] $driver_x]
  set ys [concat [lmap sink $sinks {lindex $sink 2}] $driver_y]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($dx, $dy) <= $leaf_span} continue
  set axis [expr {$dx > $dy ? 1 : 2}]
  set groups {}
  set group {}
  set start ""
  foreach sink [lsort -integer -index $axis $sinks] {
    set position [lindex $sink $axis]
    if {$start ne "" && $position - $start > $leaf_span} {
      lappend groups $group
      set group {}
      set start ""
    }
    if {$start eq ""} { set start $position }
    lappend group $sink
  }
  lappend groups $group
  set centres {}
  set nearest 0
  set nearest_distance ""
  foreach members $groups index [lsearch -all $groups *] {
    set cx [expr {round([tcl::mathop::+ {*}[lmap sink $members {lindex $sink 1}]] / double([llength $members]))}]
    set cy [expr {round([tcl::mathop::+ {*}[lmap sink $members {lindex $sink 2}]] / double([llength $members]))}]
    lappend centres [list $cx $cy]
    set distance [expr {abs($cx - $driver_x) + abs($cy - $driver_y)}]
    if {$nearest_distance eq "" || $distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
  }
  if {![regexp {^BUFx(\w+)_ASAP7} [[$driver getMaster] getName] -> size]} continue
  set input [[$driver findITerm A] getNet]
  foreach members $groups centre $centres index [lsearch -all $groups *] {
    lassign $centre cx cy
    if {$index == $nearest} {
      $driver setLocation $cx $cy
      continue
    }
    incr leaf_copies
    set copy_net [clock_net "[$net getName]_part$index"]
    foreach sink $members {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    add_buffer "[$driver getName]_part$index" $size $input $copy_net $cx $cy
  }
  puts [format "leaf %s: %d pins over %.1f um, cut into %d groups" [$net getName] [llength $sinks] \
    [expr {max($dx, $dy) / double($unit)}] [llength $groups]]
}
puts "leaf copies: $leaf_copies"

# divider and partition branches
# The divider's branch ends in a buffer beside the divider flop, as a partition's does at its
# pin: driven from the hub alone, the 94 um to the flop in the north strip reached 126.5 ps of
# clock slew at TT (limit 60). Moving the flop and its select gate to the hub instead put
# axi_clk's north region 100 ps later and the hub's other branches took delay buffers to match.
set divider_net [clock_net clk_divider]
foreach iterm $divider_pins { $iterm connect $divider_net }
lassign [[$divider findITerm CLK] getAvgXY] - divider_x divider_y
set divider_trunk [clock_net clk_divider_trunk]
add_buffer clkbuf_divider_pin 12 $divider_trunk $divider_net $divider_x $divider_y
dict set branches divider [add_buffer clkbuf_divider $trunk_size $hub_net $divider_trunk $hub_x $hub_y]

# Each partition's branch ends in a buffer just outside the partition's clock pin.
dict for {name iterm} $partition_pins {
  lassign [$iterm getAvgXY] - px py
  set box [[$iterm getInst] getBBox]
  set step [expr {2 * $unit}]
  set distances [list [expr {$px - [$box xMin]}] [expr {[$box xMax] - $px}] \
    [expr {$py - [$box yMin]}] [expr {[$box yMax] - $py}]]
  switch [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]] {
    0 { set px [expr {[$box xMin] - $step}] }
    1 { set px [expr {[$box xMax] + $step}] }
    2 { set py [expr {[$box yMin] - $step}] }
    3 { set py [expr {[$box yMax] + $step}] }
  }
  set end_net [clock_net clk_${name}_pin]
  $iterm connect $end_net
  set trunk [clock_net clk_$name]
  add_buffer clkbuf_${name}_pin 12 $trunk $end_net $px $py
  dict set branches $name [add_buffer clkbuf_$name $trunk_size $hub_net $trunk $hub_x $hub_y]
}
# trunk repeaters
# A branch from the hub or from the select gate to a region's root, a partition's pin buffer or
# the divider was one net, estimated as a straight line. Routed, the west region's branch went
# round the combiner through channel a and the north strip, about 250 um for an estimate of
# 80, and its registers were clocked 50 ps after the mean (port skew 51.2 ps, limit 50, run
# 44); the far tones' branches, 268 um unbuffered, reached 227 ps of slew at SS. Each branch
# now follows the channels' centre lines (channel a, channel b, channel c, the west and north
# strips) from its driver to its end, with a BUFx12 every CTS_TRUNK_STEP along that path, so
# that placement estimates see the wire that the router will draw.
set trunk_step [expr {round($setting(CTS_TRUNK_STEP) * $unit)}]
set trunk_nets [list $registers_net $axi_net [$block findNet clk_divider_trunk]]
dict for {name iterm} $partition_pins { lappend trunk_nets [$block findNet clk_$name] }
# A region's root buffer goes beside the root of the region's tree, so that the trunk, not the
# tree, carries the distance.
foreach net [list $registers_net $axi_net] {
  foreach load [loads_of $net] {
    set root_net [[[$load getInst] findITerm Y] getNet]
    set tree_root [lindex [loads_of $root_net] 0]
    if {[llength [loads_of $root_net]] != 1} continue
    lassign [$tree_root getAvgXY] - x y
    [$load getInst] setLocation $x $y
  }
}
set trunk_count 0
foreach net $trunk_nets {
  set driver [driver_of $net]
  lassign [[$driver findITerm Y] getAvgXY] - from_x from_y
  foreach load [loads_of $net] {
    lassign [$load getAvgXY] - to_x to_y
    lassign [channel_path $from_x $from_y $to_x $to_y] points length
    set count [expr {int($length / $trunk_step)}]
    if {$length - $count * $trunk_step < $trunk_step / 3} { incr count -1 }
    if {$count < 1} continue
    set branch [[$load getInst] getName]
    set previous $net
    $load disconnect
    for {set i 1} {$i <= $count} {incr i} {
      lassign [point_along $points [expr {$i * $trunk_step}]] x y
      set next [clock_net clk_trunk_${branch}_$i]
      add_buffer clkbuf_trunk_${branch}_$i 12 $previous $next $x $y
      set previous $next
    }
    $load connect $previous
    incr trunk_count $count
    puts [format "trunk to %s: %.1f um through %d corners, %d repeaters" $branch \
      [expr {$length / double($unit)}] [expr {[llength $points] - 2}] $count]
  }
}
puts "trunk repeaters: $trunk_count"

repair_clock_nets

# branch balance
# Every branch is measured at SS on placement parasitics. A region is measured by the mean
# latency of its registers, the clk and axi_clk branches by the mean over all their
# registers, and a partition by the arrival at its pin plus the mean register latency that
# its view reports. First the regions of each clock are brought to the latest of them, then
# the branches at the hub. An early branch takes delay buffers at its head. In shift mode the
# select gate passes clk from A1 and skips the divider flop, so A1 takes delay buffers of its
# own until the axi_clk registers see the same latency in both modes.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

proc branch_latencies {} {
  global partition_pins divider sink_region
  detailed_placement
  estimate_parasitics -placement
  set latencies [dict create]
  dict set latencies registers [mean_clock_arrival clk ss]
  dict set latencies divider [mean_clock_arrival axi_clk ss]
  set_case_analysis 1 [get_ports test_mode]
  dict set latencies shift [mean_clock_arrival axi_clk ss]
  set_case_analysis 0 [get_ports test_mode]
  worst_slack -max

  set sums [dict create]
  set divider_clock "[$divider getName]/CLK"
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      if {[get_full_name $pin] eq $divider_clock} continue
      set name [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $pin]]]
      if {![dict exists $sink_region $name]} { error "register $name is on no region tree" }
      dict lappend sums [dict get $sink_region $name] [sta::time_sta_ui [dict get $corners ss]]
    }
  }
  dict for {key values} $sums {
    dict set latencies $key [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }

  dict for {name iterm} $partition_pins {
    set inst [$iterm getInst]
    set pin [sta::find_pin "[$inst getName]/clk"]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set file [open [partition_view [[$inst getMaster] getName] _SS.latency]]
    set inside [string trim [read $file]]
    close $file
    dict set latencies $name [expr {[sta::time_sta_ui [dict get $arrival clk ss]] + $inside}]
  }
  dict for {branch latency} $latencies {
    if {$latency <= 0.0} { error "branch $branch has no clock latency" }
  }
  return $latencies
}

set pads 0
proc insert_pad {branch input count} {
  global pads
  lassign [$input getAvgXY] - x y
  for {set i 0} {$i < $count} {incr i} {
    set net [$input getNet]
    set index [incr pads]
    set pad_net [clock_net clk_${branch}_pad$index]
    $input disconnect
    $input connect $pad_net
    add_buffer clkbuf_${branch}_pad$index 4 $net $pad_net $x $y
  }
}

# Each group is brought to the latency that its latest member had at the start, or to that of
# a named branch. The delay of one buffer is learnt from each branch's rounds so far, and a
# branch approaches its target from below, since a buffer too many cannot be taken back.
proc balance {groups} {
  global branches select setting latencies report
  set targets [dict create]
  foreach {name members reference} $groups {
    if {$reference eq ""} {
      set target [tcl::mathfunc::max {*}[lmap branch $members {dict get $latencies $branch}]]
    } else {
      set target [dict get $latencies $reference]
    }
    foreach branch $members { dict set targets $branch $target }
  }
  set pad_delay [dict create]
  set start $latencies
  set total [dict create]
  for {set round 1} {$round <= 6} {incr round} {
    set added [dict create]
    dict for {branch target} $targets {
      set need [expr {$target - [dict get $latencies $branch]}]
      if {$need <= $setting(CTS_BRANCH_TOLERANCE)} continue
      set count 1
      if {[dict exists $pad_delay $branch]} {
        set step [dict get $pad_delay $branch]
        set count [expr {int($need / $step)}]
        if {$count == 0 && $need > $step / 2} { set count 1 }
      }
      if {$count < 1} continue
      dict incr total $branch $count
      if {$branch eq "shift"} {
        set input [$select findITerm A1]
      } else {
        set input [[dict get $branches $branch] findITerm A]
      }
      insert_pad $branch $input $count
      dict set added $branch $count
    }
    if {![dict size $added]} return
    set latencies [branch_latencies]
    dict for {branch count} $added {
      set step [expr {([dict get $latencies $branch] - [dict get $start $branch]) / [dict get $total $branch]}]
      if {$step > 1.0} { dict set pad_delay $branch $step }
      puts $report [format "round %d: %s takes %d delay buffers, now %.1f ps against %.1f ps" \
        $round $branch $count [dict get $latencies $branch] [dict get $targets $branch]]
    }
  }
}

set report [open $build/6_cts_branches.rpt w]
set latencies [branch_latencies]
dict for {branch latency} $latencies {
  puts $report [format "%-18s %6.1f ps at SS before balance" $branch $latency]
}
set clk_regions [lsearch -all -inline [dict keys $latencies] clk_*]
set axi_regions [lsearch -all -inline [dict keys $latencies] axi_clk_*]
balance [list clk $clk_regions "" axi_clk $axi_regions ""]
balance [list hub [concat registers divider [dict keys $partition_pins]] ""]
balance [list shift shift divider]
dict for {branch latency} $latencies {
  puts $report [format "%-18s %6.1f ps at SS after balance" $branch $latency]
}
puts $report "delay buffers: $pads"
close $report

# legalize the tree
detailed_placement
global_connect
write_db $build/6_cts_tree.odb

source flow/common.tcl

set partition_build build
if {[info exists ::env(PARTITION_BUILD)]} { set partition_build $::env(PARTITION_BUILD) }

proc partition_view {partition suffix} {
  global partition_build
  return $partition_build/$partition/views/$partition$suffix
}

# the kit's cells, then each partition's abstract and its model at each corner
proc load_top_libraries {{corners {SS FF}}} {
  global setting
  foreach lef [lef_files] { read_lef $lef }
  foreach partition $setting(PARTITIONS) { read_lef [partition_view $partition .lef] }
  define_corners {*}[string tolower $corners]
  foreach corner $corners {
    set name [string tolower $corner]
    foreach lib [liberty_files $corner] { read_liberty -corner $name $lib }
    foreach partition $setting(PARTITIONS) {
      read_liberty -corner $name [partition_view $partition _$corner.lib]
    }
  }
}

proc open_top_stage {odb {corners {SS FF}}} {
  global build setting platform_dir
  load_top_libraries $corners
  read_db $build/$odb
  read_constraints func
  leave_forwarded_clock_ports
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $setting(PLACE_ROUTING_LAYERS) -clock $setting(PLACE_CLOCK_LAYERS)
  set_dont_use [dont_use_cells]
}

# AXI paths out of the flow's repair
# In a session with both corners, the path from the clk port through the divider to axi_clk
# takes its late delay from the slow corner and its early delay from the fast one at every
# corner. A hold check between clk and axi_clk then carries about 110 ps of pessimism that a
# session of one corner does not have, and the AXI ports far more, so hold repair ran out of
# buffers. The flow leaves those paths out of its sessions with both corners, and the clock
# tree stage repairs their hold one corner a session.
proc leave_forwarded_clock_ports {} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} return
  set ports [get_ports {s_axi_*}]
  set_false_path -from $ports
  set_false_path -to $ports
  set_false_path -hold -from [get_clocks clk] -to [get_clocks axi_clk]
  set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks clk]
}

# incremental global routes
# At the top, the repair ahead of detailed routing buffers nets across the partitions' edges,
# and its incremental global route ended with congestion (GRT-0116) where the first global
# route had none. The top's incremental routes are therefore allowed to end with overflow, as
# its first route is, and the detailed router takes the few gcells over their capacity. The
# congestion reports of the stage give their count.
if {[info commands global_route_kit] eq ""} {
  rename global_route global_route_kit
  proc global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} { lappend args -allow_congestion }
    uplevel 1 [list global_route_kit {*}$args]
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# constraint check
# OpenSTA lists an asynchronous input, which has a set_max_delay and no input delay, and the
# forwarded clock's port as unconstrained. Those are known by name; anything else fails.
set known_unconstrained {
  rst_n axi_aresetn axi_aclk u_reset.u_block_sync.u_first/D u_reset.u_axi_sync.u_first/D
}
proc check_top_constraints {mode} {
  global known_unconstrained
  set failed 0
  foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set unknown {}
    foreach object [lrange $error 1 end] {
      if {$object ni $known_unconstrained} { lappend unknown $object }
    }
    puts "$mode: [lindex $error 0]"
    foreach object [lrange $error 1 end] { puts "  $object" }
    if {[llength $unknown]} { set failed 1 }
  }
  if {$failed} { error "mode $mode: check_setup found unconstrained or unclocked logic" }
}

# new cells over a partition
# The resizer drops a buffer on the straight line of its net, which often crosses a partition,
# and the legalizer then moved such buffers to the nearest rows: a BUFx2 ended beside its
# driver, 125 um from its load, at 443 ps of slew. Each new cell that lies over a partition
# is put just outside one of the partition's edges instead, at the point that splits the run
# from its driver to the centre of its loads most evenly. Put beside its loads, a buffer left
# a partition's scan_out 214 um of wire.
proc move_off_partitions {placed} {
  global setting
  set block [ord::get_db_block]
  set clearance [expr {round(($setting(FLOORPLAN_PARTITION_HALO) + 0.3) * [$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend partitions [$inst getBBox] }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[dict exists $placed $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach partition $partitions {
      if {$x <= [$partition xMin] || $x >= [$partition xMax] ||
          $y <= [$partition yMin] || $y >= [$partition yMax]} continue
      set load_x 0
      set load_y 0
      set loads 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          if {[$load getInst] eq $inst} continue
          lassign [$load getAvgXY] - load_pin_x load_pin_y
          incr load_x $load_pin_x
          incr load_y $load_pin_y
          incr loads
        }
      }
      if {$loads} {
        set load_x [expr {$load_x / $loads}]
        set load_y [expr {$load_y / $loads}]
      } else {
        set load_x $x
        set load_y $y
      }
      set driver_x $load_x
      set driver_y $load_y
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach source [[$iterm getNet] getITerms] {
          if {[$source isOutputSignal]} { lassign [$source getAvgXY] - driver_x driver_y }
        }
        foreach port [[$iterm getNet] getBTerms] {
          set port_box [$port getBBox]
          set driver_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
          set driver_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
        }
        break
      }
      set along_x [expr {min(max($load_x, [$partition xMin]), [$partition xMax])}]
      set along_y [expr {min(max($load_y, [$partition yMin]), [$partition yMax])}]
      set best ""
      set best_distance 0
      foreach candidate [list \
          [list [expr {[$partition xMin] - $clearance}] $along_y] \
          [list [expr {[$partition xMax] + $clearance}] $along_y] \
          [list $along_x [expr {[$partition yMin] - $clearance}]] \
          [list $along_x [expr {[$partition yMax] + $clearance}]]] {
        lassign $candidate candidate_x candidate_y
        if {$candidate_x < [$core xMin] || $candidate_x > [$core xMax] ||
            $candidate_y < [$core yMin] || $candidate_y > [$core yMax]} continue
        set to_load [expr {abs($candidate_x - $load_x) + abs($candidate_y - $load_y)}]
        set from_driver [expr {abs($candidate_x - $driver_x) + abs($candidate_y - $driver_y)}]
        set distance [expr {max($to_load, $from_driver) + 0.001 * min($to_load, $from_driver)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $candidate
          set best_distance $distance
        }
      }
      if {$best eq ""} break
      lassign $best new_x new_y
      $inst setLocation [expr {$new_x - [$box getDX] / 2}] [expr {$new_y - [$box getDY] / 2}]
      incr moved
      break
    }
  }
  return $moved
}

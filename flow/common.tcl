source flow/settings.tcl
set_thread_count 4

proc load_libraries {} {
  foreach lef [lef_files] { read_lef $lef }
  define_corners ss ff
  foreach lib [liberty_files SS] { read_liberty -corner ss $lib }
  foreach lib [liberty_files FF] { read_liberty -corner ff $lib }
  # the SRAMs have a typical view only, so both corners use it
  foreach lib [macro_liberty_files] {
    read_liberty -corner ss $lib
    read_liberty -corner ff $lib
  }
}

proc open_stage {odb} {
  global build setting platform_dir
  load_libraries
  read_db $build/$odb
  read_constraints func
  # Placement repairs the shift paths too, so scan_en and test_mode are left free here. Held
  # at 0 by case analysis, the scan enable net would keep all its thousands of loads unbuffered.
  unset_case_analysis [get_ports {scan_en test_mode}]
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $setting(PLACE_ROUTING_LAYERS) -clock $setting(PLACE_CLOCK_LAYERS)
  set_dont_use [dont_use_cells]
}

# Hold repair may use the kit's delay cells, HB1xp67 to HB4xp67, which the platform's bar on
# its xp cells keeps out of every other step. With buffers alone the combiner's tree step
# inserted 2,888 hold buffers, most of them chains of four or five into the SRAMs' inputs
# (50 ps of hold) and one into each scan input, and its east strip could not legalize them
# (DPL-0036); with the delay cells it inserted 1,417 and legalized.
proc repair_hold {args} {
  set delay_cells [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
  unset_dont_use $delay_cells
  set failed [catch {repair_timing -hold {*}$args} message]
  set_dont_use $delay_cells
  if {$failed} { error $message }
}

# Every pattern of every get_* in an SDC must match something. The wrapper queries each pattern
# alone and records the empty ones, and the caller fails after sourcing, because a typo would
# otherwise drop a constraint with only a warning.
set sdc_misses {}
proc checked_query {command args} {
  set options {}
  set patterns {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {$word in {-filter -of_objects -hsc}} {
      lappend options $word [lindex $args [incr i]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  foreach pattern $patterns {
    if {![llength [uplevel 1 [list ::sta::$command -quiet {*}$options $pattern]]]} {
      lappend ::sdc_misses "$command $pattern"
    }
  }
  set found [uplevel 1 [list ::sta::$command {*}$args]]
  if {![llength $patterns] && ![llength $found]} { lappend ::sdc_misses "$command $args" }
  return $found
}

proc read_constraints {mode} {
  global setting
  set sdc constraints/$setting(DESIGN).$mode.sdc
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::unchecked_$query
    interp alias {} ::$query {} checked_query $query
  }
  set ::sdc_misses {}
  set status [catch {uplevel #0 [list source $sdc]} message]
  foreach query $queries {
    interp alias {} ::$query {}
    rename ::unchecked_$query ::$query
  }
  if {$status} { error "$sdc: $message" }
  foreach miss $::sdc_misses { puts "Error: $sdc: '$miss' matched nothing" }
  if {[llength $::sdc_misses]} { error "$sdc: [llength $::sdc_misses] queries matched nothing" }
}

proc check_constraints {mode} {
  puts "constraints $mode: check_setup -verbose"
  if {![check_setup -verbose]} {
    error "mode $mode: check_setup found unconstrained or unclocked logic"
  }
}

proc cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {$area / double($unit * $unit)}]
}

proc macro_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {$area / double($unit * $unit)}]
}

proc core_area {} {
  set core [[ord::get_db_block] getCoreArea]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {[$core dx] * double([$core dy]) / ($unit * $unit)}]
}

proc utilization {} {
  return [expr {100.0 * [cell_area] / ([core_area] - [macro_area])}]
}

proc write_checkpoint {odb} {
  global build
  write_db $build/$odb
}

# legal macros and joined supplies, checked at every stage from the power grid on
# The grid's connectivity is judged only where the cells are legal, not after global placement.
proc check_macros_and_supplies {{whole_grid 1}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} { lappend faults "$name is not placed" }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "$name lies outside the die"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "$name is off the manufacturing grid" }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
    }
  }
  foreach net [expr {$whole_grid ? {VDD VSS} : {}}] {
    if {[catch {check_power_grid -net $net -dont_require_terminals} message]} { lappend faults "$net: $message" }
  }
  foreach fault [lrange $faults 0 19] { puts "Error: $fault" }
  if {[llength $faults]} { error "[llength $faults] macro or supply faults" }
}

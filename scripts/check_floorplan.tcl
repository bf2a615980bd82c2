source flow/settings.tcl
read_db $::env(ODB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc verdict {ok message} {
  if {$ok} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

proc um {value} {
  return [format %.3f [expr {$value / double($::unit)}]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# utilization
# Before placement the floorplan holds the synthesized cells, and the core is sized for their
# area after the growth of FLOORPLAN_GROWTH that placement's repair brings.
set cell_area 0.0
set macros {}
set macro_area 0.0
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP}} {
    set cell_area [expr {$cell_area + $area}]
    if {[$inst isPlaced]} { incr placed_cells }
  }
}
set growth 1.0
if {!$placed_cells} { set growth $setting(FLOORPLAN_GROWTH) }
set core_area [expr {[$core dx] * double([$core dy])}]
set utilization [expr {100.0 * $cell_area * $growth / ($core_area - $macro_area)}]
set target $setting(FLOORPLAN_UTILIZATION)
verdict [expr {abs($utilization - $target) <= 2.0}] \
  [format "utilization %.1f%% (cell area times %s) against a target of %s%% (+-2 points)" $utilization $growth $target]

# macro keep-outs and orientation
# A macro's pins lie on its west edge in R0 and MX, and on its east edge in MY and R180. The
# pin edge must face open core area. Each mean column faces the other across their channel,
# so there are as many MY as R0 mean macros; the average macros face the east strip alone.
set placed_masters [lsort -unique [lmap macro $macros {[$macro getMaster] getName}]]
foreach master [macro_names] {
  verdict [expr {$master in $placed_masters}] "the settings' macro $master is placed"
}
if {[llength $macros]} {
  # the specification's keep-out around every SRAM
  verdict [expr {$setting(FLOORPLAN_MACRO_HALO) == 0.54}] \
    "macro keep-out of $setting(FLOORPLAN_MACRO_HALO) um in the settings against 0.54 um"
  set halo [expr {round($setting(FLOORPLAN_MACRO_HALO) * $unit)}]
  set rows [lmap row [$block getRows] {box_of $row}]
  set cells {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} { lappend cells [box_of $inst] }
  }
  set orientation_count [dict create]
  foreach macro $macros {
    set name [$macro getName]
    lassign [box_of $macro] x0 y0 x1 y1
    set keepout [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    set crossing_rows [llength [lmap row $rows {if {![overlaps $row $keepout]} continue; set row}]]
    set crossing_cells [llength [lmap cell $cells {if {![overlaps $cell $keepout]} continue; set cell}]]
    set crossing_macros 0
    foreach other $macros {
      if {$other ne $macro && [overlaps [box_of $other] $keepout]} { incr crossing_macros }
    }
    verdict [expr {$crossing_rows == 0 && $crossing_cells == 0 && $crossing_macros == 0}] \
      "$name keep-out of [um $halo] um holds no row ($crossing_rows), no cell ($crossing_cells) and no other macro ($crossing_macros)"

    set orientation [$macro getOrient]
    dict lappend orientation_count [[$macro getMaster] getName] $orientation
    if {$orientation in {R0 MX}} {
      set facing [list [expr {$x0 - $halo - $unit}] $y0 [expr {$x0 - 1}] $y1]
    } else {
      set facing [list [expr {$x1 + 1}] $y0 [expr {$x1 + $halo + $unit}] $y1]
    }
    set open [expr {[lindex $facing 0] >= [$core xMin] && [lindex $facing 2] <= [$core xMax]}]
    foreach other $macros {
      if {$other ne $macro && [overlaps $facing [box_of $other]]} { set open 0 }
    }
    verdict $open "$name ($orientation) faces its pins to open core area"
  }
  dict for {master orientations} $orientation_count {
    set west [llength [lsearch -all -inline -regexp $orientations {^(R0|MX)$}]]
    set east [expr {[llength $orientations] - $west}]
    if {$master eq "fakeram_256x128"} {
      verdict [expr {$west == $east}] "$master: $west macros with west pins face $east with east pins"
    } else {
      puts "note: $master: $west macros with west pins, $east with east pins"
    }
  }
}

# pins on their edges and layers
set expected [dict create]
foreach {edge layer} {WEST M4 EAST M4 NORTH M5 SOUTH M5} {
  foreach pattern $setting(FLOORPLAN_${edge}_PINS) {
    foreach bterm [$block getBTerms] {
      if {[string match [string map {[ \\[ ] \\]} $pattern] [$bterm getName]]} {
        dict set expected [$bterm getName] [list $edge $layer]
      }
    }
  }
}
set misplaced {}
set unassigned {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![dict exists $expected $name]} {
    lappend unassigned $name
    continue
  }
  lassign [dict get $expected $name] edge layer
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      switch $edge {
        WEST  { set on_edge [expr {[$box xMin] == [$die xMin]}] }
        EAST  { set on_edge [expr {[$box xMax] == [$die xMax]}] }
        SOUTH { set on_edge [expr {[$box yMin] == [$die yMin]}] }
        NORTH { set on_edge [expr {[$box yMax] == [$die yMax]}] }
      }
      if {!$on_edge || [[$box getTechLayer] getName] ne $layer} { lappend misplaced $name }
    }
  }
  if {![llength [$bterm getBPins]]} { lappend misplaced $name }
}
verdict [expr {![llength $unassigned]}] "every signal pin has an edge in the settings [lrange $unassigned 0 9]"
verdict [expr {![llength $misplaced]}] "every pin lies on its edge and layer [lrange [lsort -unique $misplaced] 0 9]"

# scan flops
set plain {}
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF|^ASYNC_DFF} $master]} { lappend plain [$inst getName] }
  if {[string match SDF* $master]} { incr scan }
}
verdict [expr {![llength $plain]}] "every functional flop is a scan flop ($scan scan, [llength $plain] plain [lrange $plain 0 4])"
puts "note: the chains are not stitched yet, so their order, length and lockup latches are not checked"

# routing layers
set top_signal [$block getMaxRoutingLayer]
set m6_level [[$tech findLayer M6] getRoutingLevel]
set settings_top 0
foreach key {PLACE_ROUTING_LAYERS PLACE_CLOCK_LAYERS} {
  set highest [lindex [split $setting($key) -] end]
  set settings_top [expr {max($settings_top, [[$tech findLayer $highest] getRoutingLevel])}]
}
verdict [expr {$settings_top <= $m6_level && ($top_signal == 0 || $top_signal <= $m6_level)}] \
  "no signal routing layer above M6 is enabled (settings: level $settings_top, database: level $top_signal)"
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getRoutingLevel] > $m6_level} { incr high_wires }
  }
}
verdict [expr {$high_wires == 0}] "no signal wire above M6 ($high_wires)"

# reserved M6 bands
foreach band [reserved_bands [$die dy] $setting(PDN_RESERVED_BAND) [band_count]] {
  set band_low [expr {[$die yMin] + [lindex $band 0]}]
  set band_high [expr {[$die yMin] + [lindex $band 1]}]
  set band_box [list [$die xMin] $band_low [$die xMax] $band_high]
  set straps 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
        if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $band_box]} { incr straps }
      }
    }
  }
  verdict [expr {$straps == 0}] "reserved M6 band y [um $band_low] to [um $band_high] um holds no power strap ($straps)"
  set blocked 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6" && [$box yMin] <= $band_low && [$box yMax] >= $band_high
        && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} { set blocked 1 }
  }
  verdict $blocked "an M6 obstruction covers the reserved band y [um $band_low] to [um $band_high] um"
}

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"

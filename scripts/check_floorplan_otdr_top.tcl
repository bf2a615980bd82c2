source flow/settings.tcl
read_db $::env(ODB)

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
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

# outline
set aspect [expr {[$die dx] / double([$die dy])}]
verdict [expr {$aspect >= 1.8 && $aspect <= 2.2}] \
  [format "outline %s x %s um, width over height %.2f (1.8 to 2.2)" [um [$die dx]] [um [$die dy]] $aspect]

# partitions
set expected {u_combiner R0 u_tone0 R0 u_tone1 MX u_tone2 R0 u_tone3 MX}
dict for {name orientation} $expected {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    verdict 0 "$name is placed"
    continue
  }
  set box($name) [$inst getBBox]
  verdict [expr {[$inst getOrient] eq $orientation && [$inst getPlacementStatus] in {FIRM LOCKED}}] \
    "$name fixed in $orientation ([$inst getOrient], [$inst getPlacementStatus])"
}

# columns, rows and channels
if {[array size box] == 5} {
  verdict [expr {[$box(u_tone0) xMin] == [$box(u_tone1) xMin] && [$box(u_tone2) xMin] == [$box(u_tone3) xMin]}] \
    "tones stand in two columns"
  verdict [expr {[$box(u_tone1) yMax] < [$box(u_tone0) yMin] && [$box(u_tone3) yMax] < [$box(u_tone2) yMin]}] \
    "u_tone0 and u_tone2 north of u_tone1 and u_tone3"
  set channels [list \
    a [expr {[$box(u_tone0) xMin] - [$box(u_combiner) xMax]}] \
    b [expr {[$box(u_tone0) yMin] - [$box(u_tone1) yMax]}] \
    c [expr {[$box(u_tone2) xMin] - [$box(u_tone0) xMax]}]]
  foreach {channel width} $channels {
    verdict [expr {$width > 0 && $width <= 12 * $unit}] "channel $channel is [um $width] um wide (at most 12)"
  }
  set west_strip [expr {[$box(u_combiner) xMin] - [[$block getCoreArea] xMin]}]
  verdict [expr {$west_strip > 0}] "west strip is [um $west_strip] um wide"
  set north_strip [expr {[[$block getCoreArea] yMax] - max([$box(u_tone0) yMax], [$box(u_combiner) yMax])}]
  verdict [expr {$north_strip > 0}] "north strip is [um $north_strip] um high"
}

# top cells only in strips and channels
set inside 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {![$inst isPlaced]} { incr unplaced; continue }
  set cell [$inst getBBox]
  foreach name [array names box] {
    if {[$cell xMin] < [$box($name) xMax] && [$cell xMax] > [$box($name) xMin] &&
        [$cell yMin] < [$box($name) yMax] && [$cell yMax] > [$box($name) yMin]} {
      incr inside
      break
    }
  }
}
verdict [expr {$inside == 0 && $unplaced == 0}] "no top cell over a partition ($inside) and none unplaced ($unplaced)"

# pin sides
proc pin_side {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
foreach {side key} {west FLOORPLAN_WEST_PINS north FLOORPLAN_NORTH_PINS south FLOORPLAN_SOUTH_PINS} {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $setting($key) {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} { set matched 1 }
    }
    if {!$matched} continue
    incr count
    if {[pin_side $bterm] ne $side} { lappend wrong $name }
  }
  verdict [expr {$count > 0 && ![llength $wrong]}] "$count pins on the $side edge, [llength $wrong] elsewhere [lrange $wrong 0 4]"
}

# scan flops
set plain {}
set excluded 0
foreach inst [$block getInsts] {
  if {![regexp {^DFF} [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set allowed 0
  foreach pattern $setting(FLOORPLAN_SCAN_EXCLUDE) {
    if {[string match $pattern $name]} { set allowed 1 }
  }
  if {$allowed} { incr excluded } else { lappend plain $name }
}
verdict [expr {![llength $plain] && $excluded == 4}] \
  "every flop is a scan flop except the $excluded synchronizer stages ([llength $plain] others: [lrange $plain 0 4])"

# routing layers
verdict [expr {[lindex [split $setting(PLACE_ROUTING_LAYERS) -] end] eq "M7"}] \
  "signal routing reaches M7 ($setting(PLACE_ROUTING_LAYERS))"

if {$failures} {
  puts "$failures checks failed"
  exit 1
}
puts "all checks passed"

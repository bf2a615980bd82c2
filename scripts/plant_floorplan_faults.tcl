source flow/settings.tcl
set_thread_count 1
read_db $::env(ODB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set halo [expr {round($setting(FLOORPLAN_MACRO_HALO) * $unit)}]

proc instances_of {orientation master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [$inst getOrient] eq $orientation} { lappend found $inst }
  }
  if {![llength $found]} { error "no $master in $orientation" }
  return $found
}

switch $::env(FAULT) {
  orientation {
    # the west mean column turned to R0, its pins toward the core edge
    foreach macro [instances_of MY fakeram_256x128] {
      set box [$macro getBBox]
      set x [$box xMin]
      set y [$box yMin]
      $macro setPlacementStatus PLACED
      $macro setOrient R0
      $macro setLocation $x $y
      $macro setPlacementStatus LOCKED
      puts "planted: [$macro getName] turned to R0"
    }
  }
  keepout {
    # one placed cell half a keep-out from the pin edge of an east mean macro
    set macro [lindex [instances_of R0 fakeram_256x128] 0]
    set box [$macro getBBox]
    set cells [lmap inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
      set inst
    }]
    set inst [lindex $cells 0]
    set width [[$inst getMaster] getWidth]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$box xMin] - $halo / 2 - $width}] [expr {[$box yMin] + 10 * $unit}]
    puts "planted: [$inst getName] at half a keep-out from [$macro getName]"

    # the average column half a keep-out from the mean column's backs
    foreach macro [instances_of MY fakeram7_256x32] {
      set box [$macro getBBox]
      $macro setPlacementStatus PLACED
      $macro setLocation [expr {[$box xMin] - $halo / 2}] [$box yMin]
      $macro setPlacementStatus LOCKED
      puts "planted: [$macro getName] moved half a keep-out west"
    }
  }
  default { error "unknown fault $::env(FAULT)" }
}
write_db $::env(OUT)

source flow/common.tcl

load_libraries
read_verilog $build/1_synth.v
link_design $setting(DESIGN)
read_constraints func
source $platform_dir/setRC.tcl
set_dont_use [dont_use_cells]

# scan flops
# Every plain flop becomes its scan twin now, so that area and timing see the scan mux. SE is
# wired to scan_en, and SI to the flop's own output until the chains are stitched by location.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge drive vt]} continue
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set old_name [$inst getName]
  set scan_flop [odb::dbInst_create $block $twin ${old_name}_scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  set output [[$inst findITerm QN] getNet]
  if {$output ne "NULL"} { [$scan_flop findITerm SI] connect $output }
  odb::dbInst_destroy $inst
  $scan_flop rename $old_name
  incr swapped
}
puts "scan flops: $swapped plain flops replaced"

# outline, macros and pins
proc snap {value step} {
  return [expr {round(ceil($value / $step - 1e-6)) * $step}]
}
set site_width 0.054
set row_height 0.270
source flow/floorplan_$level.tcl

# pins
# Pins are spread evenly along their edge in the order of the settings, bits in order, on the
# routing tracks of their layer, so that buses leave the partition straight and in sequence.
proc place_edge_pins {edge layer patterns} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set names {}
  foreach pattern $patterns {
    set found [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    if {![llength $found]} { error "pin pattern $pattern matches no port" }
    lappend names {*}$found
  }
  if {![llength $names]} return
  set grid [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridY]
  if {$edge in {north south}} {
    set grid [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridX]
  }
  set first [expr {[lsearch -sorted -integer -bisect $grid [expr {[lindex $grid 0] + 2 * $unit}]] + 1}]
  set last [expr {[lsearch -sorted -integer -bisect $grid [expr {[lindex $grid end] - 2 * $unit}]] - 1}]
  set step [expr {($last - $first) / double([llength $names])}]
  if {$step < 2} { error "$edge edge: [llength $names] pins do not fit" }
  set index 0
  foreach name $names {
    set track [lindex $grid [expr {$first + int(($index + 0.5) * $step)}]]
    set along [expr {$track / double($unit)}]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list [expr {[$die xMax] / double($unit)}] $along] }
      south { set location [list $along 0] }
      north { set location [list $along [expr {[$die yMax] / double($unit)}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# north and south edges run west to east, east and west edges south to north
place_edge_pins west M4 $setting(FLOORPLAN_WEST_PINS)
place_edge_pins east M4 $setting(FLOORPLAN_EAST_PINS)
place_edge_pins north M5 $setting(FLOORPLAN_NORTH_PINS)
place_edge_pins south M5 $setting(FLOORPLAN_SOUTH_PINS)

check_constraints func
write_checkpoint 2_floorplan.odb

set report [open $build/2_floorplan.rpt w]
set core [$block getCoreArea]
set die [$block getDieArea]
set unit [$block getDbUnitsPerMicron]
puts $report [format "die            %.3f x %.3f um" [expr {[$die dx] / double($unit)}] [expr {[$die dy] / double($unit)}]]
puts $report [format "core           %.3f x %.3f um" [expr {[$core dx] / double($unit)}] [expr {[$core dy] / double($unit)}]]
puts $report [format "cell area      %.1f um2" [cell_area]]
puts $report [format "macro area     %.1f um2" [macro_area]]
puts $report [format "utilization    %.1f %%" [utilization]]
puts $report "scan flops     $swapped"
close $report

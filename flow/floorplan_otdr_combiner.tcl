proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend names [$inst getName] }
  }
  return [lsort -dictionary $names]
}
set means [instances_of fakeram_256x128]
set averages [instances_of fakeram7_256x32]
if {[llength $means] != 4 || [llength $averages] != 4} {
  error "expected four fakeram_256x128 and four fakeram7_256x32, found [llength $means] and [llength $averages]"
}
set mean_width 16.72
set mean_height 84.0
set average_width 8.36
set average_height 42.0

# outline
# The core is exactly one mean macro high, so every macro is flush with the south and north
# core edges. Its width follows from the area, and what is left beside the macros is shared
# equally by three pin channels and the strip along the east edge.
set core_height [snap $mean_height $row_height]
set core_area [expr {[cell_area] * $setting(FLOORPLAN_GROWTH) * 100.0 / $setting(FLOORPLAN_UTILIZATION) + [macro_area]}]
set core_width [snap [expr {$core_area / $core_height}] $site_width]
set channel [expr {floor(($core_width - 4 * $mean_width - 2 * $average_width) / 4 / $site_width) * $site_width}]
set margin $setting(FLOORPLAN_MARGIN)
puts [format "combiner core %.3f x %.3f um, channels %.3f um" $core_width $core_height $channel]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# SRAM row
# West to east: mean pair 0 and 1, mean pair 2 and 3, then the average macros stacked two
# high as a third pair. Within a pair the first macro is MY and the second R0, so both pin
# edges face the channel between them, and pairs stand back to back. The strip east of the
# row takes the result buses from the res* pins.
set x $margin
foreach {first second} $means {
  place_macro -macro_name $first -location [list $x $margin] -orientation MY
  set x [expr {$x + $mean_width + $channel}]
  place_macro -macro_name $second -location [list $x $margin] -orientation R0
  set x [expr {$x + $mean_width}]
}
# The core is a little taller than the stack, and the rest goes between its two macros, whose
# pins next to the shared edge would otherwise lie closer than M4 spacing to the other's block.
set stack_gap [expr {$core_height - 2 * $average_height}]
foreach name [lrange $averages 0 1] y [list $margin [expr {$margin + $average_height + $stack_gap}]] {
  place_macro -macro_name $name -location [list $x $y] -orientation MY
}
set x [expr {$x + $average_width + $channel}]
foreach name [lrange $averages 2 3] y [list $margin [expr {$margin + $average_height + $stack_gap}]] {
  place_macro -macro_name $name -location [list $x $y] -orientation R0
}

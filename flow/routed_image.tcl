source flow/settings.tcl
read_db $build/8_eco.odb

# The supply mesh would hide the floorplan at this size, so it is left out.
# The combiner is 2.7 times as tall as wide, so its picture is made narrower (IMAGE_WIDTH).
set width 900
if {[info exists ::env(IMAGE_WIDTH)]} { set width $::env(IMAGE_WIDTH) }
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/8_eco.png

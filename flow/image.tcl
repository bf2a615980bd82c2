source flow/settings.tcl
read_db $build/5_dpl.odb
save_image -width 460 $build/5_dpl.png

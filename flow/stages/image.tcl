set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "3_place"}]
read_db $out_dir/$stage.odb

# cells, macros and pins, without the supply grid that would hide them
set hide_supplies {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : ($level eq "mlse_cluster" ? 0.8 : 0.1)}]
save_image -resolution $resolution {*}$hide_supplies $out_dir/$stage.png

# the strip is too long to show its cells whole: the centre is drawn apart
if {$level eq "mlse_cluster"} {
  set die [[ord::get_db_block] getDieArea]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $micron}]
  set height [expr {[$die yMax] / double($micron)}]
  save_image -area [list [expr {$middle - 260}] 0 [expr {$middle + 260}] $height] -resolution 0.2 \
    {*}$hide_supplies $out_dir/${stage}_centre.png
}

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
read_db $out_dir/3_place.odb

# cells, macros and pins, without the supply grid that would hide them
save_image -resolution [expr {$level eq "mlse_cluster" ? 0.8 : 0.1}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $out_dir/3_place.png

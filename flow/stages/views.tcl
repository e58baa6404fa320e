source flow/lib/common.tcl

# one corner a session, so that each view gets its own corner's delays
set corner $::env(CORNER)
read_timing $corner
read_db $out_dir/3_place.odb

# the views are written without the driving cells, which write_timing_model
# would otherwise count into every arc, the clock's included
file mkdir $out_dir/views
set source [open constraints/$level.func.sdc]
set derived [open $out_dir/views/$level.$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match set_driving_cell* $line]} { puts $derived $line }
}
close $source
close $derived
read_sdc $out_dir/views/$level.$corner.sdc
set_parasitics
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/views/$design.lef
}

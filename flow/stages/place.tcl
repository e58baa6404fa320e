source flow/lib/common.tcl
source flow/lib/scan.tcl

load_stage $out_dir/2_floorplan.odb

# global placement
global_placement -density $place_density
report_stage 3_1_global

# chains stitched by location now that the flops have places
foreach {clock chains first} $scan_chains {
  scan_stitch $clock $chains $first
}

# buffers at the ports, then electrical and setup repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
source flow/$level/eco.tcl

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_stage 3_place
report_paths 3_place
save_stage 3_place

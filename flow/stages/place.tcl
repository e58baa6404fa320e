source flow/lib/common.tcl
source flow/lib/scan.tcl

load_stage $out_dir/2_floorplan.odb

# global placement around the flops that the floorplan anchored, which are
# then free to move in repair and legalization
global_placement -density $place_density
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
report_stage 3_1_global

# chains stitched by location now that the flops have places
foreach {clock chains first} $scan_chains {
  scan_stitch $clock $chains $first
}

# buffers at the ports, then electrical and setup repair
estimate_parasitics -placement
source flow/$level/eco.tcl

# legal placement, then one more setup pass for the few paths that
# legalization lengthened, and legal again
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_passes 5
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_stage 3_place
report_paths 3_place
save_stage 3_place

source flow/lib/common.tcl
source flow/lib/corners.tcl

load_corners $out_dir/5_1_grt.odb

set_routing_layers -signal [join $route_layers -] -clock [join $clock_route_layers -]
detailed_route -output_drc $out_dir/reports/5_route_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $out_dir/reports/5_route_antennas.rpt

# the database and its netlist are written before extraction
save_stage 5_route

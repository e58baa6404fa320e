source flow/lib/common.tcl

# a trial global route of the placed design, for its overflow only
load_stage $out_dir/3_place.odb
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25
global_route -congestion_report_file $out_dir/reports/3_place.congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_stage 3_place_routed

source flow/lib/common.tcl

load_stage $out_dir/3_place.odb
estimate_parasitics -placement
source flow/$level/clock.tcl

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 4_cts
report_paths 4_cts
report_clock_skew > $out_dir/reports/4_cts.skew.rpt
save_stage 4_cts

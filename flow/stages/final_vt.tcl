source flow/lib/common.tcl
source flow/lib/corners.tcl

# The cluster's final stage: as flow/stages/final.tcl, on the database of
# the threshold-voltage swaps (flow/stages/eco_vt.tcl). It is a script of
# its own so that the slice's final stage, whose stamp holds final.tcl,
# is not run again by this change.
# its figures count the port budgets from the reference registers that
# the swap stage measured, as sign-off counts them from the mean arrival
source $out_dir/5_4_vt_reference.tcl
load_corners $out_dir/5_4_vt.odb
global_connect

# the final database, its netlist and the DEF that the GDS is streamed from
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v

# figures on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef
# one extraction, read back for each corner, or the second corner keeps
# estimated wires
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/6_final.spef
}
report_stage 6_final
report_corners 6_final
report_paths 6_final
report_hold_paths 6_final
report_clock_skew -setup > $out_dir/reports/6_final.skew.rpt
report_clock_skew -hold >> $out_dir/reports/6_final.skew.rpt
report_clock_latency >> $out_dir/reports/6_final.skew.rpt

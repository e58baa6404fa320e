source flow/lib/common.tcl
source flow/lib/scan.tcl

read_physical
read_timing
read_verilog $out_dir/synth.v
link_design $design
read_sdc constraints/$level.func.sdc

source flow/$level/floorplan.tcl

# scan flops in place of plain ones, chains stitched after placement
scan_swap scan_en

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

set_parasitics
report_stage 2_floorplan
save_stage 2_floorplan

source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/$level/clock.tcl

load_corners $out_dir/5_route.odb
set_routing_layers -signal [join $route_layers -] -clock [join $clock_route_layers -]

# the misses that only the extracted wires show, mostly hold at the ports
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_stage 5_2_eco_before
report_corners 5_2_eco_before

# hold buffers on the routed database; cells that legalization moves lose
# their wires, and the router then routes every net without one
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
detailed_placement
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
  incr moved
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
puts "eco: $moved cells new or moved"
global_route -end_incremental -allow_congestion

set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose
detailed_route -output_drc $out_dir/reports/5_3_eco_drc.rpt -verbose 1
global_connect
check_antennas -report_file $out_dir/reports/5_3_eco_antennas.rpt

save_stage 5_3_eco

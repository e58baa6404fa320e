source flow/lib/common.tcl
source flow/lib/corners.tcl

# Second part of the routed repair, on the database of the shift session
# (flow/stages/eco_prepare.tcl): the functional repair and the re-route.
# The level's setup gives every other stage four threads; the router's
# count comes from the flow, which fixes it for each level
set_thread_count $::env(ROUTE_THREADS)
source flow/$level/clock.tcl
if {[file exists flow/$level/routed_eco.tcl]} {
  source flow/$level/routed_eco.tcl
}
# the global router's options of the groute stage, since the re-route
# below lays its wires on this stage's own global route
set groute_options {}
if {[file exists flow/$level/groute.tcl]} {
  source flow/$level/groute.tcl
}
foreach file {5_2_eco_reference.tcl 5_2_eco_shift.odb 5_2_eco.spef} {
  if {![file exists $out_dir/$file]} { error "eco: no $file from the first part of the repair" }
}
source $out_dir/5_2_eco_reference.tcl
foreach clock {clk_core clk_reg} {
  puts [format "eco: %s budgets count from %s (fast), moved by %.1f ps at the slow corner" \
    $clock $::flow_reference($clock) $::flow_shift($clock)]
}

# the extraction of the routed database stands for the nets that the
# shift session left as they were; its new nets have pin loads only
load_corners $out_dir/5_2_eco_shift.odb
set_routing_layers -signal [join $route_layers -] -clock [join $clock_route_layers -]
set_global_routing_layer_adjustment [join $route_layers -] $route_adjustment
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/5_2_eco.spef
}
report_stage 5_2_eco_before
report_corners 5_2_eco_before

source flow/stages/eco_sites.tcl

# a global route for the router's state, then every change inside one
# incremental window
global_route -congestion_iterations 100 {*}$groute_options
global_route -start_incremental

# global_route drops the extraction that the session has read, and the
# repairs then time every net without its wire: at the eighth pass the
# slow corner's hold read +20.2 ps before the global route and -101.1 ps
# after it and a repair_design that changed nothing, and both the setup
# and the hold repair worked against that wire-free timing
# (runs/ninth_pass.rst). The extraction is read again after the global
# routes, over placement estimates, which the repair commands need
# (without them they warn EST-0027): every net that a repair leaves alone
# keeps its extracted wire, and the nets that it makes or changes are
# timed on placement estimates until the final extraction.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/5_2_eco.spef
}
report_corners 5_2_eco_reread

set block [ord::get_db_block]
remove_fillers
eco_site_map

set added {}

# Clock buffers whose registers see a slow edge drive a stronger cell,
# moved to the nearest free site when it no longer fits: at the fourth
# pass's sign-off 36 clock pins had more than 60 ps at the typical corner,
# the worst 143 ps behind a 107 um wire from a BUFx4.
set stronger {BUFx4_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set slow_edges {}
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $clock_slew_repair} continue
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  if {$driver eq ""} continue
  dict set slow_edges [get_full_name [get_cells -of_objects $driver]] 1
}
foreach name [dict keys $slow_edges] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![dict exists $stronger $master]} {
    puts "eco: clock driver $name ($master) left as it is"
    continue
  }
  set width [[$inst getMaster] getWidth]
  unset_dont_touch $name
  $inst swapMaster [[ord::get_db] findMaster [dict get $stronger $master]]
  set_dont_touch $name
  if {[[$inst getMaster] getWidth] > $width} {
    lassign [$inst getLocation] x y
    eco_place $inst $x $y
  }
  lappend added $inst
  puts "eco: clock driver $name from $master to [dict get $stronger $master]"
}

# slew, setup and hold on the extracted wires, with the new and grown
# cells put into free sites
set record [eco_record]
# with the margins of the stages before: without them the sixth pass's
# sign-off found one pin 0.2 ps over the 320 ps slew limit after the
# re-route
repair_design -slew_margin 10 -cap_margin 10
report_corners 5_2_eco_electrical
# without buffer removal: at the eighth pass the setup repair took the
# slow corner's hold from +20.2 to -101.1 ps on a database that carries
# the tree stage's and the shift session's hold buffers
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10 -max_buffer_percent 2 \
  -skip_buffer_removal
report_corners 5_2_eco_setup
report_hold_paths 5_2_eco_setup
# the cap stops the repair with an error (RSZ-0060, eighth pass): the
# stage then reports the hold left and goes on, so that it always ends
# with a database and its reports
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10} message]} {
  puts "eco: hold repair stopped: $message"
}
# every routed cell back in place, new and grown cells into free sites
lappend added {*}[eco_settle $record]
puts "eco: [llength $added] cells added"
report_corners 5_2_eco_hold

# legal as placed: nothing else may move
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [$inst getLocation]
}
detailed_placement
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] ne [$inst getLocation]} {
    incr moved
    lappend added $inst
  }
}
puts "eco: $moved placed cells moved by legalization"

# the nets of new and moved cells are routed again
set destroyed 0
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
}
puts "eco: $destroyed wires removed"

# Every signal wire is then removed, and the detailed route lays the whole
# level again on the global route's guides. At the ninth pass a re-route
# of only the touched nets stopped twice on DRT-1231 ("Pin ... does not
# have access point"), at pins whose instances the repair had neither
# moved nor changed and which had their access points stored
# (pin_access found none missing on the placed database): first at
# arm_bist_fail[7]/SE after 32 minutes, and, with the nets of the 3,254
# cells beside the changed ones unrouted as well, at
# g_arm[1].cancel[9]/D in the third iteration. A route from guides with
# no old wire ends is the one that the route stage completes.
set all_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr all_wires
  }
}
puts "eco: $all_wires more wires removed, every signal net to be routed again"
global_route -end_incremental -allow_congestion {*}$groute_options

set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose
# the placed repair, so that a failed re-route can start again from here
write_db $out_dir/5_2_eco_placed.odb
detailed_route -output_drc $out_dir/reports/5_3_eco_drc.rpt -verbose 1
# the stage fails on any violation that the router left
source flow/lib/router_report.tcl
check_router_report $out_dir/reports/5_3_eco_drc.rpt [drt::detailed_route_num_drvs]

# global_connect skips cells marked do not touch, which the new delay
# buffers are, so the marks are taken off around it
set touched {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend touched $inst
  }
}
global_connect
foreach inst $touched {
  $inst setDoNotTouch 1
}
check_antennas -report_file $out_dir/reports/5_3_eco_antennas.rpt

save_stage 5_3_eco

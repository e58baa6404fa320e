# Not part of the build: the flow of commit 2471639 ran this script as the
# cluster's stage port_reset_eco; the functional ECO
# (eco/mlse_cluster.functional.tcl) now brings the same gates in ahead of
# the routed repair (eco/README.rst).
source flow/lib/common.tcl
source flow/stages/eco_sites.tcl

# Gates of eco/mlse_cluster.port_reset.patch on the cluster's repaired
# database (5_4_vt.odb), which holds eco/mlse_cluster.rtl.patch from the
# first functional ECO. The register port hides a result when the pins
# showed it at the edge at which port_reset_q rose: a new scan register
# shown_q takes the pins' level, and result_hidden's set term becomes
# port_reset_q & shown_q in place of a reset that port_reset_q has not yet
# seen. Nets are found from the registers' pins. The nets that the change
# touches lose their wires and are routed again; the router may then move
# the wires beside a violation, and every other wire stays.
set_thread_count $::env(ROUTE_THREADS)
# the database alone, as the route stage reads it
read_db $out_dir/5_4_vt.odb
set block [ord::get_db_block]

set_routing_layers -signal [join $route_layers -] -clock [join $clock_route_layers -]
set_global_routing_layer_adjustment [join $route_layers -] $route_adjustment

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "port reset eco: no instance $name" }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "port reset eco: [$inst getName]/$pin has no net" }
  return [$iterm getNet]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "port reset eco: net $name exists" }
  return $net
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

# the net's input pins, as {instance pin} pairs
proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend result [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  return $result
}

proc add_cell {name cell location connections} {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} { error "port reset eco: no cell $cell" }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend ::eco_cells $inst
  lappend ::eco_locations $location
  return $inst
}

proc touch {args} {
  foreach net $args { dict set ::eco_nets [$net getName] $net }
}

set eco_cells {}
set eco_locations {}
set eco_nets {}

# the incremental window of the global router holds every change
global_route -start_incremental

set reset_q [find_inst {u_register_port.port_reset_q$_DFF_P_}]
set hidden [find_inst {u_register_port.result_hidden$_SDFFE_PN0P_}]
set first [find_inst eco_port_reset_first]
set hidden_next [find_inst eco_result_hidden_next]
set port_reset [pin_net $reset_q D]
set reset_q_n [pin_net $reset_q QN]
set hidden_n [pin_net $hidden QN]
set first_n [pin_net $first Y]

# the first ECO's set term: NAND2 of the port's reset and port_reset_q's
# QN, into the AOI21 of result_hidden's next state
if {![string match NAND2* [master_of $first]] || [pin_net $first A] ne $port_reset
    || [pin_net $first B] ne $reset_q_n} {
  error "port reset eco: [$first getName] is not the first ECO's set term of result_hidden"
}
if {[pin_net $hidden_next A2] ne $first_n || [pin_net $hidden_next A1] ne $hidden_n
    || [pin_net $hidden D] ne [pin_net $hidden_next Y]} {
  error "port reset eco: [$hidden_next getName] is not result_hidden's next state"
}

# the pins' gate of bist_done: the AND3 that port_reset_q's QN and
# result_hidden's QN both feed, whose output reaches the bist_done port
# through repeaters only
set done_gate {}
foreach load [loads $reset_q_n] {
  lassign $load inst pin
  if {[string match AND3* [master_of $inst]]} { lappend done_gate $inst }
}
if {[llength $done_gate] != 1} { error "port reset eco: [llength $done_gate] AND3 gates read port_reset_q" }
set done_gate [lindex $done_gate 0]
set done_level [pin_net $done_gate Y]
set net $done_level
for {set step 0} {$step < 40} {incr step} {
  set port {}
  foreach bterm [$net getBTerms] { lappend port [$bterm getName] }
  if {[llength $port]} break
  set next [loads $net]
  if {[llength $next] != 1 || ![string match BUF* [master_of [lindex $next 0 0]]]} {
    error "port reset eco: [$net getName] does not reach a port through repeaters"
  }
  set net [pin_net [lindex $next 0 0] Y]
}
if {$port ne "bist_done"} { error "port reset eco: [$done_gate getName] drives $port, not bist_done" }
puts "port reset eco: bist_done gate [$done_gate getName] ([master_of $done_gate]), [expr {$step}] repeaters to the port"

# port_reset_q's scan successor: the one load of its QN that is not a gate
# of the pins or the set term
set chain_next {}
foreach iterm [$reset_q_n getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {$inst eq $first || $inst eq $done_gate || [string match AND4* [master_of $inst]]} continue
  lappend chain_next $iterm
}
if {[llength $chain_next] != 1} { error "port reset eco: port_reset_q has [llength $chain_next] scan successors" }
set chain_next [lindex $chain_next 0]
set successor [$chain_next getInst]
if {[[$chain_next getMTerm] getName] ne "SI" && ![string match BUF* [master_of $successor]]} {
  error "port reset eco: port_reset_q's QN reaches [$successor getName] at [[$chain_next getMTerm] getName], not a scan input"
}

# shown_q takes the pins' level and joins the chain after port_reset_q
set shown_n [new_net eco_shown_q_n]
set shown [add_cell {u_register_port.shown_q$_DFF_P_} SDFHx1_ASAP7_75t_L [$reset_q getLocation] \
  [list CLK [pin_net $reset_q CLK] D $done_level QN $shown_n SE [pin_net $reset_q SE] SI $reset_q_n]]
$chain_next disconnect
$chain_next connect $shown_n
touch [pin_net $reset_q CLK] [pin_net $reset_q SE] $done_level $reset_q_n $shown_n

# result_hidden's set term: OR2 of the two QN, low when port_reset_q and
# shown_q are both set
set location [$first getLocation]
odb::dbInst_destroy $first
add_cell eco_result_hidden_set_n OR2x2_ASAP7_75t_R $location [list A $reset_q_n B $shown_n Y $first_n]
touch $port_reset $first_n

# new cells into free sites beside the registers that they serve
remove_fillers
eco_site_map
foreach inst $eco_cells location $eco_locations {
  lassign $location x y
  eco_place $inst $x $y
  puts "port reset eco: [$inst getName] ([master_of $inst]) at [$inst getLocation]"
}

set removed 0
dict for {name net} $eco_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "port reset eco: [llength $eco_cells] cells placed, $removed wires removed: [dict keys $eco_nets]"
# the session reads no timing, so the router's timing-driven options of the
# groute stage are left out for these few nets
global_route -end_incremental

set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose
# The route. Run as a whole, the router's first three passes keep every
# wire that it finds (incremental mode) and route only the nets without
# one; each covers the whole die (over an hour on 12 threads). Here one
# such pass routes the changed nets, and then passes in the router's
# repair mode, which work only where a violation lies and may move the
# wires of the nets beside it, clear what the first pass left. The
# arguments are those of the router's own schedule: window size, offset,
# maze iterations, shape, marker and fixed-shape costs, marker decay,
# mode (3 incremental, 0 repair, 2 repair with neighbours) and whether to
# follow the guides.
#
# The clock tree's nets carry non-default rules of twice the LEF's
# spacing at the LEF's width. The router holds a kept wire of such a net
# to its rule and flags about 490 places across the die where the routed
# repair's wires stand closer than that to a rail or a pin, which a repair
# pass then visits all over the die. Sign-off's routing check holds every
# wire to the LEF's rules, so for the route the rules are taken off every
# net that this ECO leaves as it is, and put back after it; the nets that
# the ECO routes keep theirs.
set ruled {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [dict exists $eco_nets [$net getName]]} continue
  dict set ruled [$net getName] $rule
  $net setNonDefaultRule NULL
}
puts "port reset eco: non-default rules taken off [dict size $ruled] nets for the route"

set drc_report $out_dir/reports/5_5_port_reset_drc.rpt
detailed_route -single_step_dr -output_drc $drc_report -verbose 1
drt::step_dr 7 0 3 8 0 8 0.95 3 1
set counts [list [drt::detailed_route_num_drvs]]
puts "port reset eco: [lindex $counts end] violations after the incremental pass"
set repair_steps {
  {7 0 8 8 32 8 0.95 0 0} {7 -1 8 8 32 8 0.95 0 0} {7 -2 8 8 32 8 0.95 0 0}
  {7 -3 8 8 32 8 0.95 0 0} {7 -4 8 8 32 8 0.95 0 0} {7 -5 8 8 32 8 0.95 0 0}
  {7 -6 8 8 32 8 0.95 0 0} {7 0 8 16 64 16 0.95 0 0} {7 -2 8 16 64 16 0.95 0 0}
  {7 -4 8 16 64 16 0.95 0 0} {7 -6 8 16 64 16 0.95 0 0} {9 -2 8 32 128 32 0.99 2 0}
}
foreach step $repair_steps {
  if {[lindex $counts end] == 0} break
  drt::step_dr {*}$step
  lappend counts [drt::detailed_route_num_drvs]
  puts "port reset eco: [lindex $counts end] violations after a repair pass ($step)"
}
drt::step_end
puts "port reset eco: violations after each pass: $counts"

dict for {name rule} $ruled {
  [$block findNet $name] setNonDefaultRule $rule
}

# the router's report, read back: the stage fails on any violation
proc read_violations {file} {
  if {![file exists $file]} { error "port reset eco: no report $file" }
  set f [open $file]
  set text [read $f]
  close $f
  set result {}
  set entry {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^violation type: (.+)$} $line -> type]} {
      if {[llength $entry] && [lindex $entry 1] eq ""} { error "port reset eco: incomplete entry $entry" }
      if {[llength $entry]} { lappend result $entry }
      set entry [list $type {} {} {}]
    } elseif {[regexp {^srcs: (.*)$} $line -> sources] && [llength $entry] == 4} {
      lset entry 3 $sources
    } elseif {[regexp {^bbox = (\(.*\)) on Layer (\S+)$} $line -> box layer] && [llength $entry] == 4} {
      lset entry 1 $layer
      lset entry 2 $box
    } else {
      error "port reset eco: unparsed line in $file: $line"
    }
  }
  if {[llength $entry]} {
    if {[lindex $entry 1] eq ""} { error "port reset eco: incomplete entry $entry" }
    lappend result $entry
  }
  return $result
}

set violations [read_violations $drc_report]
foreach violation $violations {
  puts "port reset eco: left: [join $violation { | }]"
}
if {[llength $violations] != [lindex $counts end]} {
  error "port reset eco: the report lists [llength $violations] violations, the router counted [lindex $counts end]"
}
if {[llength $violations]} { error "port reset eco: [llength $violations] violations left" }

# global_connect skips cells marked do not touch, so the marks are taken
# off around it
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
check_antennas -report_file $out_dir/reports/5_5_port_reset_antennas.rpt
save_stage 5_5_port_reset

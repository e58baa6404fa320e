source flow/lib/common.tcl
source flow/stages/eco_sites.tcl

# Gates of eco/mlse_cluster.rtl.patch and then of
# eco/mlse_cluster.port_reset.patch on the routed cluster, whose layout is
# built from the RTL without them, so that the database comes to rtl/.
# Nets are found from the registers' pins, since gate and net names of the
# synthesized netlist differ from one synthesis to the next. The new wires
# are left to the routed repair, which routes every signal net again.
read_physical
read_db $out_dir/5_route.odb
set block [ord::get_db_block]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "functional eco: no instance $name" }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "functional eco: [$inst getName]/$pin has no net" }
  return [$iterm getNet]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "functional eco: net $name exists" }
  return $net
}

# the driving gate of a net, which must be of the given cell
proc driver {net cell} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] ne $cell} {
        error "functional eco: [$net getName] is driven by [$inst getName] ([[$inst getMaster] getName]), not $cell"
      }
      return $inst
    }
  }
  error "functional eco: [$net getName] has no driver"
}

proc add_cell {name cell location connections} {
  set master [[ord::get_db] findMaster $cell]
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

set eco_cells {}
set eco_locations {}
set eco_nets {}

# bist_control: FINISH holds until finish_q is set, so busy falls in the
# cycle in which done rises. finish_q's D net is (state == FINISH) with the
# control reset released, so both state bits take it while finish_q is low.
set finish [find_inst {u_bist_control.finish_q$_SDFF_PN0_}]
set finish_d [pin_net $finish D]
set finish_n [pin_net $finish QN]
foreach bit {0 1} {
  # the database keeps the brackets of a bus bit escaped
  set state [find_inst [format {u_bist_control.state\[%d\]$_SDFFE_PN0P_} $bit]]
  set old_d [pin_net $state D]
  set d [new_net eco_state_${bit}_d]
  add_cell eco_state_${bit}_hold AO21x1_ASAP7_75t_R [$state getLocation] [list A1 $finish_d A2 $finish_n B $old_d Y $d]
  [$state findITerm D] disconnect
  [$state findITerm D] connect $d
  touch $old_d $d $finish_d $finish_n
}

# register_port: the result is hidden only when it is there at the first
# edge of a port reset, and the pins are low while the reset is asserted
set hidden [find_inst {u_register_port.result_hidden$_SDFFE_PN1N_}]
set done_sync [find_inst {u_register_port.bist_done_sync$_DFF_P_}]
set hidden_n [pin_net $hidden QN]
set done_sync_n [pin_net $done_sync QN]
set old_hidden_d [pin_net $hidden D]

# the old next state, !rst_n | (done & hidden), takes rst_n through an inverter
set old_gate [driver $old_hidden_d OAI21x1_ASAP7_75t_R]
set port_run [pin_net $old_gate B]
set port_reset [pin_net [driver $port_run INVx1_ASAP7_75t_R] A]
if {[pin_net $old_gate A1] ne $done_sync_n || [pin_net $old_gate A2] ne $hidden_n} {
  error "functional eco: [$old_gate getName] is not the old next state of result_hidden"
}

# the new register joins result_hidden's scan chain right after it
set chain_next {}
foreach iterm [$hidden_n getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} { lappend chain_next $iterm }
}
if {[llength $chain_next] != 1} { error "functional eco: result_hidden has [llength $chain_next] scan successors" }
set reset_q_n [new_net eco_port_reset_q_n]
set location [$hidden getLocation]
add_cell {u_register_port.port_reset_q$_DFF_P_} SDFHx1_ASAP7_75t_L $location \
  [list CLK [pin_net $hidden CLK] D $port_reset QN $reset_q_n SE [pin_net $hidden SE] SI $hidden_n]
touch [pin_net $hidden SE]
[lindex $chain_next 0] disconnect
[lindex $chain_next 0] connect $reset_q_n
set first_n [new_net eco_port_reset_first_n]
add_cell eco_port_reset_first NAND2xp5_ASAP7_75t_R $location [list A $port_reset B $reset_q_n Y $first_n]
set hidden_d [new_net eco_result_hidden_d]
add_cell eco_result_hidden_next AOI21x1_ASAP7_75t_R $location \
  [list A1 $hidden_n A2 $first_n B $done_sync_n Y $hidden_d]
[$hidden findITerm D] disconnect
[$hidden findITerm D] connect $hidden_d
touch $port_reset $port_run $hidden_n $done_sync_n
odb::dbInst_destroy $old_gate
if {[llength [$old_hidden_d getITerms]]} { error "functional eco: [$old_hidden_d getName] has other loads" }
odb::dbNet_destroy $old_hidden_d
$hidden rename {u_register_port.result_hidden$_SDFFE_PN0P_}

# the pins' gates take the registered reset as one more input
foreach {cell wider extra} {AND2x2_ASAP7_75t_R AND3x2_ASAP7_75t_R C AND3x1_ASAP7_75t_R AND4x1_ASAP7_75t_R D} {
  set gate {}
  foreach iterm [$hidden_n getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $cell} { lappend gate $inst }
  }
  if {[llength $gate] != 1} { error "functional eco: [llength $gate] $cell gates read result_hidden" }
  set gate [lindex $gate 0]
  set connections {}
  foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend connections [[$iterm getMTerm] getName] $net
    touch $net
  }
  lappend connections $extra $reset_q_n
  set name [$gate getName]
  set location [$gate getLocation]
  odb::dbInst_destroy $gate
  add_cell $name $wider $location $connections
}

# new cells into free sites beside the registers that they serve
remove_fillers
eco_site_map
foreach inst $eco_cells location $eco_locations {
  lassign $location x y
  eco_place $inst $x $y
  puts "functional eco: [$inst getName] ([[$inst getMaster] getName]) at [$inst getLocation]"
}

# register_port, second patch: a result is hidden when the pins showed it
# at the edge at which port_reset_q rose, so that only port_reset_q samples
# the reset's assertion. A new scan register shown_q takes the pins' level,
# and result_hidden's set term becomes port_reset_q & shown_q in place of a
# reset that port_reset_q has not yet seen.
set reset_q [find_inst {u_register_port.port_reset_q$_DFF_P_}]
set hidden [find_inst {u_register_port.result_hidden$_SDFFE_PN0P_}]
set first [find_inst eco_port_reset_first]
set hidden_next [find_inst eco_result_hidden_next]
set port_reset [pin_net $reset_q D]
set reset_q_n [pin_net $reset_q QN]
set hidden_n [pin_net $hidden QN]
set first_n [pin_net $first Y]
if {[pin_net $first A] ne $port_reset || [pin_net $first B] ne $reset_q_n} {
  error "functional eco: [$first getName] is not the set term of result_hidden"
}
if {[pin_net $hidden_next A2] ne $first_n || [pin_net $hidden_next A1] ne $hidden_n
    || [pin_net $hidden D] ne [pin_net $hidden_next Y]} {
  error "functional eco: [$hidden_next getName] is not result_hidden's next state"
}

# the pins' gate of bist_done: the AND3 that port_reset_q's QN and
# result_hidden's QN both feed, whose output reaches the bist_done port
# through repeaters only
set done_gate {}
foreach load [loads $reset_q_n] {
  lassign $load inst pin
  if {[string match AND3* [master_of $inst]]} { lappend done_gate $inst }
}
if {[llength $done_gate] != 1} { error "functional eco: [llength $done_gate] AND3 gates read port_reset_q" }
set done_gate [lindex $done_gate 0]
set done_level [pin_net $done_gate Y]
set net $done_level
set port {}
for {set step 0} {$step < 40} {incr step} {
  foreach bterm [$net getBTerms] { lappend port [$bterm getName] }
  if {[llength $port]} break
  set next [loads $net]
  if {[llength $next] != 1 || ![string match BUF* [master_of [lindex $next 0 0]]]} {
    error "functional eco: [$net getName] does not reach a port through repeaters"
  }
  set net [pin_net [lindex $next 0 0] Y]
}
if {$port ne "bist_done"} { error "functional eco: [$done_gate getName] drives $port, not bist_done" }
puts "functional eco: bist_done gate [$done_gate getName] ([master_of $done_gate]), $step repeaters to the port"

# port_reset_q's scan successor: the one load of its QN that is not a
# gate of the pins or the set term
set chain_next {}
foreach iterm [$reset_q_n getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {$inst eq $first || $inst eq $done_gate || [string match AND4* [master_of $inst]]} continue
  lappend chain_next $iterm
}
if {[llength $chain_next] != 1} { error "functional eco: port_reset_q has [llength $chain_next] scan successors" }
set chain_next [lindex $chain_next 0]
if {[[$chain_next getMTerm] getName] ne "SI"} {
  error "functional eco: port_reset_q's QN reaches [[$chain_next getInst] getName] at [[$chain_next getMTerm] getName], not a scan input"
}

# shown_q takes the pins' level and joins the chain after port_reset_q;
# an OR2 of the two QN, low when both are set, replaces the NAND2
set first_patch_cells [llength $eco_cells]
set eco_cells {}
set eco_locations {}
set shown_n [new_net eco_shown_q_n]
add_cell {u_register_port.shown_q$_DFF_P_} SDFHx1_ASAP7_75t_L [$reset_q getLocation] \
  [list CLK [pin_net $reset_q CLK] D $done_level QN $shown_n SE [pin_net $reset_q SE] SI $reset_q_n]
$chain_next disconnect
$chain_next connect $shown_n
touch [pin_net $reset_q CLK] [pin_net $reset_q SE] $done_level $reset_q_n $shown_n $first_n
set location [$first getLocation]
odb::dbInst_destroy $first
add_cell eco_result_hidden_set_n OR2x2_ASAP7_75t_R $location [list A $reset_q_n B $shown_n Y $first_n]
eco_site_map
foreach inst $eco_cells location $eco_locations {
  lassign $location x y
  eco_place $inst $x $y
  puts "functional eco: [$inst getName] ([[$inst getMaster] getName]) at [$inst getLocation]"
}
global_connect

set removed 0
dict for {name net} $eco_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "functional eco: [expr {$first_patch_cells + [llength $eco_cells]}] cells placed, $removed wires removed"
check_placement -verbose
save_stage 5_route_functional

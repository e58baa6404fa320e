# hold margin for the repairs after the tree
set hold_margin 5

# Setup repair at the cluster keeps the buffers on its long wires: in a
# placement run its buffer removal took a 600 um net from the reset
# control to the register file down to one unbuffered wire, from -295 to
# -682 ps. This file is read by the tree and global-route stages, whose
# setup repairs then run with -skip_buffer_removal; the placement stage
# passes the flag itself.
#
# Hold is repaired after the tree stage against a global route, in two
# sessions of their own that the tree stage starts once it has saved its
# database, and left out at the global-route stage:
# - at the third pass the tap means, within 24 ps at the tree, spread over
#   100 ps at global route (1,441 to 1,543 ps), and hold missed by 77 ps
#   on 963 endpoints there; so the first session routes the design
#   globally and balances the taps again on those wires, and the second
#   routes it again and repairs hold on them, in functional and in shift
#   mode;
# - hold repair inside the global-route stage's incremental routing did
#   not end (40 minutes on 521 endpoints at the second pass, 15 minutes
#   without progress on 963 at the third), while the same repair in a
#   session of its own on a global-routed database went on at about 25
#   iterations a minute; and every repair that followed a change of the
#   taps on global-route wires in the same session stopped with EST-0104
#   (inconsistent parasitics state), in three trials, whence a session for
#   each.
if {![llength [info commands repair_timing_with_removal]]} {
  rename repair_timing repair_timing_with_removal
  proc repair_timing {args} {
    if {"-setup" in $args} { lappend args -skip_buffer_removal }
    if {"-hold" in $args && [file tail [info script]] eq "groute.tcl"} {
      puts "clock: hold repaired after the tree stage on a global route of its own, left out here"
      return
    }
    uplevel 1 [list repair_timing_with_removal {*}$args]
  }
}

if {![llength [info commands save_stage_plain]]} {
  rename save_stage save_stage_plain
  proc save_stage {name} {
    save_stage_plain $name
    if {$name eq "4_cts" && ![info exists ::clock_session]} {
      clock_session rebalance
      clock_session routed_hold
      clock_session shift_hold
    }
  }
}

# Electrical repair at the cluster limits the wire length too. After the
# routed repair of the fourth pass, seven pins saw up to 559 ps of slew at
# the slow corner (limit 320) behind long unbuffered wires.
proc repair_electrical {} {
  free_test_controls
  repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $::max_wire_length
  hold_test_controls
}

# The shift sessions time the strip gate's registers. With test_mode held
# at 1 the gate's SE input is 1, and OpenSTA then passes no edge through
# the kit's ICG cells, whose falling CLK-to-GCLK arc carries the condition
# (ENA) + (!ENA * SE): the gated branch, the slices with it, had no clock
# in shift mode, and 6,930 endpoints were unconstrained in a flow session
# on the sixth pass's final database (the slices' scan inputs among them),
# while sign-off, which times them, found hold at -79.0 ps (fast) at
# scan_in into u_slice0. These sessions read the kit's sequential Liberty
# through a copy without that condition, made in the build folder.
proc shift_library {file} {
  set dir $::env(BUILD_ROOT)/platform/shift_lib
  file mkdir $dir
  set target $dir/[file tail $file]
  # written again in every session, so that a change to the kit's file or
  # to this filter always reaches the shift sessions (design review R31)
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set kept {}
  set dropped 0
  set previous ""
  foreach line $lines {
    if {[string trim $previous] eq "timing_type : combinational_fall;" &&
        [string trim $line] eq {when : "(ENA) + (!ENA * SE)";}} {
      incr dropped
    } else {
      lappend kept $line
    }
    set previous $line
  }
  if {$dropped == 0} { error "clock: no gate condition found in $file" }
  set part $target.[pid].part
  set handle [open $part w]
  puts -nonewline $handle [join $kept "\n"]
  close $handle
  file rename -force $part $target
  puts "clock: $dropped gate conditions taken out of [file tail $file] for the shift sessions"
  return $target
}

proc read_shift_corners {} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [cell_libraries $corner $::synth_vts] {
      if {[string match *_SEQ_* [file tail $lib]]} { set lib [shift_library $lib] }
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $::sram_lib
    if {"mlse_slice" in $::blackbox_modules} {
      read_liberty -corner $corner $::slice_view_dir/mlse_slice_$corner.lib
    }
  }
}

# one step on the saved tree database in an openroad session of its own,
# which saves the database again; its log goes beside the stage's
proc clock_session {step} {
  set script $::out_dir/logs/clock_$step.tcl
  set file [open $script w]
  puts $file "set ::clock_session $step"
  puts $file "source flow/lib/common.tcl"
  puts $file "source flow/lib/corners.tcl"
  puts $file "source flow/$::level/clock.tcl"
  if {$step eq "shift_hold"} {
    # the shift constraints alone, so that the resets' removal is timed
    puts $file "read_shift_corners"
    puts $file "read_db $::out_dir/4_cts.odb"
    puts $file "set ::clock_tree_built 1"
    puts $file "read_sdc constraints/$::level.shift.sdc"
    puts $file "set_parasitics"
    puts $file "set_dont_use \$::place_dont_use"
  } else {
    puts $file "load_corners $::out_dir/4_cts.odb"
  }
  puts $file "session_$step"
  puts $file "save_stage_plain 4_cts"
  close $file
  puts "clock: session $step"
  exec openroad -exit -no_init -threads [ord::thread_count] $script >& $::out_dir/logs/clock_$step.log
  puts "clock: session $step done"
}

proc session_global_route {} {
  set_routing_layers -signal [join $::route_layers -] -clock [join $::clock_route_layers -]
  set_global_routing_layer_adjustment [join $::route_layers -] $::route_adjustment
  global_route -congestion_iterations 100
}

proc session_rebalance {} {
  session_global_route
  balance_taps -global_routing
}

# The port budgets count from a reference register that the constraints
# pick as the one nearest the mean clock arrival when they are read, so
# they are read again once the global route's parasitics are in. Read
# before any parasitics, they took a register that sees the clock 187 ps
# before the input registers on the global route (fifth pass, fast
# corner), and hold repair put 15 buffers on a symbol input in vain.
proc read_budgets {sdc} {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

proc session_routed_hold {} {
  session_global_route
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  read_budgets constraints/$::level.func.sdc
  dict for {leaf entry} [tap_means] {
    puts [format "clock: tap %s at %.1f ps mean on the global route" $leaf [lindex $entry 0]]
  }
  report_stage 4_2_routed
  report_corners 4_2_routed
  repair_timing_with_removal -hold -hold_margin $::hold_margin -max_buffer_percent 20
  detailed_placement
  check_placement -verbose
  estimate_parasitics -global_routing
  report_stage 4_3_routed_hold
  report_corners 4_3_routed_hold
}

# Hold in shift mode, where test_mode passes the resets straight to the
# registers and the shift constraints time them like data: at the third
# pass's sign-off the reset synchronizers' removal missed by 271 ps
# (rst_core_n) and 257 ps (rst_reg_n), checks that the functional
# constraints, which bound the resets by set_max_delay without hold, do
# not make. This session reads the shift constraints alone (OpenSTA here
# has no reset_path to take the functional exceptions off).
proc session_shift_hold {} {
  session_global_route
  estimate_parasitics -global_routing
  read_budgets constraints/$::level.shift.sdc
  report_corners 4_4_shift
  repair_timing_with_removal -hold -hold_margin $::hold_margin -max_buffer_percent 20
  detailed_placement
  check_placement -verbose
  estimate_parasitics -global_routing
  report_corners 4_5_shift_hold
}

# clk_core enters at the middle of the west edge, and one trunk carries it
# along the north stripe to the centre of the strip. There the strip gate
# splits it into a gated and a free branch, each a one-sided H-tree to a tap
# over the middle of every slice, so that all taps have the same wire and
# buffer depth. The gate stands at the centre, beside the sequencer that
# drives its enable, because the trunk alone takes about half a cycle and an
# enable path from the centre back to the west edge would span more than
# one. The tree builder then makes the local tree of each tap, balanced
# against the slice's own insertion delay, down the channels to the south
# stripe.
# Stage length and driver follow from the wire's RC and the buffers' delay
# (scripts/trunk_stage.py; specification, Clock trunk): on M6 at twice the
# minimum spacing a BUFx12f every 140 um gives 51 ps a stage at the slow
# corner and about 750 ps from the pin to the outermost tap, with at most
# 48 ps of slew at the next input.
set trunk_buffer BUFx12f_ASAP7_75t_L

# the routed slice's view puts its registers 175 to 251 ps behind its clock
# pin at the slow corner (rising edge; the view from the slice's global
# route had 237 to 311), and a tap's local tree takes about 130 ps, so the
# top's registers hang behind four buffers of about 26 ps each after the
# tap that drives the slice pin. The strip gate's enable register hangs
# there too: on the tap itself, its scan output reached the next register
# of its chain 270 ps early (hold at the fast corner); behind the delay its
# path to the gate, which is clocked at the centre, met setup by 40 ps at the
# slow corner (third pass's sign-off).
set delay_buffer BUFx4_ASAP7_75t_L
set delay_buffers 4
set trunk_spacing 140.0
# Each trunk has a row of its own in the north stripe. On the second pass
# the trunk and the gated tree shared the row at 126 um, under the symbol
# pins at the centre of the north edge, and global route took the trunk's
# last segment 500 um round through the south stripe (1.34 ns of slew at
# the strip gate's input); the rows now keep clear of the pins' corner.
set main_trunk_y 118.0
set gated_trunk_y 122.0
set free_trunk_y 114.0

# The registers in the south stripe get trees of their own: a run down the
# centre channel from the gate (and from the free branch) to the south
# stripe, and a one-sided H-tree there like the north one. Hung on the
# north taps, their local trees crossed the slices' height in the channels,
# and at global route such a tap's tree was 700 ps later than at the tree
# (first cluster global route). The run down costs about one trunk stage, and
# the south trees are smaller, so their taps take fewer delay buffers.
set gated_south_y 8.0
set free_south_y 4.0
set delay_buffers_south 3
# sinks below this height (um) are taken from the south taps
set south_limit 62.0

# The trunk's nets keep twice the minimum spacing on M6 and M7 and four
# times on M2 to M5, which makes the lower layers cost the global router
# twice the tracks, so that the runs stay on M6 (east-west) and M7. At the
# third pass's extraction a north-west trunk segment of 113 um read 26 to
# 47 fF, against 8 fF for the same length in the east, and the north-west
# taps came 300 ps after the south ones at sign-off. The rule of those
# passes, written {M2:M7 2*}, was not the syntax that create_ndr reads
# ("*2"); it only warned (ODB-1009) and left every spacing at zero.
proc trunk_rule {} {
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule trunk_spacing]
  if {$rule eq "NULL"} {
    create_ndr -name trunk_spacing -spacing {M2:M5 *4 M6:M7 *2}
    set rule [$block findNonDefaultRule trunk_spacing]
  }
  return $rule
}

proc trunk_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  $net setNonDefaultRule [trunk_rule]
  return $net
}

# one trunk buffer at x, y (um) on input_net; returns its output net
proc trunk_cell {name x y input_net {master ""}} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  if {$master eq ""} { set master $::trunk_buffer }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  $inst setPlacementStatus PLACED
  set ::trunk_location([$inst getName]) [$inst getLocation]
  [$inst findITerm A] connect $input_net
  set output [trunk_net ${name}_clk]
  [$inst findITerm Y] connect $output
  lappend ::trunk_cells $inst
  return $output
}

# repeaters from x0 to x1 along y, the last one at x1
proc trunk_run {name input_net x0 x1 y} {
  set count [expr {max(1, int(ceil(abs($x1 - $x0) / $::trunk_spacing)))}]
  set net $input_net
  for {set step 1} {$step <= $count} {incr step} {
    set net [trunk_cell ${name}_$step [expr {$x0 + ($x1 - $x0) * $step / double($count)}] $y $net]
  }
  return $net
}

# a buffer at y0 and repeaters down to y1 at x, the last one at y1
proc trunk_down {name input_net x y0 y1} {
  set count [expr {max(1, int(ceil(abs($y1 - $y0) / $::trunk_spacing)))}]
  set net [trunk_cell ${name}_0 $x $y0 $input_net]
  for {set step 1} {$step <= $count} {incr step} {
    set net [trunk_cell ${name}_$step $x [expr {$y0 + ($y1 - $y0) * $step / double($count)}] $net]
  }
  return $net
}

# one-sided H-tree from x over the taps in the list, with no branch towards
# taps that have no sinks; returns {x net} pairs
proc trunk_tree {name input_net x y taps wanted} {
  if {[llength $taps] == 1} {
    return [list [list [lindex $taps 0] [trunk_run ${name}_tap $input_net $x [lindex $taps 0] $y]]]
  }
  set half [expr {[llength $taps] / 2}]
  set leaves {}
  foreach side [list [lrange $taps 0 [expr {$half - 1}]] [lrange $taps $half end]] suffix {w e} {
    set needed 0
    foreach tap $side {
      if {$tap in $wanted} { set needed 1 }
    }
    if {!$needed} continue
    set middle [expr {([lindex $side 0] + [lindex $side end]) / 2.0}]
    set net [trunk_run $name$suffix $input_net $x $middle $y]
    lappend leaves {*}[trunk_tree $name$suffix $net $middle $y $side $wanted]
  }
  return $leaves
}

# the clock sinks of a net: register and macro clock pins, the strip gate
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  return $sinks
}

proc nearest_tap {iterm taps} {
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set best 0
  for {set index 1} {$index < [llength $taps]} {incr index} {
    if {abs([lindex $taps $index] - $x) < abs([lindex $taps $best] - $x)} { set best $index }
  }
  return $best
}

# Leaves of the local trees: at most 12 sinks within 30 um on a BUFx8 or
# larger. With the tree builder's defaults (20 sinks, 50 um, BUFx4 allowed)
# the fourth pass's sign-off found 36 clock pins above the 60 ps slew limit
# at the typical corner, up to 142.6 ps.
set leaf_sinks 12
set leaf_diameter 30

proc build_clock_tree {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set ::trunk_cells {}

  # taps over the middle of each slice, west to east
  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mlse_slice"} continue
    set box [$inst getBBox]
    lappend taps [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  }
  set taps [lsort -real $taps]
  set centre [expr {([lindex $taps 0] + [lindex $taps end]) / 2.0}]

  # the strip gate at the centre, on the trunk's end
  set port_net [[$block findBTerm clk_core] getNet]
  set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $micron}]
  set gate [$block findInst u_clock_control.u_strip_gate.u_icg]
  set gated_net [[$gate findITerm GCLK] getNet]

  # the strip gate's enable register beside the gate, before the sinks are
  # shared among the taps
  set enables 0
  foreach inst [$block getInsts] {
    if {![string match u_clock_control.enable_root* [$inst getName]]} continue
    $inst setLocation [expr {round(($centre + 6.0) * $micron)}] [expr {round(($::gated_trunk_y - 1.5) * $micron)}]
    incr enables
  }
  if {$enables != 1} { error "clock: $enables enable registers found for the strip gate" }


  # sinks by tap and side; a branch leaves out taps without sinks. The
  # slices' clock pins and the gate's enable register stay on the north taps.
  set gated_sinks [clock_sinks $gated_net]
  set free_sinks {}
  foreach iterm [clock_sinks $port_net] {
    if {[$iterm getInst] ne $gate} { lappend free_sinks $iterm }
  }
  foreach sinks [list $gated_sinks $free_sinks] kind {gated free} {
    foreach side {north south} {
      set by_tap($kind,$side) [lrepeat [llength $taps] {}]
    }
    foreach iterm $sinks {
      set inst [$iterm getInst]
      set box [$inst getBBox]
      set side north
      if {![[$inst getMaster] isBlock] && ![string match u_clock_control.enable_root* [$inst getName]] &&
          ([$box yMin] + [$box yMax]) / 2.0 / $micron < $::south_limit} {
        set side south
      }
      set index [nearest_tap $iterm $taps]
      lset by_tap($kind,$side) $index [concat [lindex $by_tap($kind,$side) $index] [list $iterm]]
    }
  }
  foreach iterm [concat $gated_sinks $free_sinks] {
    $iterm disconnect
  }

  # trunk from the pin to the centre, then the gate, and two buffers on the
  # free branch for the gate's delay
  set trunk [trunk_cell trunk_root 2.0 $pin_y $port_net]
  set trunk [trunk_run trunk_rise $trunk 2.0 2.0 $::main_trunk_y]
  set trunk [trunk_run trunk $trunk 2.0 $centre $::main_trunk_y]
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $trunk
  $gate setLocation [expr {round(($centre + 2.0) * $micron)}] [expr {round($::gated_trunk_y * $micron)}]
  set start(gated,north) [trunk_cell trunk_gated_root [expr {$centre + 4.0}] $::gated_trunk_y $gated_net]
  set free_start [trunk_cell trunk_free_root_0 [expr {$centre + 2.0}] $::free_trunk_y $trunk]
  set start(free,north) [trunk_cell trunk_free_root_1 [expr {$centre + 4.0}] $::free_trunk_y $free_start]

  # the runs down the centre channel to the south stripe
  set start(gated,south) [trunk_down trunk_gated_down $gated_net [expr {$centre - 1.0}] \
    [expr {$::gated_trunk_y - 2.0}] $::gated_south_y]
  set start(free,south) [trunk_down trunk_free_down $free_start [expr {$centre + 1.0}] \
    [expr {$::free_trunk_y - 4.0}] $::free_south_y]

  set leaf_nets {}
  foreach kind {gated free} {
    foreach side {north south} {
      if {$side eq "north"} {
        set y [set ::${kind}_trunk_y]
        set buffers $::delay_buffers
      } else {
        set y [set ::${kind}_south_y]
        set buffers $::delay_buffers_south
      }
      set used {}
      foreach tap $taps sinks $by_tap($kind,$side) {
        if {[llength $sinks]} { lappend used $tap }
      }
      if {![llength $used]} {
        puts "clock: no $kind sinks in the $side stripe"
        continue
      }
      foreach leaf [trunk_tree trunk_${kind}_$side $start($kind,$side) $centre $y $taps $used] {
        lassign $leaf tap net
        set sinks [lindex $by_tap($kind,$side) [lsearch -real $taps $tap]]
        set delayed $net
        for {set step 1} {$step <= $buffers} {incr step} {
          set delayed [trunk_cell [$net getName]_delay_$step [expr {$tap + 0.6 * $step}] [expr {$y - 2.0}] $delayed \
            $::delay_buffer]
        }
        set early 0
        foreach iterm $sinks {
          set inst [$iterm getInst]
          if {[[$inst getMaster] isBlock]} {
            $iterm connect $net
            incr early
          } else {
            $iterm connect $delayed
          }
        }
        lappend leaf_nets [$delayed getName]
        puts [format "clock: %s %s tap at %.1f um with %d sinks, %d of them ahead of the delay" $kind $side $tap \
          [llength $sinks] $early]
      }
    }
  }

  build_reg_tree

  # the trunk on legal sites, then fixed: at the first global route the
  # placer had moved the last delay buffer of every gated tap 110 um down
  # into the south stripe, 700 ps away from its tap
  detailed_placement
  set moved 0.0
  foreach inst $::trunk_cells {
    set inst_name [$inst getName]
    set wanted_location $::trunk_location($inst_name)
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - [lindex $wanted_location 0]) + abs($y - [lindex $wanted_location 1])) / double($micron)}]
    set moved [expr {max($moved, $distance)}]
    if {$distance > 5.0} { error "clock: legalization moved $inst_name by $distance um" }
    $inst setPlacementStatus FIRM
  }
  puts [format "clock: trunk legalized, no buffer moved more than %.2f um" $moved]

  # supplies first: global_connect passes over dont_touch cells, which left
  # the trunk's 440 supply pins on no net at the second pass's sign-off
  global_connect
  # repair and timing leave the trunk alone
  foreach inst $::trunk_cells {
    set_dont_touch [$inst getName]
  }
  puts "clock: [llength $::trunk_cells] trunk buffers"

  # local trees under each tap, balanced against the slices' views, and the
  # register port's small tree
  set_wire_rc -clock -layer M5
  clock_tree_synthesis -clk_nets $leaf_nets -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size $::leaf_sinks \
    -sink_clustering_max_diameter $::leaf_diameter
  split_far_sinks
  balance_taps
  report_split_sinks
}

# The tree builder does not hold its leaf diameter where a tap's registers
# are few and scattered. At the sixth pass, with the registers where
# placement left them (3_place and 4_cts give the same locations), the leaf
# clknet_leaf_23_trunk_gated_northewe_tap_1 had its BUFx8 at x = 1,437 um
# and 6 registers from 1,265 to 1,508 um, and a free tap's last delay
# buffer drove its one register over 192 um; 50 of 561 clock nets spanned
# more than 50 um, and sign-off found 27 clock pins at up to 256 ps of slew
# at the typical corner (limit 60). Each register whose clock pin lies
# farther than leaf_reach from its driver is therefore taken off and hung
# on a leaf buffer of its own square (reg_cluster um), fed from the same
# net, with a repeater every split_spacing um on the way.
#
# Fed from the leaf net itself (the seventh pass), such a register saw
# its leaf buffer and then one to three repeaters: on that pass's tree
# database the 102 moved registers lay 14 to 131 ps (slow corner) after
# their tap's mean (design review R29). A group is therefore fed from the
# net that drives its old leaf buffer, in parallel with that buffer, so
# that its first repeater stands at the leaf's depth, and the repeaters
# are 160 um apart, so that most groups have one. In a trial on the sixth
# pass's placement (slow corner, placement parasitics, right after the
# tree) the moved registers then lay -19.6 to +34.8 ps from their tap's
# mean, against +22.3 to +138.5 ps fed from the leaf net. A leaf driven
# by a trunk cell (a tap's last delay buffer) or by anything but a buffer
# (a clock gate, an inverter) keeps the leaf net as the feed. The tree
# stage reports every moved register's latency against its tap's mean.
set leaf_reach 40.0
set split_spacing 160.0
set split_buffer BUFx8_ASAP7_75t_L

set split_moved {}

proc split_far_sinks {} {
  set ::split_moved {}
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::split_buffer]
  set nets 0
  set buffers 0
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
    set driver ""
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    # the feed: the leaf buffer's own input where the driver is a free
    # buffer of the tree builder
    set driver_inst [$driver getInst]
    set root $net
    if {![$driver_inst isDoNotTouch] &&
        [string match BUF* [[$driver_inst getMaster] getName]]} {
      set input [$driver_inst findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} { set root [$input getNet] }
    }
    set box [$driver_inst getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    set groups [dict create]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
      if {abs($x - $dx) + abs($y - $dy) <= $::leaf_reach} continue
      dict lappend groups [expr {int($x / $::reg_cluster)}],[expr {int($y / $::reg_cluster)}] [list $iterm $x $y]
    }
    if {![dict size $groups]} continue
    incr nets
    set index 0
    dict for {key members} $groups {
      set sx 0.0
      set sy 0.0
      foreach member $members {
        lassign $member iterm x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        $iterm disconnect
      }
      set cx [expr {$sx / [llength $members]}]
      set cy [expr {$sy / [llength $members]}]
      # repeaters along x, then y, the last one at the square's centre
      set length [expr {abs($cx - $dx) + abs($cy - $dy)}]
      set count [expr {max(1, int(ceil($length / $::split_spacing)))}]
      set feed $root
      for {set step 1} {$step <= $count} {incr step} {
        set along [expr {$length * $step / double($count)}]
        if {$along <= abs($cx - $dx)} {
          set x [expr {$dx + ($cx > $dx ? $along : -$along)}]
          set y $dy
        } else {
          set x $cx
          set y [expr {$dy + ($cy > $dy ? 1 : -1) * ($along - abs($cx - $dx))}]
        }
        set name split${index}_${step}_[$net getName]
        set inst [odb::dbInst_create $block $master buf_$name]
        $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $feed
        set feed [odb::dbNet_create $block $name]
        $feed setSigType CLOCK
        [$inst findITerm Y] connect $feed
        incr buffers
      }
      foreach member $members {
        [lindex $member 0] connect $feed
        lappend ::split_moved [[[lindex $member 0] getInst] getName]
        incr moved
      }
      incr index
    }
  }
  global_connect
  puts "clock: $moved registers on $nets stretched leaves moved to $buffers split buffers"
}

# every moved register's clock arrival against its tap's mean (worst of
# the loaded corners, the parasitics that the caller set); the tree stage
# calls it after the taps are balanced
proc report_split_sinks {} {
  if {![llength $::split_moved]} {
    puts "clock: no registers moved to split leaves"
    return
  }
  set means [tap_means]
  set low ""
  set high ""
  set over 0
  foreach name $::split_moved {
    set net [[[[ord::get_db_block] findInst $name] findITerm CLK] getNet]
    if {![regexp {(trunk_\S+_tap_\d+_clk_delay_\d+_clk)$} [$net getName] -> leaf] ||
        ![dict exists $means $leaf]} {
      puts [format "clock: moved register %s on %s, on no tap, at %.1f ps" $name [$net getName] \
        [pin_arrival $name/CLK]]
      continue
    }
    set offset [expr {[pin_arrival $name/CLK] - [lindex [dict get $means $leaf] 0]}]
    puts [format "clock: moved register %s at %+.1f ps from its tap's mean" $name $offset]
    if {$low eq "" || $offset < $low} { set low $offset }
    if {$high eq "" || $offset > $high} { set high $offset }
    if {abs($offset) > 20.0} { incr over }
  }
  puts [format "clock: %d moved registers from %+.1f to %+.1f ps of their tap's mean, %d beyond 20 ps" \
    [llength $::split_moved] $low $high $over]
}

# The register port's clock, clk_reg, has its own small tree. Its 73
# registers lie between the west edge, where the port is, and the register
# file 700 um east in the north stripe. The tree builder's tree of the
# third pass left the port's wire to its root 356 um long with no buffer
# (627 ps of slew at the root's input) and clustered registers up to 360 um
# apart onto one leaf (818 ps at a clock pin against 60 at TT). Here the
# registers are grouped by squares of reg_cluster um, each group gets a
# leaf buffer at its centre, and a spine of trunk buffers from the port
# along the reg_spine_y row feeds the leaves: no wire of the tree is
# longer than a trunk spacing or a square's diagonal.
set reg_cluster 20.0
set reg_spine_y 110.0
set reg_leaf_buffer BUFx12f_ASAP7_75t_L
# At the sixth pass one square held 43 registers on one leaf, above the 40
# that the project's clock-tree check allows a leaf net.
set reg_leaf_sinks 24

proc build_reg_tree {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set port [$block findBTerm clk_reg]
  set port_net [$port getNet]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $micron}]

  set squares [dict create]
  foreach iterm [clock_sinks $port_net] {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    set key [expr {int($x / $::reg_cluster)}],[expr {int($y / $::reg_cluster)}]
    dict lappend squares $key [list $iterm $x $y]
  }
  if {![dict size $squares]} { error "clock: no clk_reg sinks" }
  # a full square is dealt west to east onto leaves of at most
  # reg_leaf_sinks registers
  set groups [dict create]
  dict for {key members} $squares {
    set parts [expr {int(ceil([llength $members] / double($::reg_leaf_sinks)))}]
    set members [lsort -real -index 1 $members]
    set size [expr {int(ceil([llength $members] / double($parts)))}]
    for {set part 0} {$part < $parts} {incr part} {
      dict set groups $key,$part [lrange $members [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    }
  }

  set leaves {}
  set east 0.0
  dict for {key members} $groups {
    set sx 0.0
    set sy 0.0
    foreach member $members {
      lassign $member iterm x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      $iterm disconnect
    }
    set cx [expr {$sx / [llength $members]}]
    set cy [expr {$sy / [llength $members]}]
    lappend leaves [list $cx $cy [lmap member $members { lindex $member 0 }]]
    set east [expr {max($east, $cx)}]
  }

  # root at the port, a rise to the spine's row, repeaters east along it;
  # each leaf hangs on the spine segment over it
  set net [trunk_cell reg_root 2.0 $pin_y $port_net]
  set net [trunk_cell reg_rise 2.0 $::reg_spine_y $net]
  set count [expr {max(1, int(ceil(($east - 2.0) / $::trunk_spacing)))}]
  set segments [list [list 2.0 $net]]
  for {set step 1} {$step < $count} {incr step} {
    set x [expr {2.0 + ($east - 2.0) * $step / double($count)}]
    set net [trunk_cell reg_spine_$step $x $::reg_spine_y $net]
    lappend segments [list $x $net]
  }
  set index 0
  foreach leaf [lsort -real -index 0 $leaves] {
    lassign $leaf cx cy sinks
    set feed [lindex $segments 0 1]
    foreach segment $segments {
      if {[lindex $segment 0] <= $cx} { set feed [lindex $segment 1] }
    }
    set output [trunk_cell reg_leaf_$index $cx $cy $feed $::reg_leaf_buffer]
    foreach iterm $sinks {
      $iterm connect $output
    }
    puts [format "clock: clk_reg leaf %d at (%.1f, %.1f) um with %d registers" $index $cx $cy [llength $sinks]]
    incr index
  }
  puts "clock: clk_reg tree of [expr {$count + 1}] spine buffers and $index leaves"
}

# The tree builder balances each tap's local tree alone, so a tap with few
# sinks reaches them earlier than a full one: at the second pass's global
# route the free taps' means spread from 1,808 to 1,926 ps against 1,900 to
# 1,945 on the gated ones, and the port registers, spread over both kinds,
# missed the port skew bar by 33 ps. Each tap whose registers' mean arrival
# (slow corner, placement parasitics) lies more than half a delay buffer
# before the latest tap's gets as many more delay buffers as the difference
# holds.
proc tap_means {} {
  set block [ord::get_db_block]
  # arrivals are searched only once timing has been updated
  report_worst_slack -max
  array set sum {}
  array set count {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    if {![regexp {(trunk_\S+_tap_\d+_clk_delay_\d+_clk)$} [[$clock_pin getNet] getName] -> leaf]} continue
    set vertex [lindex [[get_pins [$inst getName]/CLK] vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} { error "clock: no arrival at [$inst getName]/CLK" }
    if {![info exists sum($leaf)]} {
      set sum($leaf) 0.0
      set count($leaf) 0
    }
    set sum($leaf) [expr {$sum($leaf) + [sta::time_sta_ui [$path arrival]]}]
    incr count($leaf)
  }
  set means {}
  foreach leaf [lsort [array names count]] {
    dict set means $leaf [list [expr {$sum($leaf) / $count($leaf)}] $count($leaf)]
  }
  return $means
}

proc pin_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $pin] vertices] 0] rise max]
  if {$path eq "NULL"} { error "clock: no arrival at $pin" }
  return [sta::time_sta_ui [$path arrival]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "clock: no driver on [$net getName]"
}

# parasitics: -placement at the tree, -global_routing at global route,
# where the taps are balanced a second time against the routed wires
#
# At global route the target is the taps' median rather than the latest
# tap, and a tap later than the median gives up delay buffers (keeping its
# first): in a trial on the third pass's tree, the free tap of the input
# stage and LMS (1,073 registers) came 100 ps after the others there, and
# delaying every other tap to it would have moved the top's registers that
# far from the slices' own, which hang on the taps ahead of the delay.
proc balance_taps {{parasitics -placement}} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set_propagated_clock [all_clocks]
  # on global-route wires the caller routes the changed taps again and
  # reports their means
  set routed [expr {$parasitics ne "-placement"}]
  estimate_parasitics $parasitics
  set means [tap_means]
  set latest 0.0
  set all {}
  dict for {leaf entry} $means {
    set latest [expr {max($latest, [lindex $entry 0])}]
    lappend all [lindex $entry 0]
  }
  if {$parasitics ne "-placement"} {
    set all [lsort -real $all]
    set latest [lindex $all [expr {[llength $all] / 2}]]
    puts [format "clock: taps balanced to their median, %.1f ps" $latest]
  }
  set added {}
  set removed 0
  dict for {leaf entry} $means {
    lassign $entry mean count
    # the leaf net keeps its name; its driver is the tap's last delay buffer
    regexp {^(.*_tap_\d+_clk)_delay_\d+_clk$} $leaf -> tap_net
    set leaf_net [$block findNet $leaf]
    set last_cell [net_driver $leaf_net]
    regexp {_delay_(\d+)$} [$last_cell getName] -> last
    set before_cell [net_driver [[$last_cell findITerm A] getNet]]
    set step [expr {[pin_arrival [$last_cell getName]/A] - [pin_arrival [$before_cell getName]/A]}]
    set extra [expr {int(floor(($latest - $mean) / $step + 0.5))}]
    puts [format "clock: tap %s, %d registers at %.1f ps mean, %.1f ps before the target; %d buffers of %.1f ps added" \
      $tap_net $count $mean [expr {$latest - $mean}] $extra $step]
    # a late tap gives up delay buffers, down to its first
    while {$extra < 0 && [regexp {_delay_\d+$} [$before_cell getName]]} {
      set in_net [[$last_cell findITerm A] getNet]
      unset_dont_touch [$last_cell getName]
      unset_dont_touch [$before_cell getName]
      [$last_cell findITerm Y] disconnect
      [$last_cell findITerm A] disconnect
      [$before_cell findITerm Y] disconnect
      [$before_cell findITerm Y] connect $leaf_net
      puts "clock: [$last_cell getName] removed"
      odb::dbInst_destroy $last_cell
      odb::dbNet_destroy $in_net
      set_dont_touch [$before_cell getName]
      set last_cell $before_cell
      set before_cell [net_driver [[$last_cell findITerm A] getNet]]
      incr extra
      incr removed
    }
    lassign [$last_cell getLocation] x y
    set driver $last_cell
    if {$extra > 0} { unset_dont_touch [$last_cell getName] }
    for {set index 1} {$index <= $extra} {incr index} {
      set number [expr {$last + $index}]
      set between [trunk_net ${tap_net}_delay_${number}_in]
      [$driver findITerm Y] disconnect
      [$driver findITerm Y] connect $between
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::delay_buffer] ${tap_net}_delay_$number]
      $inst setLocation [expr {$x + round(0.6 * $index * $micron)}] $y
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $between
      [$inst findITerm Y] connect $leaf_net
      set ::trunk_location([$inst getName]) [$inst getLocation]
      lappend added $inst
      set driver $inst
    }
    if {$extra > 0} { set_dont_touch [$last_cell getName] }
  }
  if {[llength $added] || $removed} {
    detailed_placement
    foreach inst $added {
      lassign $::trunk_location([$inst getName]) x0 y0
      lassign [$inst getLocation] x y
      set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double($micron)}]
      if {$distance > 5.0} { error "clock: legalization moved [$inst getName] by $distance um" }
      $inst setPlacementStatus FIRM
    }
    global_connect
    foreach inst $added {
      set_dont_touch [$inst getName]
      lappend ::trunk_cells $inst
    }
    if {!$routed} {
      estimate_parasitics $parasitics
      dict for {leaf entry} [tap_means] {
        puts [format "clock: tap %s now at %.1f ps mean" $leaf [lindex $entry 0]]
      }
    }
  }
  puts "clock: [llength $added] delay buffers added and $removed removed to balance the taps"
}

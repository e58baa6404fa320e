# hold margin for the repairs after the tree
set hold_margin 5

# Setup repair at the cluster keeps the buffers on its long wires: in a
# placement run its buffer removal took a 600 um net from the reset
# control to the register file down to one unbuffered wire, from -295 to
# -682 ps. This file is read by the tree and global-route stages, whose
# setup repairs then run with -skip_buffer_removal; the placement stage
# passes the flag itself.
if {![llength [info commands repair_timing_with_removal]]} {
  rename repair_timing repair_timing_with_removal
  proc repair_timing {args} {
    if {"-setup" in $args} { lappend args -skip_buffer_removal }
    # Hold repair at global route, inside the stage's incremental routing,
    # has not ended at the cluster: after 40 minutes on 521 endpoints at the
    # second pass, and after 15 minutes without one line of progress on 963
    # endpoints (-77 ps, mostly scan inputs of the input stage) at the third.
    # Hold is repaired after the tree only, and what global route adds is
    # left to the routed database.
    if {"-hold" in $args && [file tail [info script]] eq "groute.tcl"} {
      puts "clock: hold repair at global route left out at the cluster"
      return
    }
    uplevel 1 [list repair_timing_with_removal {*}$args]
  }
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
set trunk_buffer BUFx16f_ASAP7_75t_L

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
set trunk_spacing 120.0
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

proc trunk_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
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
  clock_tree_synthesis -clk_nets [concat $leaf_nets clk_reg] -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable
  buffer_far_leaves clk_reg
  balance_taps
}

# The register port's registers sit in a channel beside the register file,
# where the tree builder places no buffer: at the second pass a leaf buffer
# in the north stripe drove 16 of them 90 um away, and 113 clk_reg pins
# missed the clock slew bar (191 ps at TT, at most 60). Each leaf net of
# that tree whose sinks lie more than 30 um from their driver gets a buffer
# at the sinks' centre.
proc buffer_far_leaves {clock} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  set added {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {$name ne $clock && ![string match clknet_*_$clock $name]} continue
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {![[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || ![llength $sinks]} continue
    set sx 0.0
    set sy 0.0
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set cx [expr {$sx / [llength $sinks]}]
    set cy [expr {$sy / [llength $sinks]}]
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {(abs($cx - $dx) + abs($cy - $dy)) / double($micron)}]
    if {$distance <= 30.0} continue
    set index [llength $added]
    set inst [odb::dbInst_create $block $master ${clock}_leaf_$index]
    $inst setLocation [expr {round($cx)}] [expr {round($cy)}]
    $inst setPlacementStatus PLACED
    set leaf [trunk_net ${clock}_leaf_${index}_clk]
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $leaf
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $leaf
    lappend added $inst
    puts [format "clock: %s leaf buffer %d for %d sinks %.1f um from %s" $clock $index [llength $sinks] $distance \
      [[$driver getInst] getName]]
  }
  if {[llength $added]} {
    detailed_placement
    global_connect
  }
  puts "clock: [llength $added] leaf buffers added on $clock"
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

proc balance_taps {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set means [tap_means]
  set latest 0.0
  dict for {leaf entry} $means {
    set latest [expr {max($latest, [lindex $entry 0])}]
  }
  set added {}
  dict for {leaf entry} $means {
    lassign $entry mean count
    regexp {^(.*_tap_\d+_clk)_delay_(\d+)_clk$} $leaf -> tap_net last
    set last_cell [$block findInst ${tap_net}_delay_$last]
    set step [expr {[pin_arrival ${tap_net}_delay_$last/A] - [pin_arrival ${tap_net}_delay_[expr {$last - 1}]/A]}]
    set extra [expr {int(floor(($latest - $mean) / $step + 0.5))}]
    puts [format "clock: tap %s, %d registers at %.1f ps mean, %.1f ps before the latest; %d buffers of %.1f ps added" \
      $tap_net $count $mean [expr {$latest - $mean}] $extra $step]
    lassign [$last_cell getLocation] x y
    set leaf_net [$block findNet $leaf]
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
  if {[llength $added]} {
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
    estimate_parasitics -placement
    dict for {leaf entry} [tap_means] {
      puts [format "clock: tap %s now at %.1f ps mean" $leaf [lindex $entry 0]]
    }
  }
  puts "clock: [llength $added] delay buffers added to balance the taps"
}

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
    # hold repair at global route had not ended after 40 minutes on 521
    # endpoints (input-stage registers whose hold and setup pull against
    # each other), so at the cluster hold is repaired after the tree only,
    # and what global route adds is left to the routed database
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

# the slice's view puts its registers about 330 ps behind its clock pin,
# and a tap's local tree takes about 130 ps, so the top's registers hang
# behind six buffers of about 27 ps each after the tap that drives the
# slice pin; the strip gate's enable register stays on the tap itself,
# which leaves its path to the gate, clocked at the centre, most of a cycle
set delay_buffer BUFx4_ASAP7_75t_L
set delay_buffers 6
set trunk_spacing 120.0
set gated_trunk_y 126.0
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
set delay_buffers_south 5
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
    $inst setLocation [expr {round(($centre + 2.0) * $micron)}] [expr {round(($::gated_trunk_y - 3.0) * $micron)}]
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
  set trunk [trunk_run trunk_rise $trunk 2.0 2.0 $::gated_trunk_y]
  set trunk [trunk_run trunk $trunk 2.0 $centre $::gated_trunk_y]
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $trunk
  $gate setLocation [expr {round(($centre + 2.0) * $micron)}] [expr {round($::gated_trunk_y * $micron)}]
  set start(gated,north) [trunk_cell trunk_gated_root [expr {$centre + 4.0}] $::gated_trunk_y $gated_net]
  set free_start [trunk_cell trunk_free_root_0 [expr {$centre + 2.0}] $::free_trunk_y $trunk]
  set start(free,north) [trunk_cell trunk_free_root_1 [expr {$centre + 4.0}] $::free_trunk_y $free_start]

  # the runs down the centre channel to the south stripe
  set start(gated,south) [trunk_down trunk_gated_down $gated_net [expr {$centre - 1.0}] \
    [expr {$::gated_trunk_y - 4.0}] $::gated_south_y]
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
          if {[[$inst getMaster] isBlock] || [string match u_clock_control.enable_root* [$inst getName]]} {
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

  # repair and timing leave the trunk alone
  foreach inst $::trunk_cells {
    set_dont_touch [$inst getName]
  }
  puts "clock: [llength $::trunk_cells] trunk buffers"
  global_connect

  # local trees under each tap, balanced against the slices' views, and the
  # register port's small tree
  set_wire_rc -clock -layer M5
  clock_tree_synthesis -clk_nets [concat $leaf_nets clk_reg] -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable
}

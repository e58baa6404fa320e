# openroad -exit -no_init scripts/stripe_tracks.tcl, with ODB (default
# build/mlse_cluster/5_route.odb) optionally set; a global-routed database
# is measured on its route guides

source flow/mlse_cluster/setup.tcl
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/mlse_cluster/5_route.odb"}]

proc fail {message} {
  puts stderr "stripe-tracks: $message"
  exit 1
}

if {![file exists $odb]} { fail "no database $odb" }
read_db $odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# regions: the stripes over the slices' span and the channels between them
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mlse_slice"} {
    set box [$inst getBBox]
    lappend slices [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $slices] == 0} { fail "no mlse_slice instance in $odb" }
set slices [lsort -integer -index 1 $slices]
set die [$block getDieArea]
set west [lindex $slices 0 1]
set east [lindex $slices end 3]
set bottom [tcl::mathfunc::min {*}[lmap slice $slices { lindex $slice 2 }]]
set top [tcl::mathfunc::max {*}[lmap slice $slices { lindex $slice 4 }]]

set regions [list [list north $west $top $east [$die yMax]] [list south $west [$die yMin] $east $bottom]]
for {set index 1} {$index < [llength $slices]} {incr index} {
  lassign [lindex $slices [expr {$index - 1}]] left_name - left_y1 left_x2 left_y2
  lassign [lindex $slices $index] right_name right_x1 right_y1 - right_y2
  lappend regions [list "$left_name/$right_name" $left_x2 [expr {max($left_y1, $right_y1)}] \
    $right_x1 [expr {min($left_y2, $right_y2)}]]
}
foreach region $regions {
  lassign $region name x1 y1 x2 y2
  if {$x2 <= $x1 || $y2 <= $y1} {
    fail [format "region %s is empty (%.3f %.3f %.3f %.3f um)" $name \
      [expr {$x1 / $micron}] [expr {$y1 / $micron}] [expr {$x2 / $micron}] [expr {$y2 / $micron}]]
  }
}

# routing layers of the top
lassign $route_layers lowest highest
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getRoutingLevel] < [[$tech findLayer $lowest] getRoutingLevel]} continue
  if {[$layer getRoutingLevel] > [[$tech findLayer $highest] getRoutingLevel]} continue
  lappend layers [$layer getName]
}

# segments per layer as {horizontal position from to}: the centre line of
# each detailed-route wire, or of each global-route guide when the database
# has no wires yet; a guide reaches half a gcell past the centres of the
# gcells it joins, so half its width is taken off each end
foreach name $layers {
  set segments($name) {}
}
proc add_segment {layer x1 y1 x2 y2} {
  if {![info exists ::segments($layer)]} return
  set dx [expr {$x2 - $x1}]
  set dy [expr {$y2 - $y1}]
  if {$dx > $dy} {
    lappend ::segments($layer) [list 1 [expr {($y1 + $y2) / 2}] [expr {$x1 + $dy / 2}] [expr {$x2 - $dy / 2}]]
  } elseif {$dy > $dx} {
    lappend ::segments($layer) [list 0 [expr {($x1 + $x2) / 2}] [expr {$y1 + $dx / 2}] [expr {$y2 - $dx / 2}]]
  }
}

set wired 0
set guided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr wired
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      add_segment [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
  }
}
if {$wired == 0} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set guides [$net getGuides]
    if {[llength $guides] == 0} continue
    incr guided
    foreach guide $guides {
      set box [$guide getBox]
      add_segment [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}
if {$wired == 0 && $guided == 0} { fail "$odb has neither signal wires nor global-route guides" }
if {$wired > 0} {
  set source "$wired nets with detailed-route wires"
} else {
  set source "$guided nets with global-route guides"
}

# supply straps on the same layers, which take the tracks under them and
# within a spacing of their edges
foreach name $layers {
  set straps($name) {}
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {![info exists straps($layer)]} continue
      if {[$box getDX] >= [$box getDY]} {
        lappend straps($layer) [list 1 [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
      } else {
        lappend straps($layer) [list 0 [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
}

# length of a set of intervals, overlaps counted once
proc covered_length {spans} {
  set total 0
  set reach {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span from to
    if {$reach eq "" || $from > $reach} {
      set reach $to
      incr total [expr {$to - $from}]
    } elseif {$to > $reach} {
      incr total [expr {$to - $reach}]
      set reach $to
    }
  }
  return $total
}

# the most segments that one cut across the region meets, with touching
# ends not counted as overlapping
proc busiest_cut {spans} {
  set events {}
  foreach span $spans {
    lappend events [list [lindex $span 0] 1] [list [lindex $span 1] -1]
  }
  set events [lsort -integer -index 0 [lsort -integer -index 1 $events]]
  set count 0
  set most 0
  foreach event $events {
    incr count [lindex $event 1]
    set most [expr {max($most, $count)}]
  }
  return $most
}

puts "stripe-tracks: $odb, $source"
puts [format "%-20s %-34s %-5s %-3s %7s %7s %9s %11s %11s %6s %6s %6s" \
  region "box (um)" layer dir tracks free "run um" "capacity um" "wire um" "use %" "peak" "peak %"]
foreach region $regions {
  lassign $region name x1 y1 x2 y2
  set box [format "%.2f %.2f %.2f %.2f" [expr {$x1 / $micron}] [expr {$y1 / $micron}] [expr {$x2 / $micron}] [expr {$y2 / $micron}]]
  foreach layer $layers {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    if {$grid eq "NULL"} { fail "no track grid on $layer" }
    set horizontal [expr {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"}]
    if {$horizontal} {
      set positions [$grid getGridY]
      lassign [list $y1 $y2 $x1 $x2] across_low across_high along_low along_high
    } else {
      set positions [$grid getGridX]
      lassign [list $x1 $x2 $y1 $y2] across_low across_high along_low along_high
    }
    set track_list {}
    foreach position [lsort -unique -integer $positions] {
      if {$position >= $across_low && $position < $across_high} { lappend track_list $position }
    }
    set tracks [llength $track_list]
    if {$tracks == 0} { fail "region $name has no $layer track" }
    set run [expr {($along_high - $along_low) / $micron}]

    # track length left free of supply straps
    set keep [expr {[[$tech findLayer $layer] getSpacing] + [[$tech findLayer $layer] getWidth] / 2}]
    set taken [dict create]
    foreach strap $straps($layer) {
      lassign $strap is_horizontal low high from to
      if {$is_horizontal != $horizontal} continue
      set from [expr {max($from, $along_low)}]
      set to [expr {min($to, $along_high)}]
      if {$to <= $from} continue
      set index [expr {max(0, [lsearch -sorted -integer -bisect $track_list [expr {$low - $keep}]])}]
      for {} {$index < $tracks} {incr index} {
        set position [lindex $track_list $index]
        if {$position >= $high + $keep} break
        if {$position > $low - $keep} { dict lappend taken $position [list $from $to] }
      }
    }
    set blocked 0
    dict for {position spans} $taken {
      incr blocked [covered_length $spans]
    }
    set free [expr {$tracks - $blocked / double($along_high - $along_low)}]

    # wire inside the region, and the spans that run the layer's way
    set length 0
    set spans {}
    foreach segment $segments($layer) {
      lassign $segment is_horizontal position from to
      if {$is_horizontal} {
        set low_bound $x1
        set high_bound $x2
        set inside [expr {$position >= $y1 && $position < $y2}]
      } else {
        set low_bound $y1
        set high_bound $y2
        set inside [expr {$position >= $x1 && $position < $x2}]
      }
      if {!$inside} continue
      set from [expr {max($from, $low_bound)}]
      set to [expr {min($to, $high_bound)}]
      if {$to <= $from} continue
      incr length [expr {$to - $from}]
      if {$is_horizontal == $horizontal} { lappend spans [list $from $to] }
    }
    set capacity [expr {$free * $run}]
    set wire [expr {$length / $micron}]
    set peak [busiest_cut $spans]
    set use "-"
    set peak_use "-"
    if {$free > 0} {
      set use [format %.1f [expr {100.0 * $wire / $capacity}]]
      set peak_use [format %.1f [expr {100.0 * $peak / $free}]]
    }
    puts [format "%-20s %-34s %-5s %-3s %7d %7.1f %9.1f %11.0f %11.1f %6s %6d %6s" \
      $name $box $layer [expr {$horizontal ? "H" : "V"}] $tracks $free $run $capacity $wire $use $peak $peak_use]
  }
}

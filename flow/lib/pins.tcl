# block pins placed by hand, because the pin placer takes only vertical
# layers on the north and south edges and the pins here sit on M6

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# spread the pins evenly from one end of a span to the other along an edge
proc pin_row {names layer edge from to} {
  set die [[ord::get_db_block] getDieArea]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {[$die xMax] / double($micron)}]
  set height [expr {[$die yMax] / double($micron)}]
  set count [llength $names]
  if {$count == 0} { error "pins: nothing to place on $edge from $from to $to" }
  set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
  if {$count > 1 && abs($step) < 0.128} { error "pins: $count pins do not fit on $edge from $from to $to" }
  # a pin is a short piece of wire in the layer's own direction, touching the edge
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set wire [expr {[$tech_layer getWidth] / double($micron)}]
  if {[$tech_layer getDirection] eq "HORIZONTAL"} {
    set size [list 0.256 $wire]
    set depth [expr {$wire / 2.0}]
  } else {
    set size [list $wire 0.256]
    set depth 0.128
  }
  if {$edge in {west east}} {
    set depth 0.128
  }
  # positions along an edge that runs across the layer's tracks go on a track
  set tracks {}
  set horizontal [expr {[$tech_layer getDirection] eq "HORIZONTAL"}]
  if {$horizontal && $edge in {west east}} {
    set tracks [[[ord::get_db_block] findTrackGrid $tech_layer] getGridY]
  } elseif {!$horizontal && $edge in {north south}} {
    set tracks [[[ord::get_db_block] findTrackGrid $tech_layer] getGridX]
  }
  set index 0
  foreach name $names {
    set position [expr {$from + $index * $step}]
    incr index
    if {[llength $tracks]} {
      set position [nearest_track $tracks [expr {round($position * $micron)}] $micron]
    }
    switch $edge {
      north { set location [list $position [expr {$height - $depth}]] }
      south { set location [list $position $depth] }
      west { set location [list $depth $position] }
      east { set location [list [expr {$width - $depth}] $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
  }
}

proc bus_bits {base low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$base\[$bit\]"
  }
  return $names
}

proc nearest_track {tracks target micron} {
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} { set best $track }
  }
  return [expr {$best / double($micron)}]
}

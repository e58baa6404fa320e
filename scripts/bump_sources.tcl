# openroad -exit -no_init scripts/bump_sources.tcl, with ODB (default
# build/mlse_cluster/6_final.odb) and BUMPS (default
# signoff/mlse_cluster.bumps.toml) optionally set

source flow/mlse_cluster/setup.tcl
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/mlse_cluster/6_final.odb"}]
set bumps_file [expr {[info exists ::env(BUMPS)] ? $::env(BUMPS) : "signoff/mlse_cluster.bumps.toml"}]
set feed_layer M9
set under_layer M8

proc fail {message} {
  puts stderr "bump-sources: $message"
  exit 1
}

if {![file exists $odb]} { fail "no database $odb" }
read_db $odb
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# straps and their vias down to the layer below, per supply net
proc supply_shapes {net} {
  set straps {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {![$box isVia]} {
        if {[[$box getTechLayer] getName] eq $::feed_layer} { lappend straps $rect }
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      if {[[$via getTopLayer] getName] eq $::feed_layer && [[$via getBottomLayer] getName] eq $::under_layer} {
        lappend vias $rect
      }
    }
  }
  return [list $straps $vias]
}

foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { fail "no net $name in $odb" }
  lassign [supply_shapes $net] straps($name) vias($name)
  if {[llength $straps($name)] == 0} { fail "no $feed_layer wires on $name in $odb" }
  puts [format "bump-sources: %s has %d %s wires and %d %s-%s vias" $name \
    [llength $straps($name)] $feed_layer [llength $vias($name)] $under_layer $feed_layer]
}

# bump grid centred on the die, every pad fully on it, VDD at the south-west
# corner and the nets alternating along rows and columns
set die [$block getDieArea]
set pitch [expr {round($bump_pitch * $micron)}]
set pad [expr {round($bump_pad * $micron)}]
set columns [expr {([$die dx] - $pad) / $pitch + 1}]
set rows [expr {([$die dy] - $pad) / $pitch + 1}]
if {$columns < 1 || $rows < 1} { fail "die [expr {[$die dx] / $micron}] x [expr {[$die dy] / $micron}] um holds no bump" }
set first_x [expr {[$die xMin] + ([$die dx] - ($columns - 1) * $pitch) / 2}]
set first_y [expr {[$die yMin] + ([$die dy] - ($rows - 1) * $pitch) / 2}]
puts [format "bump-sources: %d columns x %d rows, first bump at %.3f %.3f um, pitch %.1f um, pad %.1f um" \
  $columns $rows [expr {$first_x / $micron}] [expr {$first_y / $micron}] $bump_pitch $bump_pad]

# feed points: each via down to the layer below that lies on a strap of the
# bump's net under its pad, because that is where the pad's current enters
# the mesh and where the solver has its nodes; a strap with no such via
# under the pad is fed at the middle of its stretch under the pad
set misses 0
foreach name {VDD VSS} {
  set points($name) [dict create]
  set bump_count($name) 0
  set midway($name) 0
}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    incr bump_count($name)
    set x [expr {$first_x + $column * $pitch}]
    set y [expr {$first_y + $row * $pitch}]
    set pad_x1 [expr {$x - $pad / 2}]
    set pad_y1 [expr {$y - $pad / 2}]
    set pad_x2 [expr {$pad_x1 + $pad}]
    set pad_y2 [expr {$pad_y1 + $pad}]
    set found 0
    foreach strap $straps($name) {
      lassign $strap x1 y1 x2 y2
      set clip_x1 [expr {max($x1, $pad_x1)}]
      set clip_y1 [expr {max($y1, $pad_y1)}]
      set clip_x2 [expr {min($x2, $pad_x2)}]
      set clip_y2 [expr {min($y2, $pad_y2)}]
      if {$clip_x1 >= $clip_x2 || $clip_y1 >= $clip_y2} continue
      set on_strap {}
      foreach via $vias($name) {
        lassign $via via_x1 via_y1 via_x2 via_y2
        set via_x [expr {($via_x1 + $via_x2) / 2}]
        set via_y [expr {($via_y1 + $via_y2) / 2}]
        if {$via_x >= $clip_x1 && $via_x <= $clip_x2 && $via_y >= $clip_y1 && $via_y <= $clip_y2} {
          lappend on_strap [list $via_x $via_y]
        }
      }
      if {[llength $on_strap] == 0} {
        incr midway($name)
        set on_strap [list [list [expr {($clip_x1 + $clip_x2) / 2}] [expr {($clip_y1 + $clip_y2) / 2}]]]
      }
      foreach point $on_strap {
        dict set points($name) [format {["%s", %.3f, %.3f]} $feed_layer \
          [expr {[lindex $point 0] / $micron}] [expr {[lindex $point 1] / $micron}]] 1
      }
      incr found
    }
    if {$found == 0} {
      puts stderr [format "bump-sources: %s bump at %.3f %.3f um has no %s wire of its net under its pad" \
        $name [expr {$x / $micron}] [expr {$y / $micron}] $feed_layer]
      incr misses
    }
  }
}
if {$misses > 0} { fail "$misses bumps have no $feed_layer wire of their net under the pad" }
foreach name {VDD VSS} {
  if {$bump_count($name) == 0} { fail "no $name bump fits on the die" }
}

# the sign-off configuration's power sources
set handle [open $bumps_file w]
puts $handle "# generated by scripts/bump_sources.tcl (make bump-sources); do not edit by hand"
puts $handle "# from $odb: $columns x $rows bumps at $bump_pitch um, $bump_pad um pads, centred on the die"
puts $handle "\[power\]"
foreach name {VDD VSS} {
  puts $handle "sources.$name = \["
  puts $handle "  [join [dict keys $points($name)] ",\n  "],"
  puts $handle "\]"
  puts [format "bump-sources: %s %d bumps, %d feed points, %d fed midway on straps with no via under the pad" \
    $name $bump_count($name) [dict size $points($name)] $midway($name)]
}
close $handle
puts "bump-sources: wrote $bumps_file"

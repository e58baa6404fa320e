# Cells that the change adds go into free sites near where they are wanted,
# and no placed cell moves: at the third pass a hold repair's 301 buffers,
# legalized by detailed_placement, moved 6,344 cells, and the router then
# took the whole die again.
proc eco_site_map {} {
  set block [ord::get_db_block]
  array unset ::eco_used
  set ::eco_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    lappend ::eco_rows [list [$box yMin] [$box xMin] [$box xMax] [$site getWidth] [$box dy] [$row getOrient]]
    set ::eco_used([$box yMin]) {}
  }
  set ::eco_row_height [lindex $::eco_rows 0 4]
  set ::eco_row_base [lindex [lsort -integer -index 0 $::eco_rows] 0 0]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set height $::eco_row_height
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set first [expr {int(ceil(($y0 - $::eco_row_base - $height + 1) / double($height)))}]
    set last [expr {int(floor(($y1 - 1 - $::eco_row_base) / double($height)))}]
    for {set index [expr {max(0, $first)}]} {$index <= $last} {incr index} {
      set y [expr {$::eco_row_base + $index * $height}]
      if {[info exists ::eco_used($y)]} {
        lappend ::eco_used($y) [list $x0 $x1]
      }
    }
  }
}

# the free site nearest x, y (dbu) that leaves no one-site gap
proc eco_place {inst x y} {
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_cost inf
  foreach row [lsort -integer -index 0 $::eco_rows] {
    lassign $row row_y row_x0 row_x1 site_width height orient
    set dy [expr {abs($row_y - $y)}]
    if {$dy > $best_cost || $dy > 40 * $height} continue
    set edge $row_x0
    set used [lsort -integer -index 0 [concat $::eco_used($row_y) [list [list $row_x1 $row_x1]]]]
    foreach interval $used {
      lassign $interval used_x0 used_x1
      set gap_x0 [expr {max($edge, $row_x0)}]
      set gap_x1 [expr {min($used_x0, $row_x1)}]
      if {$gap_x1 - $gap_x0 >= $width} {
        set want [expr {min(max($x, $gap_x0), $gap_x1 - $width)}]
        set candidate [expr {$row_x0 + int(ceil(($want - $row_x0) / double($site_width))) * $site_width}]
        if {$candidate + $width > $gap_x1} { incr candidate -$site_width }
        set left [expr {($candidate - $gap_x0) / $site_width}]
        set right [expr {($gap_x1 - $candidate - $width) / $site_width}]
        if {$left == 1} { incr candidate $site_width }
        if {$right == 1} { incr candidate -$site_width }
        set left [expr {($candidate - $gap_x0) / $site_width}]
        set right [expr {($gap_x1 - $candidate - $width) / $site_width}]
        if {$candidate >= $gap_x0 && $candidate + $width <= $gap_x1 && $left != 1 && $right != 1} {
          set cost [expr {abs($candidate - $x) + $dy}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $candidate $row_y $orient]
          }
        }
      }
      set edge [expr {max($edge, $used_x1)}]
    }
  }
  if {![llength $best]} { error "eco: no free site for [$inst getName] near $x $y" }
  lassign $best place_x place_y orient
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $place_x $place_y
  if {$status in {FIRM LOCKED}} { $inst setPlacementStatus $status }
  lappend ::eco_used($place_y) [list $place_x [expr {$place_x + $width}]]
}

# Where every cell stands before a repair. The kit's repair_timing of this
# OpenROAD legalizes its new buffers itself, and at the eighth pass the
# shift session's hold repair left 526 overlaps after eco_place, between
# cells that the site map, made before the repair, did not know where to
# find: eco_settle puts every cell of the record back where it was routed
# and only then places the new and grown cells into free sites.
proc eco_record {} {
  set record {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set record [$inst getName] [list [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus] [[$inst getMaster] getName]]
  }
  return $record
}

# returns the new and resized cells (whose nets the caller routes again),
# and logs what it did
proc eco_settle {record} {
  set block [ord::get_db_block]
  set restored 0
  set resized {}
  set grown {}
  set new {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $record $name]} {
      lappend new [list $inst [$inst getLocation]]
      continue
    }
    lassign [dict get $record $name] location orient status master
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      $inst setPlacementStatus PLACED
      $inst setOrient $orient
      $inst setLocation {*}$location
      $inst setPlacementStatus $status
      incr restored
    }
    if {[[$inst getMaster] getName] ne $master} {
      lappend resized $inst
      if {[[$inst getMaster] getWidth] > [[[ord::get_db] findMaster $master] getWidth]} {
        lappend grown $inst
      }
    }
  }
  # the new cells leave the site map; the grown ones keep their old place
  # in it, which is then left empty
  foreach entry $new {
    [lindex $entry 0] setPlacementStatus NONE
  }
  eco_site_map
  foreach inst $grown {
    lassign [$inst getLocation] x y
    eco_place $inst $x $y
  }
  set added $resized
  foreach entry $new {
    lassign $entry inst location
    eco_place $inst {*}$location
    lappend added $inst
  }
  puts "eco: $restored cells moved by the repair put back, [llength $resized] resized ([llength $grown] grown and placed again), [llength $new] new cells placed"
  return $added
}

# openroad -exit -no_init scripts/vt_mix.tcl, with LEVEL and ODB for one
# level, or SLICE_ODB and CLUSTER_ODB for both levels and the cluster total

set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 35.0}]
set slice_copies 8

if {[info exists ::env(LEVEL)]} {
  set level $::env(LEVEL)
  set databases [list $level [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_root/$level/6_final.odb"}]]
} else {
  set databases [list \
    mlse_slice [expr {[info exists ::env(SLICE_ODB)] ? $::env(SLICE_ODB) : "$build_root/mlse_slice/6_final.odb"}] \
    mlse_cluster [expr {[info exists ::env(CLUSTER_ODB)] ? $::env(CLUSTER_ODB) : "$build_root/mlse_cluster/6_final.odb"}]]
}

# standard cells by threshold voltage; fill, decap, taps and blocks left out
proc vt_counts {path} {
  if {![file exists $path]} {
    puts "vt-mix: missing database $path"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    puts "vt-mix: $path holds no design"
    exit 1
  }
  set counts [dict create SL 0 L 0 R 0]
  set unknown {}
  foreach inst [[$chip getBlock] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} continue
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
      dict incr counts $vt
    } else {
      lappend unknown $name
    }
  }
  if {[llength $unknown] > 0} {
    puts "vt-mix: $path has [llength $unknown] cells of no known threshold, first [lindex $unknown 0]"
    exit 1
  }
  odb::dbDatabase_destroy $db
  return $counts
}

proc share {counts vt} {
  set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
  return [expr {100.0 * [dict get $counts $vt] / $total}]
}

set failures 0
set rows {}
foreach {level path} $databases {
  set counts [vt_counts $path]
  set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
  if {$total == 0} {
    puts "vt-mix: $path holds no standard cells"
    exit 1
  }
  dict set level_counts $level $counts
  lappend rows [list $level $counts]
}

# cluster total: the top's own cells and eight slices
if {[dict exists $level_counts mlse_slice] && [dict exists $level_counts mlse_cluster]} {
  set top [dict get $level_counts mlse_cluster]
  set slice [dict get $level_counts mlse_slice]
  set whole [dict create]
  foreach vt {SL L R} {
    dict set whole $vt [expr {[dict get $top $vt] + $slice_copies * [dict get $slice $vt]}]
  }
  lappend rows [list "cluster total" $whole]
}

puts [format "%-16s %9s %9s %9s %9s %8s %8s %8s" level cells SLVT LVT RVT "SLVT %" "LVT %" "RVT %"]
foreach row $rows {
  lassign $row name counts
  set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
  set slvt [share $counts SL]
  puts [format "%-16s %9d %9d %9d %9d %8.2f %8.2f %8.2f" $name $total [dict get $counts SL] [dict get $counts L] \
    [dict get $counts R] $slvt [share $counts L] [share $counts R]]
  if {$slvt > $limit} {
    puts "vt-mix: $name has [format %.2f $slvt] % SLVT, above $limit %"
    incr failures
  }
}

if {$failures > 0} {
  puts "vt-mix: FAIL"
  exit 1
}
puts "vt-mix: PASS (SLVT at most $limit % of cells)"

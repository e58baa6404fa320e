# openroad -exit -no_init scripts/clock_tree.tcl, with LEVEL and CORNER (slow
# or fast) set, and optionally ODB, SPEF, MODE, THREADS, BUILD_ROOT and OUT_DIR

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level [setting LEVEL ""]
set corner [setting CORNER ""]
set mode [setting MODE func]
set build_root [setting BUILD_ROOT build]
set odb [setting ODB $build_root/$level/6_final.odb]
set spef [setting SPEF ""]
if {$level ni {mlse_slice mlse_cluster} || $corner ni {slow fast}} {
  puts "clock_tree: LEVEL must be mlse_slice or mlse_cluster and CORNER slow or fast"
  exit 1
}
foreach file [list $odb $spef constraints/$level.$mode.sdc] {
  if {$file ne "" && ![file readable $file]} {
    puts "clock_tree: $level $corner: missing $file"
    exit 1
  }
}

set ::env(BUILD_ROOT) $build_root
set ::env(OUT_DIR) [setting OUT_DIR $build_root/timing]
source flow/lib/common.tcl
set_thread_count [setting THREADS $threads]
set name clock_tree_${level}_${mode}_$corner
set report $out_dir/$name.rpt

read_timing $corner
read_db $odb
set_parasitics
if {$spef ne ""} {
  read_spef $spef
  set parasitics "read from $spef"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc

# a leaf net of a built tree has a cluster of sinks; more loads than this,
# or the clock port itself as driver, means the net was never buffered
set leaf_limit 40

# loads and driver of each sink's clock net, looked up once a net
proc leaf_of {pin} {
  set net [get_nets -of_objects $pin]
  set key [get_full_name $net]
  if {![dict exists $::leaves $key]} {
    set driver port
    foreach candidate [get_pins -of_objects $net -filter "direction == output"] {
      set driver [get_full_name [get_cells -of_objects $candidate]]
    }
    set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
    dict set ::leaves $key [list $driver $loads]
  }
  return [dict get $::leaves $key]
}

# arrivals are taken midway between the early and late arrival, so they
# leave out the on-chip variation derate
proc arrival {pin edge} {
  return [expr {([get_property $pin arrival_min_$edge] + [get_property $pin arrival_max_$edge]) / 2.0}]
}

proc spread {values} {
  if {![llength $values]} {
    return [list 0 0 0 0 0]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] $low $mean $high [expr {$high - $low}]]
}

# worst skew between launch and capture of timed paths, by clock, from the
# tool's own report
report_clock_skew -setup -digits 1 > $out_dir/$name.skew.rpt
report_clock_skew -hold -digits 1 >> $out_dir/$name.skew.rpt
report_clock_latency -digits 1 >> $out_dir/$name.skew.rpt
set path_skew {}
set handle [open $out_dir/$name.skew.rpt]
set skew_text [read $handle]
close $handle
foreach section [lrange [split [string map [list "\nClock " \x01] "\n$skew_text"] \x01] 1 end] {
  set clock [lindex [split $section] 0]
  foreach check {setup hold} {
    if {[regexp "(-?\[0-9.\]+) $check skew" $section -> value]} {
      regexp {source latency (\S+)} $section -> launch
      regexp {target latency (\S+)} $section -> capture
      dict set path_skew $clock $check [list $value $launch $capture]
    }
  }
}

# macro clock pins: the srams' read and write clocks, and the slices'
set macro_pins {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master ni [list $sram_master mlse_slice]} continue
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock] && [get_property $pin direction] eq "input"} {
      lappend macro_pins $pin [expr {$master eq "mlse_slice" ? "slices" : "srams"}]
    }
  }
}

set failures {}
set summary {}
set leaves {}
set handle [open $report w]
puts $handle "clock tree of $level, $odb, mode $mode, corner $corner"
puts $handle "parasitics $parasitics"
puts $handle "arrivals in ps, midway between early and late\n"
puts $handle [format "%-10s %-10s %7s %8s %8s %8s %8s" clock sinks count min mean max skew]
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
if {![llength $clocks]} {
  lappend failures "no clocks"
}
foreach clock [lsort $clocks] {
  set groups [dict create registers {} srams {} slices {} all {}]
  set sinks {}
  foreach edge {rise fall} {
    foreach pin [all_registers -clock_pins -${edge}_clock $clock -edge_triggered] {
      if {[get_property [get_cells -of_objects $pin] ref_name] ni [list $sram_master mlse_slice]} {
        lappend sinks $pin $edge registers
      }
    }
  }
  foreach {pin group} $macro_pins {
    foreach found [get_property $pin clocks] {
      if {[get_name $found] eq $clock} {
        lappend sinks $pin rise $group
      }
    }
  }

  set untreed 0
  set nets {}
  foreach {pin edge group} $sinks {
    set time [arrival $pin $edge]
    dict lappend groups $group $time
    dict lappend groups all $time
    lassign [leaf_of $pin] driver loads
    dict set nets [get_full_name [get_nets -of_objects $pin]] $loads
    if {$driver eq "port" || $loads > $leaf_limit} {
      incr untreed
    }
  }

  foreach group {registers srams slices all} {
    lassign [spread [dict get $groups $group]] count low mean high skew
    if {!$count && $group in {srams slices}} continue
    puts $handle [format "%-10s %-10s %7d %8.1f %8.1f %8.1f %8.1f" $clock $group $count $low $mean $high $skew]
  }
  foreach check {setup hold} {
    set value none
    if {[dict exists $path_skew $clock $check]} {
      lassign [dict get $path_skew $clock $check] value launch capture
      puts $handle "$clock worst $check skew of timed paths $value, from $launch to $capture"
    } else {
      puts $handle "$clock worst $check skew of timed paths none"
    }
    dict set groups $check $value
  }
  set widest [expr {[dict size $nets] ? [tcl::mathfunc::max {*}[dict values $nets]] : 0}]
  puts $handle "$clock leaf nets [dict size $nets], most loads on one $widest, sinks on the port's net or on nets over $leaf_limit loads $untreed\n"

  lassign [spread [dict get $groups all]] count
  lassign [spread [dict get $groups registers]] registers low mean high skew
  if {!$count} {
    lappend failures "$clock reaches no sink"
  } elseif {$untreed} {
    lappend failures "$clock has $untreed sinks without a tree"
  }
  set line [format "%s %d sinks, register insertion %.1f ps (%.1f to %.1f), skew %.1f ps" \
    $clock $count $mean $low $high $skew]
  foreach group {srams slices} {
    lassign [spread [dict get $groups $group]] macros low mean high
    if {$macros} {
      append line [format ", %s %.1f to %.1f" $group $low $high]
    }
  }
  lappend summary "$line, path skew [dict get $groups setup]/[dict get $groups hold] ps"
}
close $handle
puts [exec cat $report]

set verdict [expr {[llength $failures] ? "FAIL ([join $failures {; }])" : "PASS"}]
set line "clock_tree: $level $mode $corner: [join $summary {; }]: $verdict"
set handle [open $out_dir/$name.sum w]
puts $handle $line
close $handle
puts $line
exit [expr {[llength $failures] ? 1 : 0}]

source flow/lib/common.tcl
source flow/lib/corners.tcl

# Hold repair of the routed slice without a new wire. On each path that
# misses hold, one data cell a round takes the next slower flavour (SL to
# L, L to R). The kit's flavours of a cell share outline, pins and access
# points, so every wire stays as the router laid it. A swap stays only if
# the path's hold slack rises and the setup slack through the cell keeps
# the guard at the slow corner.

set_thread_count $threads
set hold_setup_guard 10.0
set hold_rounds 5

# extraction of the routed database, in a session of its own
set ::env(EXTRACT_DB) $out_dir/5_route.odb
set ::env(EXTRACT_SPEF) $out_dir/5_4_hold.spef
exec openroad -exit -no_init -threads [ord::thread_count] flow/stages/extract.tcl >& $out_dir/logs/hold_extract.log
if {![file exists $out_dir/5_4_hold.spef]} { error "hold: no extraction of 5_route.odb" }

load_corners $out_dir/5_route.odb
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/5_4_hold.spef
}
file delete {*}[glob -nocomplain $out_dir/reports/5_4_hold*]
report_corners 5_4_hold_before

set vt_order {R L SL}

proc slower_master {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt]} { return "" }
  set index [expr {[lsearch $::vt_order $vt] - 1}]
  if {$index < 0} { return "" }
  set name $stem[lindex $::vt_order $index]
  if {[[ord::get_db] findMaster $name] eq "NULL"} { return "" }
  return $name
}

proc swap_master {name master} {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  set old [[$inst getMaster] getName]
  set new [[ord::get_db] findMaster $master]
  if {[$new getWidth] != [[$inst getMaster] getWidth] || [$new getHeight] != [[$inst getMaster] getHeight]} {
    error "hold: $old and $master differ in outline"
  }
  $inst swapMaster $new
  return $old
}

proc output_setup {name} {
  set worst 1e6
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# registers, latches and clock gates keep their flavour
proc clocked {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock]} { return 1 }
  }
  return 0
}

proc endpoint_hold {pin} {
  set slack [get_property [get_pins $pin] slack_min]
  return [expr {[string is double -strict $slack] ? $slack : 1e6}]
}

set report [open $out_dir/reports/5_4_hold_swaps.rpt w]
set swaps 0
for {set round 1} {$round <= $hold_rounds} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
  puts $report "round $round: [llength $paths] endpoints miss hold"
  if {[llength $paths] == 0} break
  set round_swaps 0
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq "" || [clocked $cell]} continue
      lappend cells [get_full_name $cell]
    }

    # the cell nearest the endpoint first, where the swap moves no other endpoint
    foreach name [lreverse $cells] {
      set master [get_property [get_cells $name] ref_name]
      set target [slower_master $master]
      if {$target eq ""} continue
      set hold_was [endpoint_hold $endpoint]
      set setup_was [output_setup $name]
      swap_master $name $target
      set hold_now [endpoint_hold $endpoint]
      set setup_now [output_setup $name]
      set line [format "%s %s -> %s for %s: hold %.1f -> %.1f ps, setup through it %.1f -> %.1f ps" \
        $name $master $target $endpoint $hold_was $hold_now $setup_was $setup_now]
      if {$hold_now > $hold_was + 0.05 && $setup_now >= $hold_setup_guard} {
        puts $report "kept: $line"
        incr swaps
        incr round_swaps
        break
      }
      swap_master $name $master
      puts $report "undone: $line"
    }
  }
  if {$round_swaps == 0} break
}
puts $report "$swaps swaps"
close $report
puts [exec cat $out_dir/reports/5_4_hold_swaps.rpt]

write_db $out_dir/5_4_hold.odb
report_corners 5_4_hold_after
report_hold_paths 5_4_hold

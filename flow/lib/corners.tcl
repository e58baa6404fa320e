# slow and fast corners in one session, for the tree and the repairs after
# it; sign-off views are still written one corner a session
proc read_corners {} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [cell_libraries $corner $::synth_vts] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $::sram_lib
    if {"mlse_slice" in $::blackbox_modules} {
      read_liberty -corner $corner $::slice_view_dir/mlse_slice_$corner.lib
    }
  }
}

proc load_corners {odb} {
  read_corners
  read_db $odb
  set ::clock_tree_built 1
  read_sdc constraints/$::level.func.sdc
  set_parasitics
  set_dont_use $::place_dont_use
}

# worst setup and hold by corner, appended to a stage's figures
proc report_corners {name} {
  set file $::out_dir/reports/$name.rpt
  foreach corner {slow fast} {
    foreach delay {max min} {
      set handle [open $file a]
      puts $handle "$corner corner, $delay paths"
      close $handle
      report_checks -scenes $corner -path_delay $delay -format slack_only -digits 1 >> $file
    }
  }
  set handle [open $file a]
  puts $handle [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts $handle [format "hold_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  close $handle
  puts [exec cat $file]
}

proc report_hold_paths {name {count 20}} {
  report_checks -path_delay min -group_path_count $count -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $::out_dir/reports/$name.hold.rpt
}

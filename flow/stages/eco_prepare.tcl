source flow/lib/common.tcl
source flow/lib/corners.tcl

# the level's setup gives every other stage four threads; the router's
# count comes from the flow, which fixes it for each level
set_thread_count $::env(ROUTE_THREADS)
source flow/$level/clock.tcl
if {[file exists flow/$level/routed_eco.tcl]} {
  source flow/$level/routed_eco.tcl
}

# First part of the routed repair: extraction, tap arrivals, the budgets'
# reference registers and the shift session. It writes 5_2_eco.spef,
# 5_2_eco_shift.odb and 5_2_eco_reference.tcl for flow/stages/eco.tcl.

# Extracted wires of the routed database, for the taps and the repair. The
# extraction runs in a session of its own: after extract_parasitics in the
# same session the detailed router found 102,000 violations in the first
# tenth of the die (the untouched database, routed again, gave 2).
set route_db [expr {[info exists ::env(ROUTE_DB)] ? $::env(ROUTE_DB) : "$out_dir/5_route.odb"}]
set ::env(EXTRACT_DB) $route_db
set ::env(EXTRACT_SPEF) $out_dir/5_2_eco.spef
exec openroad -exit -no_init -threads [ord::thread_count] flow/stages/extract.tcl >& $out_dir/logs/eco_extract.log

# Tap arrivals and the port budgets' reference registers, each corner in a
# session of its own as sign-off times it. The budgets then count from
# each corner's register (constraints, ::flow_reference).
set sessions {}
foreach corner {slow fast} {
  set script "CORNER=$corner TAP_DB=$route_db TAP_SPEF=$out_dir/5_2_eco.spef"
  append script " TAP_OUT=$out_dir/reports/5_2_eco_taps_$corner.txt"
  append script " openroad -exit -no_init -threads 2 flow/stages/tap_arrivals.tcl"
  append script " > $out_dir/logs/eco_taps_$corner.log 2>&1 &"
  lappend sessions $script
  set script "CORNER=$corner REFERENCE_DB=$route_db REFERENCE_SPEF=$out_dir/5_2_eco.spef"
  append script " REFERENCE_OUT=$out_dir/reports/5_2_eco_reference_$corner.txt"
  append script " openroad -exit -no_init -threads 2 flow/stages/reference.tcl"
  append script " > $out_dir/logs/eco_reference_$corner.log 2>&1 &"
  lappend sessions $script
}
exec sh -c "[join $sessions { }] wait"
foreach corner {slow fast} {
  foreach kind {taps reference} {
    if {![file exists $out_dir/reports/5_2_eco_${kind}_$corner.txt]} { error "eco: no $kind at the $corner corner" }
  }
  set handle [open $out_dir/reports/5_2_eco_reference_$corner.txt]
  foreach line [split [string trim [read $handle]] "\n"] {
    switch -- [lindex $line 0] {
      reference { set reference([lindex $line 1],$corner) [lindex $line 2] }
      latency { set latency([lindex $line 1],[lindex $line 2],$corner) [lindex $line 3] }
    }
  }
  close $handle
}

# one register serves both corners: the fast corner's, whose hold checks
# bind; the max budgets move by its distance from the slow corner's own
foreach clock {clk_core clk_reg} {
  foreach corner {slow fast} {
    if {![info exists reference($clock,$corner)]} { error "eco: no reference register for $clock at the $corner corner" }
  }
  set fast_pin $reference($clock,fast)
  set slow_pin $reference($clock,slow)
  if {![info exists latency($clock,$fast_pin,slow)] || ![info exists latency($clock,$slow_pin,slow)]} {
    error "eco: no slow-corner latency at the reference registers of $clock"
  }
  set ::flow_reference($clock) $fast_pin
  set ::flow_shift($clock) [expr {$latency($clock,$slow_pin,slow) - $latency($clock,$fast_pin,slow)}]
  puts [format "eco: %s budgets count from %s (fast) and move by %.1f ps for %s (slow)" \
    $clock $fast_pin $::flow_shift($clock) $slow_pin]
}

# shift mode's hold and removal first, in a session of its own
# (flow/stages/eco_shift.tcl); the functional repair, the next stage,
# works on its database
set ::env(ECO_SHIFT_DB) $route_db
set ::env(ECO_SHIFT_SPEF) $out_dir/5_2_eco.spef
set ::env(ECO_SHIFT_OUT) $out_dir/5_2_eco_shift.odb
foreach clock {clk_core clk_reg} {
  set ::env(ECO_REFERENCE_$clock) $::flow_reference($clock)
  set ::env(ECO_SHIFT_$clock) $::flow_shift($clock)
}
file delete $out_dir/5_2_eco_shift.odb $out_dir/5_2_eco_reference.tcl
exec openroad -exit -no_init -threads [ord::thread_count] flow/stages/eco_shift.tcl >& $out_dir/logs/eco_shift.log
if {![file exists $out_dir/5_2_eco_shift.odb]} { error "eco: the shift session wrote no database" }

# the functional repair (flow/stages/eco.tcl) is a stage of its own, so
# that a change to it does not run the extraction and the shift session
# again: it reads the budgets' reference registers from this file
set handle [open $out_dir/5_2_eco_reference.tcl w]
foreach clock {clk_core clk_reg} {
  puts $handle [list set ::flow_reference($clock) $::flow_reference($clock)]
  puts $handle [list set ::flow_shift($clock) $::flow_shift($clock)]
}
close $handle


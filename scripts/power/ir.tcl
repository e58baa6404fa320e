source flow/lib/common.tcl

# the power run's session of the level at the typical corner, with one
# window's activity, and the macros at the power that power_table.py gives
set odb $::env(POWER_ODB)
set vcd $::env(POWER_VCD)
set scope $::env(POWER_SCOPE)
set parasitics $::env(POWER_PARASITICS)
set macros $::env(POWER_MACROS)
set feeds $::env(POWER_FEEDS)
set report $::env(POWER_REPORT)
foreach file [list $odb $vcd $macros $feeds] {
  if {![file readable $file]} {
    puts "IR ERROR: $file is missing"
    exit 1
  }
}

proc fail {message} {
  puts "IR ERROR: $message"
  exit 1
}

# The solver adds the power set on an instance to the power that its
# Liberty gives. The srams are therefore read from a copy of the kit's view
# without its internal power groups and leakage, and carry the project's
# rule alone.
set sram_view $out_dir/[file tail $sram_lib]
set input [open $sram_lib]
set output [open $sram_view w]
set removed 0
set skipping 0
while {[gets $input line] >= 0} {
  if {!$skipping && [regexp {^\s*internal_power\s*\(} $line]} {
    set skipping 1
    set depth 0
    incr removed
  }
  if {!$skipping && [regexp {^\s*cell_leakage_power\s*:} $line]} {
    incr removed
    continue
  }
  if {$skipping} {
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth <= 0 && [string first "\}" $line] >= 0} { set skipping 0 }
    continue
  }
  puts $output $line
}
close $input
close $output
if {$removed == 0} { fail "$sram_lib has no power to remove" }
puts "IR $removed power groups and leakage figures left out of [file tail $sram_lib]"

set ::clock_tree_built [expr {$::env(POWER_CLOCKS) eq "propagated"}]
foreach lib [cell_libraries typical $synth_vts] {
  read_liberty $lib
}
read_liberty $sram_view
if {"mlse_slice" in $blackbox_modules} {
  read_liberty $slice_view_dir/mlse_slice_typical.lib
}
read_db $odb
read_sdc constraints/$level.func.sdc
set_parasitics

switch -glob -- $parasitics {
  placement {
    estimate_parasitics -placement
  }
  extract {
    # the power run's extraction of the same database
    if {![file readable $out_dir/extracted.spef]} { fail "$out_dir/extracted.spef is missing" }
    read_spef $out_dir/extracted.spef
  }
  *.spef {
    read_spef $parasitics
  }
  default {
    fail "parasitics '$parasitics' is neither placement, extract nor a spef file"
  }
}

# activity as in the power run, clocks that stand still in the window stopped
sta::redirect_string_begin
read_vcd -scope $scope $vcd
set vcd_messages [sta::redirect_string_end]
puts -nonewline $vcd_messages
foreach {line clock pin} [regexp -all -inline {clock (\S+) pin (\S+) has no vcd transitions} $vcd_messages] {
  create_clock -name $clock -period 1e9 [get_ports $pin]
  puts "IR clock $clock does not toggle in the window and is stopped"
}

# supply of the corner, from the cell libraries
set volts {}
foreach lib [get_libs *] {
  set conditions [$lib default_operating_conditions]
  if {$conditions ne "NULL"} { lappend volts [format %.4f [$conditions voltage]] }
}
set volts [lsort -unique $volts]
if {[llength $volts] != 1} { fail "the libraries disagree on the supply: $volts" }
set supply [lindex $volts 0]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
puts "IR supply $supply V"

# macro power
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set macro_insts [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_insts [string map {\\ {}} [$inst getName]] $inst
  }
}
set given 0.0
set input [open $macros]
while {[gets $input line] >= 0} {
  if {[llength $line] != 2} { fail "$macros: unparsed line: $line" }
  lassign $line name watts
  if {![dict exists $macro_insts $name]} { fail "$macros: no macro $name in $odb" }
  set inst [dict get $macro_insts $name]
  set own [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]
  if {$own != 0} { fail "$name has $own W of its own from its Liberty, which the solver would add" }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set given [expr {$given + $watts}]
  dict unset macro_insts $name
}
close $input
if {[dict size $macro_insts] > 0} { fail "$macros gives no power for [dict keys $macro_insts]" }
puts [format "IR macros %.6f W" $given]

# The grid's wire resistance comes from the kit's extraction rules, which
# also extract the signal nets of the same database. The flow's layer values
# are a timing correlation that puts M1 at 2.25 and M2 at 1.56 times the
# rules, and the rails are M1 and M2 alone. The rules give no via
# resistance, so the vias keep the flow's values.
set rules $platform_dir/rcx_patterns.rules
set rule_res [dict create]
set input [open $rules]
while {[gets $input line] >= 0} {
  if {![regexp {^Metal (\d+) RESOVER 0$} $line -> metal]} continue
  gets $input line
  if {![regexp {^DIST count \d+ width ([\d.]+)$} $line -> width]} { fail "$rules: no width under Metal $metal RESOVER" }
  gets $input line
  dict set rule_res $metal [list $width [lindex $line 3]]
}
close $input
foreach layer [[ord::get_db_tech] getLayers] {
  set metal [$layer getRoutingLevel]
  if {$metal == 0 || ![dict exists $rule_res $metal]} continue
  lassign [dict get $rule_res $metal] width resistance
  if {!($resistance > 0)} continue
  if {round($width * $micron) != [$layer getWidth]} {
    fail "$rules gives [$layer getName] at $width um, not at its minimum width"
  }
  set_layer_rc -layer [$layer getName] -resistance $resistance
  set rule_layers([$layer getName]) $resistance
}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {![info exists rule_layers($layer)]} { fail "$rules gives no resistance for $layer of $name" }
    }
  }
}
set values {}
foreach layer [lsort -dictionary [array names rule_layers]] {
  lappend values "$layer $rule_layers($layer)"
}
puts "IR wire resistance per um from [file tail $rules]: [join $values {, }]"

# Feed points: a slice is fed where the top's M6-M7 vias stand on its pin
# strips, the top under the bumps of the committed plan. Each point is a
# square as wide as the wire that holds it, held at the supply.
foreach name {VDD VSS} {
  set points($name) {}
}
if {$level eq "mlse_slice"} {
  set top_db [odb::dbDatabase_create]
  odb::read_db $top_db $feeds
  set top [[$top_db getChip] getBlock]
  if {[$top getDbUnitsPerMicron] != $micron} { fail "$feeds has another database unit" }
  set own_pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni {VDD VSS}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend own_pins [list [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set slice_feeds {}
  set slice_count 0
  foreach inst [$top getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne $design} continue
    if {[$inst getOrient] ne "R0"} { fail "[$inst getName] is placed [$inst getOrient], and only R0 is read" }
    set pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getName] ni {VDD VSS}} continue
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend pins [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {[lsort $pins] ne [lsort $own_pins]} {
      fail "the abstract of $design in $feeds has other supply pins than $odb"
    }
    set origin_x [[$inst getBBox] xMin]
    set origin_y [[$inst getBBox] yMin]
    set found {}
    foreach name {VDD VSS} {
      foreach swire [[$top findNet $name] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia]} continue
          set via [$box getBlockVia]
          if {$via eq "NULL"} { set via [$box getTechVia] }
          set pin_layer [[$via getBottomLayer] getName]
          set x [expr {([$box xMin] + [$box xMax]) / 2 - $origin_x}]
          set y [expr {([$box yMin] + [$box yMax]) / 2 - $origin_y}]
          foreach pin $pins {
            lassign $pin net layer x1 y1 x2 y2
            if {$net eq $name && $layer eq $pin_layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
              lappend found [list $name $layer $x $y]
              break
            }
          }
        }
      }
    }
    set found [lsort $found]
    if {$slice_feeds eq ""} {
      set slice_feeds $found
    } elseif {$found ne $slice_feeds} {
      fail "[$inst getName] is fed at other points than the slices before it"
    }
    incr slice_count
  }
  odb::dbDatabase_destroy $top_db
  if {$slice_feeds eq ""} { fail "$feeds holds no $design fed by a via on its supply pins" }
  foreach feed $slice_feeds {
    lassign $feed name layer x y
    lappend points($name) [list $layer [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
  }
  puts "IR feeds of $slice_count slices taken from $feeds"
} else {
  # the plan's lines read ["M9", x, y] under sources.VDD and sources.VSS
  set input [open $feeds]
  set name ""
  while {[gets $input line] >= 0} {
    if {[regexp {^sources\.(\w+)\s*=} $line -> name]} continue
    if {[regexp {^\s*\["(\w+)",\s*([-\d.]+),\s*([-\d.]+)\]} $line -> layer x y]} {
      if {$name ni {VDD VSS}} { fail "$feeds: point outside sources.VDD and sources.VSS: $line" }
      lappend points($name) [list $layer $x $y]
    }
  }
  close $input
}

foreach name {VDD VSS} {
  if {[llength $points($name)] == 0} { fail "no feed point for $name" }
  set net [$block findNet $name]
  set wires {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend wires [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set volts [expr {$name eq "VDD" ? $supply : 0}]
  set handle [open $report.$name.feeds w]
  foreach point $points($name) {
    lassign $point layer x y
    set dbu_x [expr {round($x * $micron)}]
    set dbu_y [expr {round($y * $micron)}]
    set width 0
    foreach wire $wires {
      lassign $wire wire_layer x1 y1 x2 y2
      if {$wire_layer eq $layer && $dbu_x >= $x1 && $dbu_x <= $x2 && $dbu_y >= $y1 && $dbu_y <= $y2} {
        set width [expr {min($x2 - $x1, $y2 - $y1)}]
        break
      }
    }
    if {$width == 0} { fail [format "feed point %s %.3f %.3f um lies on no wire of %s" $layer $x $y $name] }
    puts $handle [format "%.4f,%.4f,%.4f,%s" $x $y [expr {$width / double($micron)}] $volts]
  }
  close $handle
  puts "IR $name [llength $points($name)] feed points"

  check_power_grid -net $name
  analyze_power_grid -net $name -vsrc $report.$name.feeds -voltage_file $report.$name.csv
}

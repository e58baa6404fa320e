source flow/lib/common.tcl

load_stage $out_dir/2_floorplan.odb
set failures {}
set block [ord::get_db_block]

# macros: placed, fixed in place, inside the core, on the placement grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} { lappend failures "macro $name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { lappend failures "macro $name is off the manufacturing grid" }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "ci: [llength $macros] macros checked"

# supplies: every supply pin on a net, and each grid connected
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} { puts "ci: [$inst getName]/[[$iterm getMTerm] getName] is on no supply" }
    }
  }
}
if {$open_supplies} { lappend failures "$open_supplies supply pins on no net" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply $net: $message"
  }
}

# global placement, then the chains as the placement stage stitches them
source flow/lib/scan.tcl
global_placement -density $place_density
foreach {clock chains first} $scan_chains {
  scan_stitch $clock $chains $first
}
# legal rows, so that the floorplan check sees the halos as placed
detailed_placement
estimate_parasitics -placement

# every endpoint constrained, every clock defined, no loop (true when clean)
if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
  lappend failures "check_setup found unconstrained endpoints, unclocked registers or loops"
}
report_checks -unconstrained -path_delay max -group_path_count 5 > $out_dir/reports/ci_unconstrained.rpt

report_stage ci_global
report_paths ci_global

# the shift constraints are read last, only so that their names are checked too
read_sdc constraints/$level.shift.sdc
write_db $out_dir/3_1_global.odb

if {[llength $failures]} {
  foreach failure $failures {
    puts "ci: FAIL $failure"
  }
  exit 1
}
puts "ci: placement checks passed"

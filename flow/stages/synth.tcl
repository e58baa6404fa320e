yosys -import

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source flow/lib/platform.tcl
source flow/$level/setup.tcl
file mkdir $out_dir/reports

set slow_libs [unzipped [cell_libraries slow $synth_vts]]
set flop_lib [sequential_library slow [lindex $synth_vts 0]]

# kit cells and the sram as black boxes
foreach lib [concat $slow_libs [list $sram_lib]] {
  read_liberty -lib -overwrite $lib
}

# every rtl module except the sram model, which the liberty view replaces
set sources {}
set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
foreach file [lsort [glob $rtl_dir/*.sv]] {
  if {[file tail $file] ni $rtl_exclude} {
    lappend sources $file
  }
}
# the clock gate is kept as a cell, so that it maps to the kit's icg below
set slang_args [list --top $design --keep-hierarchy --ignore-assertions]
foreach module [concat clock_gate $blackbox_modules] {
  lappend slang_args --blackboxed-module $module
}

# the record run of one engine overrides the slice parameter here only
if {[info exists ::env(ENGINES)] && $::env(ENGINES) ne ""} {
  lappend slang_args -G ENGINES=$::env(ENGINES)
}
read_slang {*}$slang_args {*}$sources
setattr -unset init
hierarchy -check -top $design

techmap -map flow/lib/clock_gate_icg.v

# registers that the rtl repeats on purpose, such as the same stage of the
# two broadcast arms, would otherwise be merged into one that serves both
# ends of the strip
if {$keep_registers} {
  yosys proc
  flatten
  setattr -set keep 1 t:$*dff*
}

# generic synthesis: kogge-stone carry, no full-adder cells, abc left for the end
synth -flatten -top $design -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# flop names from the rtl registers, one bit each
splitnets
yosys rename -wire t:*DFF*
opt_clean

# plain flops with a QN output, each with a scan twin
set flop_dont_use {}
foreach cell $dont_use_cells {
  lappend flop_dont_use -dont_use $cell
}
dfflibmap -liberty $flop_lib {*}$flop_dont_use
opt
setundef -zero

set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_[vt_tag [lindex $synth_vts 0]]"
puts $handle "set_load 3.898"
close $handle

set abc_libs {}
foreach lib $slow_libs {
  lappend abc_libs -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$abc_libs {*}$flop_dont_use \
  -constr $constraint_file -D $abc_delay_target

splitnets
opt_clean -purge

# hardened blocks are instantiated as in the rtl, without parameter values
foreach module $blackbox_modules {
  set dump [tee -q -s result.string dump t:$module]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}

set tie [vt_tag [lindex $synth_vts 0]]
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tie H -locell TIELOx1_ASAP7_75t_$tie L

# reports
tee -o $out_dir/reports/synth_check.txt check
tee -o $out_dir/reports/synth_stat.txt stat {*}$abc_libs -liberty $sram_lib
check -assert -mapped

write_verilog -noexpr -noattr -nohex -nodec $out_dir/synth.v

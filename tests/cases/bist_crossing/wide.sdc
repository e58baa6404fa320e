# units: ps and fF, from the kit's liberty

# clk_core, 900 MHz, gated at the centre of the strip
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup 33 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_reg, 125 MHz register port, asynchronous to clk_core
create_clock -name clk_reg -period 8000 [get_ports clk_reg]
set_clock_uncertainty -setup 250 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The slices' timing views carry no on-chip derate, which
# write_timing_model takes off before it characterizes, so the slices'
# clock pins take the clock's uncertainty plus the largest derate of the
# slice's input checks: up to 29.3 ps of setup (slow corner) and 25.6 ps
# of hold (slow; 15.2 ps fast). A pin's uncertainty replaces the clock's
# for both checks. Flat timing derates the slices itself. The margin is
# the flow's alone: sign-off's constraint check reads a pin's uncertainty
# as one of every clock, and clk_reg must keep its 250 ps.
if {[info exists ::flow_margins] && $::flow_margins && [llength [get_lib_cells -quiet */mlse_slice]]} {
  set_clock_uncertainty -setup 63 [get_pins u_slice*/clk_core]
  set_clock_uncertainty -hold 34 [get_pins u_slice*/clk_core]
}

# functional mode holds the test controls low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# neighbours' drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

# With the slow and fast corners in one session, at_mean_arrival takes one
# register for both, while sign-off takes each corner's own. On the sixth
# pass's global route these stood 190 ps (slow) and 175 ps (fast) either
# side of the symbol inputs' registers, so the flow repaired those inputs
# against budgets that sign-off does not use. A flow session that has
# measured both corners counts every budget from the fast corner's
# register (::flow_reference) and moves the max budgets by the slow-corner
# latency between the two corners' registers (::flow_shift), so that hold
# at the fast corner and setup at the slow corner meet sign-off's.
set core_shift 0.0
set reg_shift 0.0
if {[info exists ::flow_reference(clk_core)]} {
  set core_outside [list -clock clk_core -reference_pin [get_pins $::flow_reference(clk_core)]]
  set reg_outside [list -clock clk_reg -reference_pin [get_pins $::flow_reference(clk_reg)]]
  set core_shift $::flow_shift(clk_core)
  set reg_shift $::flow_shift(clk_reg)
}

# north edge: symbols from carrier recovery
set symbol_inputs [get_ports {sym_*}]
set_input_delay {*}$core_outside -max [expr {500 + $core_shift}] $symbol_inputs
set_input_delay {*}$core_outside -min 0 $symbol_inputs

# south edge: decisions to the FEC decoder
set decision_outputs [get_ports {dec_*}]
set_output_delay {*}$core_outside -max [expr {445 - $core_shift}] $decision_outputs
set_output_delay {*}$core_outside -min 0 $decision_outputs

# west edge: register port and bist control on clk_reg
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* bist_start}]
set_input_delay {*}$reg_outside -max [expr {4000 + $reg_shift}] $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata* bist_done bist_fail}]
set_output_delay {*}$reg_outside -max [expr {4000 - $reg_shift}] $register_outputs
set_output_delay {*}$reg_outside -min 0 $register_outputs

# west edge: test controls and chains, half a cycle of their own clock
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}$core_outside -max [expr {555.5 + $core_shift}] $core_test_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay {*}$core_outside -max [expr {555.5 - $core_shift}] $core_test_outputs
set_output_delay {*}$core_outside -min 0 $core_test_outputs
set_input_delay {*}$reg_outside -max [expr {4000 + $reg_shift}] [get_ports {scan_in[16]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$reg_outside -max [expr {4000 - $reg_shift}] [get_ports {scan_out[16]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[16]}]

# scan data into the slices is idle in functional mode, where scan_en is
# held low; the slices' timing views cannot see that case inside them, so
# the chain inputs of the slices are cut for this mode only
set_false_path -through [get_pins {u_slice*/scan_in*}]

# the same holds for the chains leaving the slices, which the flow stitches
# to top flops wherever they lie
set_false_path -through [get_pins {u_slice*/scan_out*}]

# resets are asserted asynchronously and released through the two-stage
# reset synchronizers, so their paths are bounded to one core cycle and
# have no hold check
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# register port crossings, bounded to one core cycle both ways, with no
# hold check: the clocks are asynchronous, the request, acknowledge and bist
# flags enter first synchronizer stages, and the address, data and read
# value are held by the handshake while those levels cross
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 1500 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# units: ps and fF, from the kit's liberty

# both clocks at the 100 MHz shift rate, still asynchronous to each other
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 33 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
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

# shift holds scan enable and test mode high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# A flow session that has measured each corner alone counts the budgets
# from the fast corner's reference register (::flow_reference), as the
# functional constraints do; with both corners loaded the register nearest
# the mean arrival is picked once for both. Sign-off reads the lines above.
if {[info exists ::flow_reference(clk_core)]} {
  set core_outside [list -clock clk_core -reference_pin [get_pins $::flow_reference(clk_core)]]
  set reg_outside [list -clock clk_reg -reference_pin [get_pins $::flow_reference(clk_reg)]]
}

# every port against the shift clock of its domain; with test_mode high the
# resets pass straight to the registers, so they are timed like data
set core_inputs [get_ports {sym_* rst_core_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set core_outputs [get_ports {dec_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* bist_start rst_reg_n scan_in[16]}]
set_input_delay {*}$reg_outside -max 4000 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set reg_outputs [get_ports {reg_ack reg_rdata* bist_done bist_fail scan_out[16]}]
set_output_delay {*}$reg_outside -max 4000 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# register port crossings, bounded and without hold checks as in
# functional mode; chains never cross between the clocks
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins u_register_port/*] -through [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

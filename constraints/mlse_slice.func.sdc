# units: ps and fF, from the kit's liberty

# clk_core, the strip-gated core clock
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup 33 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode holds the test controls low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the sram has a typical view only, so it takes twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# the top's pipeline flops drive the inputs through buffers, and their
# receiving flops and wires load the outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# every slice port meets a top flop in the north or south stripe, so each
# side of the boundary gets about a third of the cycle and the wire the rest
source /opt/signoff/sdc.tcl
set inside [at_mean_arrival clk_core]

# north edge: broadcast bus, sequencer strobes and taps
set north_inputs [get_ports {sym_* seq_* coef_data*}]
set_input_delay {*}$inside -max 370 $north_inputs
set_input_delay {*}$inside -min 0 $north_inputs

# south edge: decisions and error words
set south_outputs [get_ports {dec_* err_*}]
set_output_delay {*}$inside -max 370 $south_outputs
set_output_delay {*}$inside -min 0 $south_outputs

# west edge: reset pipeline, bist and test controls from the west block
set west_inputs [get_ports {rst_core_n bist_start scan_en test_mode scan_in*}]
set_input_delay {*}$inside -max 370 $west_inputs
set_input_delay {*}$inside -min 0 $west_inputs
set west_outputs [get_ports {bist_done bist_fail* scan_out*}]
set_output_delay {*}$inside -max 370 $west_outputs
set_output_delay {*}$inside -min 0 $west_outputs

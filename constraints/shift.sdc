# clocks
# the tester drives both clock ports at 20 MHz in phase
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only. Their own delays are scaled at every corner
# by the slow-to-typical and fast-to-typical ratios of a transistor-level read,
# with the 5% of variation on top, so each side is as slow or as fast as the
# worse corner makes it.
set_timing_derate -late -cell_delay 1.91 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -early -cell_delay 0.64 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late -cell_delay 1.59 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_delay 0.70 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# The view gives the SRAMs' input registers -0.056 ns of hold, but their
# transistor-level capture needs up to 0.260 ns at tt, 0.214 ns at ff and
# 0.351 ns at ss without the macros' wires (spice/sram_corners.rst). Hold into
# the SRAM pins is therefore checked with a larger uncertainty at their clock
# pins: the 0.05 ns of the other registers, plus a need of 0.334 ns less the
# view's -0.056 ns. That covers tt and ff. make sram-margins adds the ss need,
# the wires' clock delay and the resistance the extraction leaves out, and
# holds the slack on the extraction to 0.24 ns at ss and 0.04 ns at ff. A
# pin's uncertainty replaces its clock's for setup too, so the setup value is
# given again.
set sram_cells [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
set sram_clock_pins [get_pins -of_objects $sram_cells -filter "lib_pin_name =~ clk*"]
set_clock_uncertainty -setup 0.4 $sram_clock_pins
set_clock_uncertainty -hold 0.44 $sram_clock_pins

# modes
# scan shift: every scan flop takes its scan input, every clock gate is open,
# and both domain resets come straight from their ports
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# electrical
# held on the SRAM address and mask pins too, whose own 0.04 ns limit no cell meets
set_max_transition 0.5 [current_design]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports band_t*]

# port budgets, 40% of the shift period from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# scan chains
set_input_delay {*}$core_outside -max 20.0 [get_ports scan_in[*]]
set_input_delay {*}$core_outside -min 0.2 [get_ports scan_in[*]]
set_output_delay {*}$core_outside -max 20.0 [get_ports scan_out[*]]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out[*]]

# core ports
set core_inputs [get_ports {chan_tvalid chan_tdata[*] chan_tuser[*] chan_tlast slot_strobe band_tready}]
set core_outputs [get_ports {chan_tready band_tvalid band_tdata[*] band_tuser[*] band_tlast}]
set_input_delay {*}$core_outside -max 20.0 $core_inputs
set_input_delay {*}$core_outside -min 0.2 $core_inputs
set_output_delay {*}$core_outside -max 20.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# ring ports
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid ring_out_frame}]
set_input_delay {*}$ring_outside -max 20.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.2 $ring_inputs
set_output_delay {*}$ring_outside -max 20.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# resets
# the resets are held inactive through shift and switch no clocked path then,
# but their ports reach every register's clear pin directly in scan mode
set reset_ports [get_ports {core_rst_n ring_rst_n}]
set_max_delay 12.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

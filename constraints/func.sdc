# clocks
create_clock -name core_clk -period 13.0208 [get_ports core_clk]
create_clock -name ring_clk -period 80.0 [get_ports ring_clk]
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
# scan is idle in functional mode: shift enable off and the reset synchronizers in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# electrical
# held on the SRAM address and mask pins too, whose own 0.04 ns limit no cell meets
set_max_transition 0.5 [current_design]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports band_t*]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# channel estimates, slot strobe
set chan_inputs [get_ports {chan_tvalid chan_tdata[*] chan_tuser[*] chan_tlast slot_strobe}]
set_input_delay {*}$core_outside -max 5.2 $chan_inputs
set_input_delay {*}$core_outside -min 0.2 $chan_inputs
set_output_delay {*}$core_outside -max 5.2 [get_ports chan_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports chan_tready]

# band stream
set_input_delay {*}$core_outside -max 6.5 [get_ports band_tready]
set_input_delay {*}$core_outside -min 0.2 [get_ports band_tready]
set band_outputs [get_ports {band_tvalid band_tdata[*] band_tuser[*] band_tlast}]
set_output_delay {*}$core_outside -max 6.5 $band_outputs
set_output_delay {*}$core_outside -min 0.0 $band_outputs

# register ring, 40% of the ring period
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid ring_out_frame}]
set_input_delay {*}$ring_outside -max 32.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.2 $ring_inputs
set_output_delay {*}$ring_outside -max 32.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# scan ports
set_input_delay {*}$core_outside -max 5.2 [get_ports scan_in[*]]
set_input_delay {*}$core_outside -min 0.2 [get_ports scan_in[*]]
set_output_delay {*}$core_outside -max 5.2 [get_ports scan_out[*]]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out[*]]

# crossings
# ring to core: the request is a four-phase level that enters a two-flop
# synchronizer. The held write flag, address and data are loaded at the edge the
# request rises and held until the ring sees the acknowledge fall, and the core
# samples them only once its synchronizer passes the request, two core cycles
# later. 12 ns keeps every bit of the held word inside one core cycle.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# core to ring: the acknowledge, a four-phase level, enters a two-flop
# synchronizer in the ring domain. The read-hold word is loaded at the edge the
# acknowledge rises and held until the next transfer, and the ring takes it only
# once its synchronizer passes the acknowledge, two ring cycles later. 12 ns keeps
# their skew far inside one ring cycle.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# the resets are asserted asynchronously and released through a synchronizer in
# each domain, so their ports have no clock; the bound keeps the assertion short.
# The ring domain's own synchronizer of core_rst_n, which sees the core in reset,
# samples the port and falls under this bound too.
set reset_ports [get_ports {core_rst_n ring_rst_n}]
set_max_delay 12.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

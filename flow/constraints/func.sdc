# sanya_bfrx, functional mode
source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_core -period 7.2727 [get_ports clk_core]
create_clock -name clk_mac -period 10.0 [get_ports clk_mac]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# clk_core: FFT, estimator and demapper
set core_inputs [get_ports {fft_valid fft_data[*] fft_tag[*] est_valid est_data[*] est_tag[*] dmp_ready}]
set core_outputs [get_ports {fft_ready est_ready dmp_valid dmp_data[*] dmp_scale[*] dmp_tag[*]}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 2.9 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max 3.3 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# clk_core: scan chains 0 to 6
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max 2.9 $core_scan_in
set_input_delay {*}$outside -min 0.0 $core_scan_in
set_output_delay {*}$outside -max 3.3 $core_scan_out
set_output_delay {*}$outside -min 0.0 $core_scan_out

# test_mode is low in mission mode and high for a whole scan session (the scan_shift mode holds it
# high), so this mode holds it low: its paths into the reset bypass and the clock gates are static.
set_case_analysis 0 [get_ports test_mode]

# scan_en and test_mode reach registers of both clocks
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 2.9 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs

# clk_mac: MAC link
set mac_inputs [get_ports {mac_rx_valid mac_rx_first mac_rx_data[*] mac_tx_ready}]
set mac_outputs [get_ports {mac_rx_ready mac_tx_valid mac_tx_first mac_tx_data[*]}]
set outside [at_mean_arrival clk_mac]
set_input_delay {*}$outside -max 5.0 $mac_inputs
set_input_delay {*}$outside -min 0.0 $mac_inputs
set_output_delay {*}$outside -max 5.0 $mac_outputs
set_output_delay {*}$outside -min 0.0 $mac_outputs

# clk_mac: scan chain 7
set_input_delay {*}$outside -max 2.9 [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 3.3 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[7]}]
set_input_delay {*}$outside -max 2.9 -add_delay $test_inputs
set_input_delay {*}$outside -min 0.0 -add_delay $test_inputs

# resets
# Both resets assert asynchronously and release through a synchronizer in their own domain,
# so each port gets a bound of one period of its clock in place of a budget.
set_max_delay 7.2727 -ignore_clock_latency -from [get_ports rst_core_n]
# Release is retimed by the core reset synchronizer, so no hold check applies at the port.
set_false_path -hold -from [get_ports rst_core_n]
# MAC reset bound, one MAC period.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_mac_n]
# Release is retimed by the MAC reset synchronizer.
set_false_path -hold -from [get_ports rst_mac_n]

# clock crossings
# The clocks are asynchronous and meet only in the synchronizers and CDC FIFOs of the
# sequencer. Each direction is bounded by the core period so that Gray pointers and held
# words arrive within one cycle of the faster clock.
set_max_delay 7.2727 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_mac]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mac]
# Same bound from the MAC side into the core.
set_max_delay 7.2727 -ignore_clock_latency -from [get_clocks clk_mac] -to [get_clocks clk_core]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_mac] -to [get_clocks clk_core]

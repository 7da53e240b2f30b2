# sanya_bfrx, scan capture: the step from shift to capture at the shift rate
source /opt/signoff/sdc.tcl

# clocks, both at the 25 MHz shift rate
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_mac -period 40.0 [get_ports clk_mac]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan_en is live and falls ahead of each capture pulse, so its paths to every scan enable and
# clock gate test pin are timed with the port's input delay. test_mode is high for the whole
# scan session.
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# clk_core ports, a quarter of the shift period each way
set core_inputs [get_ports {fft_valid fft_data[*] fft_tag[*] est_valid est_data[*] est_tag[*] dmp_ready scan_en test_mode
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {fft_ready est_ready dmp_valid dmp_data[*] dmp_scale[*] dmp_tag[*]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 10.0 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max 10.0 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# clk_mac ports
set mac_inputs [get_ports {mac_rx_valid mac_rx_first mac_rx_data[*] mac_tx_ready scan_in[7]}]
set mac_outputs [get_ports {mac_rx_ready mac_tx_valid mac_tx_first mac_tx_data[*] scan_out[7]}]
set outside [at_mean_arrival clk_mac]
set_input_delay {*}$outside -max 10.0 $mac_inputs
set_input_delay {*}$outside -min 0.0 $mac_inputs
set_output_delay {*}$outside -max 10.0 $mac_outputs
set_output_delay {*}$outside -min 0.0 $mac_outputs

# scan_en, against each domain's own capture pulse
# Each register's scan enable is timed from scan_en against its own clock, so the clk_core budget
# is not carried into clk_mac registers and the other way round.
set_input_delay {*}$outside -max 10.0 -add_delay [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 -add_delay [get_ports scan_en]
set_false_path -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_mac]
set_false_path -from [get_clocks clk_mac] -through [get_ports scan_en] -to [get_clocks clk_core]

# resets
# With test_mode high the resets drive the registers straight from the port, asynchronously,
# so each gets a bound of a quarter shift period in place of a budget.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_mac_n}]
# The tester releases the resets long before the shift starts, so no hold check applies.
set_false_path -hold -from [get_ports {rst_core_n rst_mac_n}]

# clock crossings
# A capture cycle pulses one clock only: the tester pulses clk_core and clk_mac in separate
# capture cycles, so a path between the domains never launches and captures on the same pulse.
# Each direction is bounded by a quarter shift period.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_mac]
# No hold relation exists between the two tester clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mac]
# Same bound from the MAC side into the core.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_mac] -to [get_clocks clk_core]
# No hold relation exists between the two tester clocks.
set_false_path -hold -from [get_clocks clk_mac] -to [get_clocks clk_core]

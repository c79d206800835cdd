# Bantry-CRE scan shift mode

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

set_clock_uncertainty -setup 1.200 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.050 [get_clocks {clk pclk}]

# Test controls
# test_mode bypasses the reset synchronizers and scan_en selects the scan data inputs and opens every clock gate.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set host_clock [at_mean_arrival pclk]

# Scan chains
# Chains 0 to 6 hold the clk registers and chain 7 the pclk registers, so no chain needs a lockup latch.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clock -max 10.0 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_input_delay {*}$host_clock -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$host_clock -min 0.0 [get_ports {scan_in[7]}]

set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -max 10.0 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_output_delay {*}$host_clock -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$host_clock -min 0.0 [get_ports {scan_out[7]}]

# Resets
# The tester drives both resets directly in test mode and holds them inactive while it shifts, so they have no hold
# relation to either clock. Through the bypass each reaches its domain's flops and the bridge's synchronizers of the
# other domain's reset flag; one shift period bounds every such path.
set_max_delay -ignore_clock_latency 40.0 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Sample stream
set sample_inputs [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$core_clock -max 10.0 $sample_inputs
set_input_delay {*}$core_clock -min 0.0 $sample_inputs

# APB
set host_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_input_delay {*}$host_clock -max 10.0 $host_inputs
set_input_delay {*}$host_clock -min 0.0 $host_inputs

set host_outputs [get_ports {prdata[*] pready pslverr irq}]
set_output_delay {*}$host_clock -max 10.0 $host_outputs
set_output_delay {*}$host_clock -min 0.0 $host_outputs

# Clock crossings
# Scan chains never cross domains, but the functional data pins of the APB bridge's receiving registers still see
# the other clock. Their checks are bounded as in the functional mode, held bits without a hold check.
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

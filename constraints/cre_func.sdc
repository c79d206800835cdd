# Bantry-CRE functional mode

# Clocks
create_clock -name clk -period 8.695 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]

set_clock_uncertainty -setup 0.261 [get_clocks clk]
set_clock_uncertainty -setup 0.600 [get_clocks pclk]
set_clock_uncertainty -hold 0.050 [get_clocks {clk pclk}]

# Test controls
# Both are low in functional operation, which selects the reset synchronizers and the functional data inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# Sample stream
set sample_inputs [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$core_clock -max 3.9 $sample_inputs
set_input_delay {*}$core_clock -min 0.0 $sample_inputs

# APB
set host_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_input_delay {*}$host_clock -max 10.0 $host_inputs
set_input_delay {*}$host_clock -min 0.0 $host_inputs

set host_outputs [get_ports {prdata[*] pready pslverr irq}]
set_output_delay {*}$host_clock -max 10.0 $host_outputs
set_output_delay {*}$host_clock -min 0.0 $host_outputs

# Resets
# Each reset is asserted asynchronously and released through the two-flop synchronizer of its own domain, so it has
# no hold relation to any clock. The bound of one period of its domain keeps the assertion path from growing unchecked.
set_max_delay -ignore_clock_latency 8.695 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 20.0 -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Clock crossings
# The APB bridge is the only crossing. Address, write data, direction and read data are held while the request is up,
# and only the request, acknowledge, irq and the core-in-reset flag pass two-flop synchronizers. The held bits need
# no hold check, and one core period bounds their skew against the synchronized request.
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Scan ports
# Chains 0 to 6 are clocked by clk and chain 7 by pclk, and the ports keep the tester's budget of the shift mode.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clock -max 10.0 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_input_delay {*}$host_clock -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$host_clock -min 0.0 [get_ports {scan_in[7]}]

# Here scan_in reaches only scan data pins that scan_en deselects, but the Liberty gives their setup check no
# condition, so setup from scan_in is cut. Hold stays.
set_false_path -setup -from [get_ports {scan_in[*]}]

# scan_out is low in this mode: the RTL ties it, and once the flow stitches the chains an AND with scan_en drives it.
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -max 10.0 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_output_delay {*}$host_clock -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$host_clock -min 0.0 [get_ports {scan_out[7]}]

# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_propagated_clock [all_clocks]

set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT ELECTRICAL
set_load 4 [all_outputs]

# TESTER PORTS
set tester_inputs [get_ports {lane_data*[*] lane_valid* hist_ready}]
set tester_outputs [get_ports {scan_out[*] hist_data[*] hist_valid}]
set_input_delay -clock scan_clk -max 4000 $tester_inputs
set_input_delay -clock scan_clk -min 0 $tester_inputs
set_output_delay -clock scan_clk -max 4000 $tester_outputs
set_output_delay -clock scan_clk -min 0 $tester_outputs

# RESETS
set_input_delay -clock scan_clk 0 [get_ports {core_rst_n dsp_rst_n lane_rst_n*}]

# BLOCK
set saharsa_mpr_instance u_mpr
source [file join [file dirname [info script]] block_capture.sdc]

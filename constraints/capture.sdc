# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its delays get 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# MODE
# Capture runs every domain on scan_clk through its clock mux, as shift does.
set_case_analysis 1 [get_ports test_mode]
# Capture holds the scan muxes of every flop on the D input.
set_case_analysis 0 [get_ports scan_en]
# The functional clocks are held low in test, so only scan_clk reaches the clock muxes' outputs.
set_case_analysis 0 [get_ports {core_clk dsp_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 lane_clk4 lane_clk5 lane_clk6 lane_clk7}]
# The scan inputs are held low, since no scan mux selects them while scan_en is low.
set_case_analysis 0 [get_ports {scan_in[*]}]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# TESTER PORTS
# The tester drives every input and strobes every output within 4 ns of the scan clock edge.
set scan_outside [at_mean_arrival scan_clk]
set tester_inputs [get_ports {lane_data*[*] lane_valid* hist_ready}]
set tester_outputs [get_ports {scan_out[*] hist_data[*] hist_valid}]
set_input_delay {*}$scan_outside -max 4000 $tester_inputs
set_input_delay {*}$scan_outside -min 0 $tester_inputs
set_output_delay {*}$scan_outside -max 4000 $tester_outputs
set_output_delay {*}$scan_outside -min 0 $tester_outputs

# RESETS
set_input_delay -clock scan_clk 0 [get_ports {core_rst_n dsp_rst_n lane_rst_n*}]
# Raw resets are asynchronous and reach only the first stage of their two-flop synchronizers, which must see them promptly.
set_max_delay 600 -ignore_clock_latency -from [get_ports {core_rst_n dsp_rst_n lane_rst_n*}]
# Both edges of a raw reset are resynchronized, so it has no hold relation to the scan clock.
set_false_path -hold -from [get_ports {core_rst_n dsp_rst_n lane_rst_n*}]


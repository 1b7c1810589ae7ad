# CLOCKS
create_clock -name core_clk -period 833 [get_ports core_clk]
create_clock -name dsp_clk -period 1250 [get_ports dsp_clk]
create_clock -name lane_clk0 -period 2352 [get_ports lane_clk0]
create_clock -name lane_clk1 -period 2352 [get_ports lane_clk1]
create_clock -name lane_clk2 -period 2352 [get_ports lane_clk2]
create_clock -name lane_clk3 -period 2352 [get_ports lane_clk3]
create_clock -name lane_clk4 -period 2352 [get_ports lane_clk4]
create_clock -name lane_clk5 -period 2352 [get_ports lane_clk5]
create_clock -name lane_clk6 -period 2352 [get_ports lane_clk6]
create_clock -name lane_clk7 -period 2352 [get_ports lane_clk7]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its delays get 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# MODE
# Functional mode selects every domain's own clock at its clock mux.
set_case_analysis 0 [get_ports test_mode]
# Functional mode holds the scan muxes of every flop on the D input.
set_case_analysis 0 [get_ports scan_en]
# The scan inputs are tied low, since no scan mux selects them while scan_en is low.
set_case_analysis 0 [get_ports {scan_in[*]}]
# The tester's scan clock is held low outside shift, so it never reaches the clock muxes' outputs.
set_case_analysis 0 [get_ports scan_clk]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# LANE INPUTS
# Data are centre-aligned on both edges of the lane clock and counted from its pin.
foreach lane {0 1 2 3 4 5 6 7} {
    set data [get_ports "lane_data$lane\[*\]"]
    set valid [get_ports lane_valid$lane]
    set_input_delay -clock lane_clk$lane -max 826 $data
    set_input_delay -clock lane_clk$lane -min 350 $data
    set_input_delay -clock lane_clk$lane -clock_fall -add_delay -max 826 $data
    set_input_delay -clock lane_clk$lane -clock_fall -add_delay -min 350 $data
    set_input_delay -clock lane_clk$lane -max 2002 $valid
    set_input_delay -clock lane_clk$lane -min 350 $valid
}

# HISTOGRAM PORT
set dsp_outside [at_mean_arrival dsp_clk]
set_output_delay {*}$dsp_outside -max 500 [get_ports {hist_data[*] hist_valid}]
set_output_delay {*}$dsp_outside -min 0 [get_ports {hist_data[*] hist_valid}]
set_input_delay {*}$dsp_outside -max 550 [get_ports hist_ready]
set_input_delay {*}$dsp_outside -min 0 [get_ports hist_ready]

# SCAN PORTS
# Each chain's last flop drives its scan output, which the parent reads only in shift mode.
set core_outside [at_mean_arrival core_clk]
set_output_delay {*}$core_outside -max 200 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# RESETS
# Each raw reset is sampled by its own domain's synchronizer, whose clock it is referred to.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock dsp_clk 0 [get_ports dsp_rst_n]
foreach lane {0 1 2 3 4 5 6 7} {
    set_input_delay -clock lane_clk$lane 0 [get_ports lane_rst_n$lane]
}
# Raw resets are asynchronous and reach only the first stage of their two-flop synchronizers, which must see them promptly.
set_max_delay 600 -ignore_clock_latency -from [get_ports {core_rst_n dsp_rst_n lane_rst_n*}]
# Both edges of a raw reset are resynchronized, so it has no hold relation to any clock.
set_false_path -hold -from [get_ports {core_rst_n dsp_rst_n lane_rst_n*}]

# CLOCK CROSSINGS
# Gray pointers, FIFO words, reset handshakes and scan hops between domains are bounded, not timed, because the clocks are asynchronous.
set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {dsp_clk lane_clk*}]
set_max_delay 600 -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_clocks {core_clk lane_clk*}]
foreach lane {0 1 2 3 4 5 6 7} {
    set others [lsearch -all -inline -not -exact {core_clk dsp_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 lane_clk4 lane_clk5 lane_clk6 lane_clk7} lane_clk$lane]
    set_max_delay 600 -ignore_clock_latency -from [get_clocks lane_clk$lane] -to [get_clocks $others]
}
# Between asynchronous clocks there is no hold relation, and the synchronizers absorb any arrival.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {dsp_clk lane_clk*}]
set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks {core_clk lane_clk*}]
foreach lane {0 1 2 3 4 5 6 7} {
    set others [lsearch -all -inline -not -exact {core_clk dsp_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 lane_clk4 lane_clk5 lane_clk6 lane_clk7} lane_clk$lane]
    set_false_path -hold -from [get_clocks lane_clk$lane] -to [get_clocks $others]
}

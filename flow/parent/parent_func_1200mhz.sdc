# The parent of the 1.2 GHz grade: parent_func.sdc with the core clock at 833 ps. The block's
# constraints and its functional Liberty are those of the specification's grade.
# CLOCKS
create_clock -name core_clk -period 833 [get_ports core_clk]
create_clock -name dsp_clk -period 1250 [get_ports dsp_clk]
foreach lane {0 1 2 3 4 5 6 7} {
    create_clock -name lane_clk$lane -period 2352 [get_ports lane_clk$lane]
}
set_propagated_clock [all_clocks]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT ELECTRICAL
set_load 4 [all_outputs]

# LANE INPUTS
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
set_output_delay -clock dsp_clk -max 500 [get_ports {hist_data[*] hist_valid}]
set_output_delay -clock dsp_clk -min 0 [get_ports {hist_data[*] hist_valid}]
set_input_delay -clock dsp_clk -max 550 [get_ports hist_ready]
set_input_delay -clock dsp_clk -min 0 [get_ports hist_ready]

# RESETS
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock dsp_clk 0 [get_ports dsp_rst_n]
foreach lane {0 1 2 3 4 5 6 7} {
    set_input_delay -clock lane_clk$lane 0 [get_ports lane_rst_n$lane]
}

# BLOCK
set saharsa_mpr_instance u_mpr
source [file join [file dirname [info script]] block_func.sdc]

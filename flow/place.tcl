source [file join [file dirname [info script]] common.tcl]

read_stage 2_scan
set_dont_use $dont_use

# GLOBAL PLACEMENT
source [file join [file dirname [info script]] test_mode_tree.tcl]
hold_constant_nets test_mode
hold_constant_nets scan_en
global_placement -timing_driven -virtual_cts -density $place_density

# SCAN CHAINS
release_constant_nets scan_en
source [file join [file dirname [info script]] scan_stitch.tcl]

# TEST MODE AND CLOCK GATE ENABLE TREES
build_constant_trees test_mode test_mode_tree
build_constant_trees scan_en scan_enable_gates [list $root]

# SPARE CELLS
source [file join [file dirname [info script]] spares.tcl]

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
report_spare_reach $islands

report_design_area
report_worst_slack -max
report_tns
write_stage 3_place
write_scan_chains 3_place

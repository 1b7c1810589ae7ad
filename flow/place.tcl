source [file join [file dirname [info script]] common.tcl]

read_stage 2_scan
set_dont_use $dont_use

# GLOBAL PLACEMENT
global_placement -timing_driven -virtual_cts -density $place_density

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

report_design_area
report_worst_slack -max
report_tns
write_stage 3_place
write_scan_chains 3_place

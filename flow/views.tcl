source [file join [file dirname [info script]] common.tcl]

# One corner a session: with several loaded, a view takes clock-to-output delays from the
# wrong corner.
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
set ::clock_tree_built 1
read_libraries [list $corner]
read_db $layout_dir/final/$design.odb
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_wire_values

# PARASITICS
# The kit has one set of extraction rules, so the corners differ in their cells alone.
file mkdir $views_dir/spef $views_dir/lib
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/spef/${design}_$corner.spef
read_spef -corner $corner $views_dir/spef/${design}_$corner.spef

# TIMING MODEL
write_timing_model -corner $corner -library_name ${design}_$corner $views_dir/lib/${design}_$corner.lib

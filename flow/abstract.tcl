source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $layout_dir/final/$design.odb
file mkdir $::env(VIEWS_DIR)/lef
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/lef/$design.lef

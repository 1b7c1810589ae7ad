source [file join [file dirname [info script]] common.tcl]

# One corner and one mode a session: with several corners loaded, a view takes clock-to-output
# delays from the wrong corner.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views_dir $::env(VIEWS_DIR)
set ::clock_tree_built 1
read_libraries [list $corner]
read_db $layout_dir/final/$design.odb
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_wire_values

# PARASITICS
# The kit has one set of extraction rules, so the corners differ in their cells alone. The
# functional session extracts, and the shift and capture sessions of the same corner read its
# file.
set spef $views_dir/spef/${design}_$corner.spef
if {$mode eq "func"} {
  file mkdir $views_dir/spef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
read_spef -corner $corner $spef

# TIMING MODEL
set name [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
set lib $views_dir/lib/$name.lib
file mkdir $views_dir/lib
write_timing_model -corner $corner -library_name $name $lib

# The hand-off copy leaves out the first line, which names the tool and its build.
set file [open $lib]
set text [read $file]
close $file
regsub {^/\* generated-by: [^\n]*\*/\n} $text {} text
set file [open $lib w]
puts -nonewline $file $text
close $file

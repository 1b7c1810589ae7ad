set platform_dir $::env(PLATFORM_DIR)
set def_file $::env(CHECK_DEF)
set spef_file $::env(CHECK_SPEF)

if {![file readable $def_file]} {
  error "$def_file is missing"
}
set_thread_count $::env(CHECK_THREADS)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_def $def_file

# The kit has a single set of extraction rules, so the slow and the fast corner read the same
# parasitics.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file

if {![file exists $spef_file] || [file size $spef_file] == 0} {
  error "no parasitics were written to $spef_file"
}

# laypnr hands an extraction to its timer at once with -for_timing, without a SPEF file.
proc extract_for_timing {stage} {
  global platform_dir
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}

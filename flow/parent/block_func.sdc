# The parent names the block's instance in saharsa_mpr_instance before it sources this file.
set block $saharsa_mpr_instance

# MODE
# Functional mode holds the block's test inputs low, as its own constraints do, so only the
# functional clocks reach its registers.
set_case_analysis 0 [get_pins $block/test_mode]
set_case_analysis 0 [get_pins $block/scan_en]
set_case_analysis 0 [get_pins $block/scan_in*]
set_case_analysis 0 [get_pins $block/scan_clk]

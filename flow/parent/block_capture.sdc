# The parent names the block's instance in saharsa_mpr_instance before it sources this file.
set block $saharsa_mpr_instance

# MODE
# Capture runs every domain of the block on scan_clk through its clock muxes, with the scan
# muxes on the functional inputs.
set_case_analysis 1 [get_pins $block/test_mode]
set_case_analysis 0 [get_pins $block/scan_en]
# The functional clocks are held low in test, and the scan inputs low, since no scan mux
# selects them, as the block's own constraints assume.
set_case_analysis 0 [get_pins "$block/core_clk $block/dsp_clk $block/lane_clk*"]
set_case_analysis 0 [get_pins $block/scan_in*]

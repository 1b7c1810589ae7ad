# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under the rows, straps up to M7, and the block's supply pins on the
# top straps above all signal layers.
define_pdn_grid -name core_grid -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core_grid -layer M8 -width 1.6 -spacing 1.2 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core_grid -layer M9 -width 1.6 -spacing 1.2 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
# The default cut arrays between these straps break the via spacing rules of the deck.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The SRAM supply pins are M4 bars across the macro. M5 straps over each macro cross them
# all and join the core grid's M6 straps. The grid's halo stays inside the rows' keep-out,
# so the core straps still reach the rails beside the macro.
set side [expr {$macro_side_halo / 2}]
set end [expr {$macro_end_halo / 2}]
define_pdn_grid -name sram_grid -macro -cells $macro_master -voltage_domains CORE \
  -halo [list $side $end $side $end]
add_pdn_stripe -grid sram_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M6}
add_pdn_connect -grid sram_grid -layers {M6 M7} -cut_pitch 0.078

pdngen


# DESIGN
set design saharsa_mpr
set macro_master fakeregfile_128x64

# PLATFORM
set platform_dir $::env(PLATFORM_DIR)
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set threshold_flavours {R L SL}
set site asap7sc7p5t
set site_width 0.054
set row_height 0.270
set tap_master TAPCELL_ASAP7_75t_R
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRH* DHL* DLL*}

# FLOORPLAN
set utilization 53                 ;# percent of the core, cells with scan plus macros
set utilization_tolerance 2.0      ;# points that the fixed outline may hold the netlist off it
set aspect_ratio 2.5               ;# die width over height
set core_rows 395                  ;# release 1.0's outline, fixed: 273.132 x 106.650 um core,
set core_sites 5058                ;# 277.452 x 110.970 um die, so pins and pin order stay
set core_margin 2.16               ;# die edge to core, on the row and M4 track grids
set macro_side_halo 2.16           ;# keep-out beside the long edges, room for 210 M4 pins
set macro_end_halo 1.08            ;# keep-out above and below
set macro_pair_gap 1.08            ;# bank 2p+1 and count macro p stand back to back
set macro_pin_layer M4
set macro_access_layer M5          ;# first layer above the pins, whose tracks must miss them
set macro_grid 2.16                ;# row pitch and M4 pitch meet every 2.16 um
set tap_distance 25

# PINS
set south_lane_share 0.78          ;# west part of the south edge that the lanes take
set lane_pin_pitch 0.48
set hist_pin_pitch 0.576
set side_pin_pitch 0.864
set vertical_pin_layer M5
set horizontal_pin_layer M4

# POWER
set rail_width 0.018
set supply_pin_layers {M9}

# ROUTING
set signal_layers {M2 M7}          ;# M1 carries cell pins and rails only
set clock_layers {M4 M7}

# PLACEMENT
set place_density 0.62
set lane_fence_fill 0.45           ;# share of a lane fence that its capture flops fill
set lane_fence_rows 8
set lane_region_fill 0.6           ;# share of a lane's FIFO region that its registers fill
set lane_region_gap 2.16           ;# um between neighbouring lanes' FIFO regions
set hist_region_fill 0.45          ;# share of the histogram port region that its registers fill

# SCAN
set scan_chains 8
set scan_enable_leaf_fanout 16     ;# 24 gave up to 328 ps at the slow corner, against 320
set scan_enable_branch_fanout 8
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_root_buffer BUFx12f_ASAP7_75t_R   ;# drives the eight chain heads across the core
set sync_first_stage {sync[./]stage1}    ;# first flop of sync_2ff, also inside reset_sync
set test_mode_buffer BUFx4_ASAP7_75t_R
set test_mode_leaf_fanout 8
set test_mode_leaf_span 30         ;# um along x that one leaf buffer's loads may spread
set test_mode_step 50              ;# um between the buffers of a branch along the north band

# SPARE CELLS
set spare_prefix spare_
set spare_columns 11               ;# islands on a 24.8 x 21.3 um grid over the core
set spare_rows 5
set spare_cells {INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R
  NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R
  BUFx2_ASAP7_75t_R}
set spare_flop DFFHQNx1_ASAP7_75t_R
set spare_tie TIELOx1_ASAP7_75t_R
set spare_reach 30                 ;# um from every cell to its nearest island
# A spare flop of its own on each of these clocks, in the region named beside it: dsp_clk on
# the histogram port side, each lane clock on its FIFO write side, never in a capture fence.
set spare_clock_flops {dsp_clk hist_port lane_clk0 lane0_fifo lane_clk1 lane1_fifo lane_clk2 lane2_fifo
  lane_clk3 lane3_fifo lane_clk4 lane4_fifo lane_clk5 lane5_fifo lane_clk6 lane6_fifo lane_clk7 lane7_fifo}

# TIMING CORNERS
set corners {slow fast}            ;# setup at the first, hold at both
set corner_process {slow SS fast FF typical TT}
set clock_pin_slew_limit 60        ;# ps at the typical corner

# CLOCK TREE
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 40              ;# ps, the tree's own share of the 80 ps limit
set capture_rise_cells {BUFx4_ASAP7_75t_L}
set capture_fall_cells {BUFx2_ASAP7_75t_L INVx3_ASAP7_75t_L}
set word_clock_cells {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}   ;# beside the mux, then at the word registers
set lane_root_buffer BUFx6f_ASAP7_75t_SL
set capture_trunk_buffer BUFx4f_ASAP7_75t_SL
set lane_lead_limit 112            ;# ps, at the tree, that capture registers may lead their lane's mean arrival
set clock_port_buffer BUFx4f_ASAP7_75t_SL
set lane_port_buffer BUFx2_ASAP7_75t_R
set port_buffer BUFx4_ASAP7_75t_R
set sram_clock_buffer BUFx6f_ASAP7_75t_SL
set sram_clock_late 10             ;# ps that a macro clock may trail its neighbouring flops
set scan_clock_buffer BUFx4_ASAP7_75t_L
set scan_clock_step 40             ;# um between the buffers from the scan clock pin to each mux
set scan_delay_buffer BUFx2_ASAP7_75t_L
set scan_delay_step 10             ;# ps that one delay stage adds at the fast corner
set scan_lane_lead 45              ;# ps that lane trees lead the others in shift mode
set scan_clock_samples 60          ;# registers of each tree whose shift arrival is averaged
set hold_margin 10                 ;# ps at the fast corner, for extraction after routing
set repair_slew_margin 10          ;# percent of each slew limit kept in hand after placement: sign-off read 6% over one that the flow had met (run 013)
set repair_cap_margin 10           ;# percent of each capacitance limit kept in hand after placement

# ROUTING STAGES
set route_adjustment 0.25          ;# share of every signal layer's tracks held back in global routing
set macro_access_strip 0.6         ;# um of M5 kept clear outside the SRAM pin edge
set eco_hold_margin 0              ;# ps at the fast corner, on extracted wires
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

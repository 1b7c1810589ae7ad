# Release 1.4's metal-only ECO on release 1.3's routed layout: MIN_COUNT (TRACKER_ENABLE bit 1).
# Each row connects one pin to a net. Pins of spare cells come off their island's tie net; the
# four rows on cells of release 1.3 (kind "design") move one zero-test input each. A net marked
# new is created by the ECO. Sized from release 1.3's routed netlist (doc/plan.rst, "Release 1.4:
# the ECO's cells"); the ECO stage and the netlist copies of the own checks read this table.
instance,pin,net,new,kind,function
spare_c06_r1_inv_1,A,eco_min_count_n,0,spare,
spare_c06_r1_inv_1,Y,eco_min_count,1,spare,held MIN_COUNT
spare_c06_r1_aoi22_7,A1,_042895_,0,spare,MIN_COUNT write enable (address 0x083 and config_valid)
spare_c06_r1_aoi22_7,A2,net1810,0,spare,config_data[1] from lane 0 as buffered for the configuration registers
spare_c06_r1_aoi22_7,B1,_042896_,0,spare,complement of the write enable
spare_c06_r1_aoi22_7,B2,eco_min_count,0,spare,
spare_c06_r1_aoi22_7,Y,eco_min_count_next_n,1,spare,complement of MIN_COUNT before the reset
spare_c06_r1_nor2_5,A,net4123,0,spare,core reset (synchronized)
spare_c06_r1_nor2_5,B,eco_min_count_next_n,0,spare,
spare_c06_r1_nor2_5,Y,eco_min_count_d,1,spare,MIN_COUNT register input with the synchronous reset
spare_c06_r1_dffhqn_11,D,eco_min_count_d,0,spare,MIN_COUNT register (u_config.min_count)
spare_c06_r1_dffhqn_11,QN,eco_min_count_n,1,spare,
spare_c06_r2_aoi22_7,A1,net860,0,spare,tracker start
spare_c06_r2_aoi22_7,A2,eco_min_count_n,0,spare,
spare_c06_r2_aoi22_7,B1,_020683_,0,spare,complement of the tracker start
spare_c06_r2_aoi22_7,B2,eco_run_min_count_n,0,spare,
spare_c06_r2_aoi22_7,Y,eco_run_min_count_d,1,spare,run copy taken at the start
spare_c06_r2_dffhqn_11,D,eco_run_min_count_d,0,spare,run copy of MIN_COUNT (u_tracker.run_min_count)
spare_c06_r2_dffhqn_11,QN,eco_run_min_count_n,1,spare,
spare_c06_r3_nor2_5,A,eco_run_min_count_n,0,spare,
spare_c06_r3_nor2_5,B,test_mode_tree_leaf3_net,0,spare,test_mode: the run copy reads 0 in test mode
spare_c06_r3_nor2_5,Y,eco_min_count_used,1,spare,
spare_c06_r3_inv_1,A,eco_min_count_used,0,spare,
spare_c06_r3_inv_1,Y,eco_min_count_used_n,1,spare,to the four engines
spare_c02_r4_inv_1,A,_036023_,0,spare,engine 0: divisor bits 0 and 1 both zero
spare_c02_r4_inv_1,Y,eco_engine0_low_n,1,spare,
spare_c02_r4_nand2_3,A,eco_min_count_used_n,0,spare,
spare_c02_r4_nand2_3,B,eco_engine0_low_n,0,spare,
spare_c02_r4_nand2_3,Y,eco_engine0_low_ok,1,spare,
_080900_,D,eco_engine0_low_ok,0,design,engine 0 zero test (was _036023_)
spare_c04_r4_nand2_3,A,_019790_,0,spare,engine 1: complement of divisor bit 0
spare_c04_r4_nand2_3,B,_019791_,0,spare,engine 1: complement of divisor bit 1
spare_c04_r4_nand2_3,Y,eco_engine1_low_n,1,spare,
spare_c04_r4_nand2_4,A,eco_min_count_used_n,0,spare,
spare_c04_r4_nand2_4,B,eco_engine1_low_n,0,spare,
spare_c04_r4_nand2_4,Y,eco_engine1_low_ok,1,spare,
_094062_,D,eco_engine1_low_ok,0,design,engine 1 zero test (was _019791_)
_094062_,E,eco_engine1_low_ok,0,design,engine 1 zero test (was _019790_)
spare_c07_r4_nand2_3,A,_020048_,0,spare,engine 2: complement of divisor bit 0
spare_c07_r4_nand2_3,B,_020049_,0,spare,engine 2: complement of divisor bit 1
spare_c07_r4_nand2_3,Y,eco_engine2_low_n,1,spare,
spare_c07_r4_nand2_4,A,eco_min_count_used_n,0,spare,
spare_c07_r4_nand2_4,B,eco_engine2_low_n,0,spare,
spare_c07_r4_nand2_4,Y,eco_engine2_low_ok,1,spare,
_101950_,D,eco_engine2_low_ok,0,design,engine 2 zero test (was _020049_)
_101950_,E,eco_engine2_low_ok,0,design,engine 2 zero test (was _020048_)
spare_c09_r4_nand2_3,A,_019876_,0,spare,engine 3: complement of divisor bit 0
spare_c09_r4_nand2_3,B,_019877_,0,spare,engine 3: complement of divisor bit 1
spare_c09_r4_nand2_3,Y,eco_engine3_low_n,1,spare,
spare_c09_r4_nand2_4,A,eco_min_count_used_n,0,spare,
spare_c09_r4_nand2_4,B,eco_engine3_low_n,0,spare,
spare_c09_r4_nand2_4,Y,eco_engine3_low_ok,1,spare,
_094796_,D,eco_engine3_low_ok,0,design,engine 3 zero test (was _019877_)
_094796_,E,eco_engine3_low_ok,0,design,engine 3 zero test (was _019876_)

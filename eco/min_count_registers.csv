# Spare flops that release 1.4's ECO uses, with the RTL register that each one holds. Neither has a
# scan input, because a metal-only change cannot add a scan flop, so the own scan checks accept
# these two as plain flops by name and the equivalence copies give them the register's name.
instance,register,synthesized_name
spare_c06_r1_dffhqn_11,u_config.min_count,u_config.min_count$_SDFFE_PP0P_
spare_c06_r2_dffhqn_11,u_tracker.run_min_count,u_tracker.run_min_count$_DFFE_PP_

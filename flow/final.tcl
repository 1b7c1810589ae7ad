source [file join [file dirname [info script]] common.tcl]

read_clocked_stage 6_eco
write_stage final

# FINAL REPORTS
extract_for_timing final
reread_modes
report_clock_latency -scenes slow
report_clock_latency -scenes fast
report_clock_targets
report_lane_clocks
report_lane_leads
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
report_figures "final"

# THRESHOLD FLAVOURS
set counts {R 0 L 0 SL 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|TAPCELL)} $master] || [[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    dict incr counts $flavour
  }
  incr cells
}
dict for {flavour count} $counts {
  puts [format "CELLS %s: %d of %d (%.1f%%)" $flavour $count $cells [expr {100.0 * $count / $cells}]]
}

source [file join [file dirname [info script]] common.tcl]

read_clocked_stage 4_cts
set route_dir $layout_dir/5_route
file mkdir $route_dir

# MACRO PIN ACCESS
# The SRAM pins are small squares at 0.144 um pitch on the macro's edge. Vias dropped right
# at their ends crowd M5 between the macro's straps and break the cut and end-of-line
# rules, so M5 is blocked in a strip outside the pin edge and each pin leaves on M4 first.
# The timer marks rclk and wclk as clock pins, and the strip must reach them too.
set block [ord::get_db_block]
set access_layer [[ord::get_db_tech] findLayer $macro_access_layer]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set x0 1e12
  set x1 -1e12
  set y0 1e12
  set y1 -1e12
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set macro_box [$inst getBBox]
  if {$x0 - [$macro_box xMin] < [$macro_box xMax] - $x1} {
    odb::dbObstruction_create $block $access_layer [expr {$x0 - [dbu $macro_access_strip]}] $y0 $x0 $y1
  } else {
    odb::dbObstruction_create $block $access_layer $x1 $y0 [expr {$x1 + [dbu $macro_access_strip]}] $y1
  }
}

# GLOBAL ROUTE
# Overflow stops the flow here, before detailed routing.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
global_route -congestion_report_file $route_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
reread_modes
report_figures "global route"

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_lane_clocks
report_clock_latency -scenes slow
report_check_types -max_slew -max_capacitance -max_fanout
report_figures "global route repaired"
write_stage 5_route/global

# DETAILED ROUTE
detailed_route -output_drc $route_dir/drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers 1]
check_antennas -report_file $route_dir/antenna.rpt

# FILL
filler_placement $filler_cells
global_connect
check_placement

# The database and DEF are written before extraction, which drops the router's patches.
write_stage 5_route

# ROUTED TIMING
extract_for_timing 5_route
reread_modes
report_lane_clocks
report_clock_latency -scenes slow
report_clock_latency -scenes fast
report_check_types -max_slew -max_capacitance -max_fanout
report_figures "detailed route"

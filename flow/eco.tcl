source [file join [file dirname [info script]] common.tcl]

read_clocked_stage 5_route
set eco_dir $layout_dir/6_eco
file mkdir $eco_dir
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment

# ROUTED TIMING
extract_for_timing 6_eco
reread_modes
report_figures "routed, before the ECO"
report_check_types -max_slew -max_capacitance -max_fanout

# Each net's pins and their places, to find the nets whose wires the repair leaves stale.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation][$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

# REPAIR
remove_fillers
set before [net_pins]
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
# Setup is mended to a small margin, since the crossing bounds can come out within a few ps.
set setup_margin 15
repair_timing -setup -setup_margin $setup_margin
set hold_options [list -hold_margin $eco_hold_margin]
run_hook eco
repair_timing -hold {*}$hold_options
detailed_placement
set changed 0
dict for {name entries} [net_pins] {
  if {[dict exists $before $name] && [dict get $before $name] eq $entries} {
    continue
  }
  set net [[ord::get_db_block] findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
puts "ECO: $changed nets rerouted"
global_route -end_incremental

# INCREMENTAL ROUTE
detailed_route -output_drc $eco_dir/drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers 1]
check_antennas -report_file $eco_dir/antenna.rpt
filler_placement $filler_cells
global_connect
check_placement
write_stage 6_eco

extract_for_timing 6_eco
reread_modes
report_lane_clocks
report_figures "after the ECO"

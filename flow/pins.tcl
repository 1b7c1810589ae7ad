# Pins stand on the die edge, each centred on a track of its layer: vertical layer on the
# south and north edges, horizontal layer on the west and east edges.
proc on_track {layer_name axis position} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set index [lsearch -sorted -integer -bisect $tracks [dbu $position]]
  return [microns [lindex $tracks [expr {max(0, $index)}]]]
}

proc place_pin_row {edge names start pitch} {
  global vertical_pin_layer horizontal_pin_layer die_x1 die_y1
  set positions {}
  set position $start
  foreach name $names {
    switch $edge {
      south { set location [list [on_track $vertical_pin_layer x $position] 0] }
      north { set location [list [on_track $vertical_pin_layer x $position] $die_y1] }
      west  { set location [list 0 [on_track $horizontal_pin_layer y $position]] }
      east  { set location [list $die_x1 [on_track $horizontal_pin_layer y $position]] }
    }
    set layer [expr {$edge in {south north} ? $vertical_pin_layer : $horizontal_pin_layer}]
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    lappend positions $position
    set position [expr {$position + $pitch}]
  }
  return $positions
}

# SOUTH: LANES, THEN HISTOGRAM PORT
# Each lane keeps the frozen order of the sending array and sits at the middle of its own
# eighth of the lane span, under its matcher.
set lane_slot [expr {$south_lane_share * $core_width / 8}]
set lane_pin_span {}
for {set lane 0} {$lane < 8} {incr lane} {
  set names {}
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend names "lane_data${lane}\[$bit\]"
  }
  lappend names lane_clk$lane lane_valid$lane
  for {set bit 8} {$bit < 16} {incr bit} {
    lappend names "lane_data${lane}\[$bit\]"
  }
  set centre [expr {$core_x0 + ($lane + 0.5) * $lane_slot}]
  set start [expr {$centre - ([llength $names] - 1) * $lane_pin_pitch / 2.0}]
  set positions [place_pin_row south $names $start $lane_pin_pitch]
  dict set lane_pin_span $lane [list [lindex $positions 0] [lindex $positions end]]
}

set names {hist_valid hist_ready}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend names "hist_data\[$bit\]"
}
set hist_x0 [expr {$core_x0 + 8 * $lane_slot}]
set centre [expr {($hist_x0 + $core_x1) / 2.0}]
place_pin_row south $names [expr {$centre - ([llength $names] - 1) * $hist_pin_pitch / 2.0}] $hist_pin_pitch

# NORTH CENTRE: CORE CLOCK AND RESET
set centre [expr {$die_x1 / 2.0}]
place_pin_row north {core_clk core_rst_n} [expr {$centre - $side_pin_pitch / 2.0}] $side_pin_pitch

# EAST, SOUTH END: DSP CLOCK AND RESET
place_pin_row east {dsp_clk dsp_rst_n} [expr {$core_y0 + 1.0}] $side_pin_pitch

# WEST: LANE RESETS AT THE SOUTH END, THEN SCAN
# Chain c runs mostly in the c-th band of flops from the south, so its input and output sit
# at the height of that band. The test controls go between the bands of chains 3 and 4.
set names {}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend names lane_rst_n$lane
}
set positions [place_pin_row west $names [expr {$core_y0 + 1.0}] $side_pin_pitch]

set scan_y0 [expr {[lindex $positions end] + 2.0}]
set band [expr {($core_y1 - 1.0 - $scan_y0) / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set centre [expr {$scan_y0 + ($chain + 0.5) * $band}]
  place_pin_row west [list "scan_in\[$chain\]" "scan_out\[$chain\]"] \
    [expr {$centre - $side_pin_pitch / 2.0}] $side_pin_pitch
}
set centre [expr {$scan_y0 + $scan_chains / 2 * $band}]
place_pin_row west {scan_clk test_mode scan_en} [expr {$centre - $side_pin_pitch}] $side_pin_pitch

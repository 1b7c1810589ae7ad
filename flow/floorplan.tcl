source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_sdc $::env(LAYOUT_FUNC_SDC)
set_wire_values
set block [ord::get_db_block]

# OUTLINE
# The core holds the netlist's cells, the growth of every flop into its scan twin (swapped
# after this stage) and the macros at the starting utilization. Taps, buffers and the
# clock tree come on top of that.
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [[ord::get_db] findMaster $twin]
    set twin_area [expr {[microns [$twin_master getWidth]] * [microns [$twin_master getHeight]]}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
  }
}
set core_area [expr {($cell_area + $scan_growth + $macro_area) / ($utilization / 100.0)}]

# The outline is release 1.0's, given as fixed rows and sites: solving it from the netlist's
# area again would round a slightly larger netlist to one more row and move every pin. The
# starting utilization is still that of this netlist, and the check on it still applies.
set rows $core_rows
set sites $core_sites
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set start_utilization [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]
puts [format "OUTLINE cells %.1f um2, scan growth %.1f um2, macros %.1f um2, wanted core %.1f um2 at %d%%" \
  $cell_area $scan_growth $macro_area $core_area $utilization]
puts [format "OUTLINE die %.3f x %.3f um, aspect %.4f; core %.3f x %.3f um (%d rows, %d sites), utilization %.2f%%" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height $rows $sites $start_utilization]
if {abs($start_utilization - $utilization) > $utilization_tolerance} {
  error [format "starting utilization %.2f%% is more than %.1f points from the planned %d%%" \
    $start_utilization $utilization_tolerance $utilization]
}

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 $die_width
set die_y1 $die_height
initialize_floorplan -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# MACROS
# Four tiles share the north edge, one per bank pair p, holding histogram banks 2p and 2p+1
# and count macro p. The two banks face each other across the tile's first channel, and the
# count macro stands back to back with bank 2p+1, facing the second channel. The macro pins
# are on one long edge (west in R0), so MY turns them east.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set name [$inst getName]
  if {[regexp {bank(?:\\?\[|_)(\d+)} $name -> bank]} {
    dict set tiles [expr {$bank / 2}] bank[expr {$bank % 2}] $inst
  } elseif {[regexp {(?:pair|count)(?:\\?\[|_)(\d+)} $name -> pair]} {
    dict set tiles $pair count $inst
  } else {
    error "macro $name is neither a histogram bank nor a count macro"
  }
}
if {[dict size $tiles] != 4} {
  error "expected four bank-pair tiles, found [dict size $tiles]"
}

set macro_master_db [[ord::get_db] findMaster $macro_master]
set macro_width [microns [$macro_master_db getWidth]]
set macro_height [microns [$macro_master_db getHeight]]
set tile_width [expr {ceil($core_width / 4 / $site_width) * $site_width}]
set channels [expr {$tile_width - 3 * $macro_width - $macro_pair_gap}]
set bank_channel [expr {0.55 * $channels}]

# Snap to the sites in x, and to both the rows and the M4 tracks in y, so that every macro
# pin lies on a track.
proc snap {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}]
}
set macro_y [snap [expr {$core_y1 - $macro_height}] $core_y0 $macro_grid]

# The pins are 24 nm squares in one column, and the clock pins sit 24 nm below the ends
# of wide supply bars. Where an M5 track crosses that column, the router drops its via on
# the pin, and the via's M4 end reaches past the pin to within the wide-metal spacing of
# the bar. Each macro therefore moves east by whole sites until its pin column lies
# midway between two M5 tracks.
set pin_x0 1e9
set pin_x1 -1e9
foreach mterm [$macro_master_db getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set pin_x0 [expr {min($pin_x0, [microns [$box xMin]])}]
      set pin_x1 [expr {max($pin_x1, [microns [$box xMax]])}]
    }
  }
}
set access_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $macro_access_layer]] getGridX]

proc track_clearance {x orientation} {
  global pin_x0 pin_x1 macro_width access_tracks
  if {$orientation eq "MY"} {
    set centre [expr {$x + $macro_width - ($pin_x0 + $pin_x1) / 2.0}]
  } else {
    set centre [expr {$x + ($pin_x0 + $pin_x1) / 2.0}]
  }
  set index [lsearch -sorted -integer -bisect $access_tracks [dbu $centre]]
  set clearance 1e9
  foreach track [lrange $access_tracks [expr {max(0, $index)}] [expr {$index + 1}]] {
    set clearance [expr {min($clearance, abs([microns $track] - $centre))}]
  }
  return $clearance
}

proc align_to_tracks {x orientation} {
  global site_width
  set best $x
  set best_clearance [track_clearance $x $orientation]
  for {set step 1} {$step < 8} {incr step} {
    set candidate [expr {$x + $step * $site_width}]
    set clearance [track_clearance $candidate $orientation]
    if {$clearance > $best_clearance + 1e-6} {
      set best $candidate
      set best_clearance $clearance
    }
  }
  return $best
}

foreach pair [lsort -integer [dict keys $tiles]] {
  set tile_x0 [expr {$core_x0 + $pair * $tile_width}]
  set bank_even_x [align_to_tracks [snap $tile_x0 $core_x0 $site_width] MY]
  set bank_odd_x [align_to_tracks [snap [expr {$bank_even_x + $macro_width + $bank_channel}] $core_x0 $site_width] R0]
  set count_x [align_to_tracks [snap [expr {$bank_odd_x + $macro_width + $macro_pair_gap}] $core_x0 $site_width] MY]
  foreach {role x orientation} [list bank0 $bank_even_x MY bank1 $bank_odd_x R0 count $count_x MY] {
    puts [format "MACRO %s at x %.3f um, pin column %.3f um from the nearest %s track" \
      [[dict get $tiles $pair $role] getName] $x [track_clearance $x $orientation] $macro_access_layer]
  }
  place_macro -macro_name [[dict get $tiles $pair bank0] getName] -location [list $bank_even_x $macro_y] -orientation MY -exact
  place_macro -macro_name [[dict get $tiles $pair bank1] getName] -location [list $bank_odd_x $macro_y] -orientation R0 -exact
  place_macro -macro_name [[dict get $tiles $pair count] getName] -location [list $count_x $macro_y] -orientation MY -exact
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# PINS
source [file join [file dirname [info script]] pins.tcl]

# LANE FENCES
# The capture flops of a lane are those whose D pin a lane input drives. Each lane gets an
# exclusive region right above its own pins, so the pin-to-flop wires stay short and alike.
foreach lane [lsort -integer [dict keys $lane_pin_span]] {
  set pattern [format {^(lane_data%d\[\d+\]|lane_valid%d)$} $lane $lane]
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[regexp $pattern [string map {\\ ""} [$bterm getName]]]} {
      lappend nets [$bterm getNet]
    }
  }
  set captures {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_flop $master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend captures $inst
      } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $captures] == 0} {
    error "no capture flops found for lane $lane"
  }
  set capture_area 0.0
  foreach inst $captures {
    set master [[ord::get_db] findMaster [scan_twin [[$inst getMaster] getName]]]
    set capture_area [expr {$capture_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  lassign [dict get $lane_pin_span $lane] span_x0 span_x1
  set fence_height [expr {$lane_fence_rows * $row_height}]
  set fence_width [expr {max($span_x1 - $span_x0, $capture_area / $lane_fence_fill / $fence_height)}]
  set centre [expr {($span_x0 + $span_x1) / 2.0}]
  set fence_x0 [snap [expr {$centre - $fence_width / 2.0}] $core_x0 $site_width]
  set fence_x1 [snap [expr {$centre + $fence_width / 2.0 + $site_width}] $core_x0 $site_width]
  set fence_y1 [expr {$core_y0 + $fence_height}]

  set region [odb::dbRegion_create $block lane${lane}_capture]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [dbu $fence_x0] [dbu $core_y0] [dbu $fence_x1] [dbu $fence_y1]
  set group [odb::dbGroup_create $region lane${lane}_capture]
  foreach inst $captures {
    $group addInst $inst
  }
  puts [format "FENCE lane %d: %d capture flops in %.2f x %.2f um at x %.2f" \
    $lane [llength $captures] [expr {$fence_x1 - $fence_x0}] $fence_height $fence_x0]
}

# Registers that a clock port reaches through its mux, clock gates and buffers.
proc clock_registers {port} {
  set registers {}
  set nets [list [[find_port $port] getNet]]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_flop $master]} {
        lappend registers $inst
      } elseif {![$master isBlock] && [[$iterm getMTerm] getName] ne "D" && [$inst getName] ni $seen} {
        lappend seen [$inst getName]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $registers
}

proc scan_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [[ord::get_db] findMaster [scan_twin [[$inst getMaster] getName]]]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# LANE FIFO REGIONS
# The rest of a lane's registers, which are the word register and the FIFO's write side, stand
# in an exclusive region right above the lane's fence. Left free, placement took a lane's FIFO
# up to 140 um from its pins, and its tree then trailed the capture registers past the lead
# that the port skew allows.
set lane_centres [lsort -real [lmap lane [dict keys $lane_pin_span] {
  expr {([lindex [dict get $lane_pin_span $lane] 0] + [lindex [dict get $lane_pin_span $lane] 1]) / 2.0}}]]
set lane_pitch 1e9
foreach left [lrange $lane_centres 0 end-1] right [lrange $lane_centres 1 end] {
  set lane_pitch [expr {min($lane_pitch, $right - $left)}]
}
set region_width [expr {$lane_pitch - $lane_region_gap}]
set region_y0 [expr {$core_y0 + $lane_fence_rows * $row_height}]
foreach lane [lsort -integer [dict keys $lane_pin_span]] {
  set members {}
  foreach inst [clock_registers lane_clk$lane] {
    if {[$inst getGroup] eq "NULL"} {
      lappend members $inst
    }
  }
  set rows [expr {int(ceil([scan_area $members] / $lane_region_fill / $region_width / $row_height))}]
  lassign [dict get $lane_pin_span $lane] span_x0 span_x1
  set centre [expr {($span_x0 + $span_x1) / 2.0}]
  set region_x0 [snap [expr {$centre - $region_width / 2.0}] $core_x0 $site_width]
  set region_x1 [snap [expr {$centre + $region_width / 2.0}] $core_x0 $site_width]
  set region_y1 [expr {$region_y0 + $rows * $row_height}]
  set region [odb::dbRegion_create $block lane${lane}_fifo]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [dbu $region_x0] [dbu $region_y0] [dbu $region_x1] [dbu $region_y1]
  set group [odb::dbGroup_create $region lane${lane}_fifo]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "REGION lane %d FIFO: %d registers in %.2f x %.2f um at x %.2f" \
    $lane [llength $members] [expr {$region_x1 - $region_x0}] [expr {$region_y1 - $region_y0}] $region_x0]
}

# HISTOGRAM PORT REGION
# The registers of the dsp_clk domain, which are the histogram port and the output FIFO's
# read side, stand in an exclusive region right above the hist_* pins at the east end of the
# south edge, so the 66 port nets stay short and the dsp_clk tree stays local. The FIFO's
# storage and write side follow the banks.
set dsp_registers [clock_registers dsp_clk]
set hist_x0 1e9
set hist_x1 -1e9
foreach bterm [$block getBTerms] {
  if {[regexp {^hist_} [$bterm getName]]} {
    set box [$bterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set hist_x0 [expr {min($hist_x0, $x)}]
    set hist_x1 [expr {max($hist_x1, $x)}]
  }
}
set dsp_area [scan_area $dsp_registers]
set region_width [expr {$hist_x1 - $hist_x0}]
set region_rows [expr {max($lane_fence_rows, int(ceil($dsp_area / $hist_region_fill / $region_width / $row_height)))}]
set region_x0 [snap $hist_x0 $core_x0 $site_width]
set region_x1 [snap [expr {$hist_x1 + $site_width}] $core_x0 $site_width]
set region_y1 [expr {$core_y0 + $region_rows * $row_height}]
set region [odb::dbRegion_create $block hist_port]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [dbu $region_x0] [dbu $core_y0] [dbu $region_x1] [dbu $region_y1]
set group [odb::dbGroup_create $region hist_port]
foreach inst $dsp_registers {
  $group addInst $inst
}
puts [format "REGION hist_port: %d dsp_clk registers in %.2f x %.2f um at x %.2f" \
  [llength $dsp_registers] [expr {$region_x1 - $region_x0}] [expr {$region_y1 - $core_y0}] $region_x0]

# KEEP-OUTS AND TAPS
# Rows are cut around each macro, which keeps cells out of its halo.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_side_halo -halo_width_y $macro_end_halo

# POWER GRID
source [file join [file dirname [info script]] power_grid.tcl]

write_stage 1_floorplan

# SPARE CELLS
# Islands of spare gates and a flop on a regular grid, for a later metal-only ECO. They go in
# after global placement, so legalization makes room for them, and stay out of the lane
# capture fences. An island inside another exclusive region joins its group. Inputs are tied
# low and outputs left open; the flop's clock is the domain root of its nearest register, so
# the tree builder gives it a leaf of its region's clock.
proc region_at {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return $region
      }
    }
  }
  return ""
}

proc domain_root {port} {
  set muxes [lsort -unique [lmap iterm [[[find_port $port] getNet] getITerms] {$iterm getInst}]]
  if {[llength $muxes] != 1} {
    error "clock port $port drives [llength $muxes] cells, expected its clock mux alone"
  }
  foreach iterm [[lindex $muxes 0] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "no output on the clock mux of $port"
}

set core [$block getCoreArea]
set macros {}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros [$inst getBBox]
  } elseif {[is_flop $master]} {
    lappend flops $inst
  }
}

set pitch_x [expr {double([$core dx]) / $spare_columns}]
set pitch_y [expr {double([$core dy]) / $spare_rows}]
set clearance [dbu 4.0]           ;# room for the macro halo and the island's width
set islands {}
set spare_count 0
set spare_area 0.0
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set grid_x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
    # A point on a macro or in a capture fence moves along its row to the nearest free spot
    # within half a pitch.
    set found 0
    for {set step 0} {$step <= $pitch_x / 2 && !$found} {incr step [dbu 0.54]} {
      foreach x [list [expr {$grid_x - $step}] [expr {$grid_x + $step}]] {
        set blocked 0
        foreach box $macros {
          if {$x > [$box xMin] - $clearance && $x < [$box xMax] + $clearance &&
              $y > [$box yMin] - $clearance && $y < [$box yMax] + $clearance} {
            set blocked 1
          }
        }
        set region [region_at $x $y]
        if {$region ne "" && [string match *_capture [$region getName]]} {
          set blocked 1
        }
        if {!$blocked} {
          set found 1
          break
        }
      }
    }
    if {!$found} {
      continue
    }

    set nearest ""
    set best 1e18
    foreach flop $flops {
      lassign [centre $flop] fx fy
      set distance [expr {double($fx - $x) ** 2 + double($fy - $y) ** 2}]
      if {$distance < $best} {
        set best $distance
        set nearest $flop
      }
    }
    set clock [clock_domain $nearest]

    set stem [format "%sc%02d_r%d" $spare_prefix $column $row]
    set low [odb::dbNet_create $block ${stem}_low]
    set masters [concat [list $spare_tie] $spare_cells [list $spare_flop]]
    set cells {}
    set offset 0
    set index 0
    foreach name $masters {
      set master [[ord::get_db] findMaster $name]
      regexp {^([A-Z]+[0-9]*)} $name -> kind
      set inst [odb::dbInst_create $block $master ${stem}_[string tolower $kind]_$index]
      # Two rows of cells about the grid point.
      set half [expr {$index % 2}]
      $inst setLocation [expr {$x - [dbu 3.0] + $offset}] [expr {$y + $half * [dbu $row_height]}]
      if {$half} {
        incr offset [$master getWidth]
      }
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          continue
        }
        $iterm connect $low
      }
      if {$name eq $spare_tie} {
        [$inst findITerm L] connect $low
      }
      if {$name eq $spare_flop} {
        [$inst findITerm CLK] connect [domain_root $clock]
      } else {
        $inst setDoNotTouch 1
      }
      if {$region ne ""} {
        [lindex [$region getGroups] 0] addInst $inst
      }
      lappend cells $inst
      incr spare_count
      set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      incr index
    }
    $low setDoNotTouch 1
    lappend islands [list $x $y]
    puts [format "SPARES island %s at (%.1f, %.1f) um, %d cells, flop on %s%s" $stem [microns $x] [microns $y] \
      [llength $cells] $clock [expr {$region ne "" ? ", in region [$region getName]" : ""}]]
  }
}

# A spare flop of its own on each clock that the spare table must show, in that clock's region
# outside the capture fences: each lane's on its FIFO write side, dsp_clk's on the histogram
# port side. Each is an island of its own, a tie cell and the flop, named after its clock, and
# hangs on the domain root, so the tree builder gives it a leaf of that region's tree and
# never one of a lane's capture branches, which stand in the capture fences.
set clock_spares 0
foreach {clock region_name} $spare_clock_flops {
  set region [$block findRegion $region_name]
  if {$region eq "NULL"} {
    error "spare flop of $clock: no region $region_name"
  }
  if {[string match *_capture $region_name]} {
    error "spare flop of $clock: $region_name is a capture fence"
  }
  set box [lindex [$region getBoundaries] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set y [expr {[$box yMin] + (($y - [$box yMin]) / [dbu $row_height]) * [dbu $row_height]}]
  set stem ${spare_prefix}${clock}
  set low [odb::dbNet_create $block ${stem}_low]
  set group [lindex [$region getGroups] 0]
  set offset 0
  set index 0
  foreach name [list $spare_tie $spare_flop] {
    set master [[ord::get_db] findMaster $name]
    regexp {^([A-Z]+[0-9]*)} $name -> kind
    set inst [odb::dbInst_create $block $master ${stem}_[string tolower $kind]_$index]
    $inst setLocation [expr {$x + $offset}] $y
    incr offset [$master getWidth]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        continue
      }
      $iterm connect $low
    }
    if {$name eq $spare_tie} {
      [$inst findITerm L] connect $low
      $inst setDoNotTouch 1
    } else {
      [$inst findITerm CLK] connect [domain_root $clock]
    }
    $group addInst $inst
    incr spare_count
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr index
  }
  $low setDoNotTouch 1
  incr clock_spares
  puts [format "SPARES flop %s at (%.1f, %.1f) um on %s, in region %s" $stem [microns $x] [microns $y] $clock $region_name]
}
puts [format "SPARES %d flops of their own, one on each of %s" $clock_spares \
  [join [dict keys $spare_clock_flops] ", "]]
puts [format "SPARES %d islands, %d cells, %.1f um2" [llength $islands] $spare_count $spare_area]

# Distance from every placed standard cell to its nearest island, once legalized.
proc report_spare_reach {islands} {
  global spare_prefix spare_reach
  set farthest 0.0
  set far_cell ""
  set beyond 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match ${spare_prefix}* [$inst getName]]} {
      continue
    }
    lassign [centre $inst] x y
    set best 1e18
    foreach island $islands {
      set distance [expr {hypot($x - [lindex $island 0], $y - [lindex $island 1])}]
      set best [expr {min($best, $distance)}]
    }
    set best [microns $best]
    if {$best > $farthest} {
      set farthest $best
      set far_cell [$inst getName]
    }
    if {$best > $spare_reach} {
      incr beyond
    }
  }
  puts [format "SPARES farthest cell %.1f um from an island (%s), %d cells beyond %d um" \
    $farthest $far_cell $beyond $spare_reach]
}

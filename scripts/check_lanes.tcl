source [file join [file dirname [info script]] check_session.tcl]

set insertion_limit 120
set clock_spread_limit 20
set data_spread_limit 40
set valid_window 350
set unit_interval 1176
set lanes {0 1 2 3 4 5 6 7}
set doc_file $::env(CHECK_LANE_DOC)
set layout_run [expr {[info exists ::env(CHECK_LANE_RUN)] ? $::env(CHECK_LANE_RUN) : ""}]
set def_sha256 [lindex [exec sha256sum $def_file] 0]

# CAPTURE FLOPS
# Each lane captures the low half-word and valid on the rising edge and the high half on the
# falling edge, one flop for each input bit.
set capture {}
foreach cell [all_registers -edge_triggered -cells] {
  set name [get_full_name $cell]
  if {![regexp {^g_lane\[(\d)\]\.u_lane\.u_capture\.(low_half\[(\d+)\]|high_half\[(\d+)\]|valid_rise)\$} $name -> lane register low high]} {
    continue
  }
  if {$low ne ""} {
    set port "lane_data$lane\[$low\]"
    set edge rise
  } elseif {$high ne ""} {
    set port "lane_data$lane\[$high\]"
    set edge fall
  } else {
    set port lane_valid$lane
    set edge rise
  }
  dict lappend capture $lane [list $cell $port $edge]
}
foreach lane $lanes {
  if {![dict exists $capture $lane] || [llength [dict get $capture $lane]] != 33} {
    error "lane $lane: expected 33 capture flops (16 rising, 16 falling, valid)"
  }
}

# PORT PATHS
# Worst path from a lane input to one capture flop: {pin_to_d slack window}, or {} where none is
# timed. The window is the stable time at the pin that the constraints grant the path, read from
# its launch edge, capture edge and input delay, so a loosened input delay cannot pass unseen.
proc capture_path {from to corner min_max} {
  with_output_to_variable report [list report_checks -from $from -to $to -path_delay $min_max \
    -corner $corner -format full_clock_expanded -digits 4]
  set edges {}
  set external ""
  set pin ""
  set arrival ""
  set slack ""
  foreach line [split $report \n] {
    set line [string trim $line]
    if {[regexp {^[-0-9.]+\s+([-0-9.]+)\s+clock \S+ \((rise|fall) edge\)$} $line -> time]} {
      lappend edges $time
    } elseif {$external eq "" && [regexp {^([-0-9.]+)\s+[-0-9.]+ [\^v] input external delay$} $line -> value]} {
      set external $value
    } elseif {$pin eq "" && [regexp {^[-0-9.]+\s+([-0-9.]+) [\^v] \S+ \(in\)$} $line -> time]} {
      set pin $time
    } elseif {$arrival eq "" && [regexp {^([-0-9.]+)\s+data arrival time$} $line -> time]} {
      set arrival $time
    } elseif {[regexp {^([-0-9.]+)\s+slack \(} $line -> value]} {
      set slack $value
    }
  }
  if {[llength $edges] != 2 || $external eq "" || $pin eq "" || $arrival eq "" || $slack eq ""} {
    return {}
  }
  lassign $edges launch capture
  if {$min_max eq "max"} {
    set window [expr {$capture - $launch - $external}]
  } else {
    set window [expr {$external - ($capture - $launch)}]
  }
  return [list [expr {$arrival - $pin}] $slack $window]
}

# MEASUREMENTS
set failures {}
set rows {}
foreach lane $lanes {
  set clock lane_clk$lane
  set inputs [get_ports [list "lane_data$lane\[*\]" lane_valid$lane]]
  dict for {corner code} $corners {
    set clock_latencies {}
    set nominal_latencies {}
    set data_delays {}
    set margins [dict create rise,max {} rise,min {} fall,max {} fall,min {}]
    foreach flop [dict get $capture $lane] {
      lassign $flop cell port edge
      set name [get_full_name $cell]
      set found [clock_latency [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] $clock $corner]
      if {$found eq ""} {
        error "$clock has no arrival at $name in the $corner corner"
      }
      lassign $found latency nominal source_edge
      if {$source_edge ne $edge} {
        error "$name captures on the $source_edge edge of $clock, not the $edge edge"
      }
      lappend clock_latencies $latency
      lappend nominal_latencies $nominal

      set data_pin [get_pins -of_objects $cell -filter "lib_pin_name == D"]
      foreach min_max {max min} {
        set timed [capture_path [get_ports $port] $data_pin $corner $min_max]
        if {$timed eq ""} {
          error "no timed $min_max path from $port to $name/D in the $corner corner"
        }
        lassign $timed pin_to_d slack window
        if {$min_max eq "max"} {
          lappend data_delays $pin_to_d
        }
        set finding "lane $lane $code $port [expr {$min_max eq "max" ? "setup" : "hold"}] window [format_ps $window] ps > $valid_window"
        if {$window > $valid_window + 0.01 && $finding ni $failures} {
          lappend failures $finding
        }
        dict lappend margins $edge,$min_max $slack
      }
    }

    # Any other path from the lane's inputs counts as well.
    set setup [worst_slack $inputs $corner max]
    set hold [worst_slack $inputs $corner min]
    if {$setup eq "" || $hold eq ""} {
      error "lane $lane inputs are not timed in the $corner corner"
    }
    set insertion [tcl::mathfunc::max {*}$clock_latencies]
    set clock_spread [spread $clock_latencies]
    set data_spread [spread $data_delays]
    set edge_margins {}
    foreach key {rise,max rise,min fall,max fall,min} {
      lappend edge_margins [tcl::mathfunc::min {*}[dict get $margins $key]]
    }

    set verdict PASS
    foreach {figure value limit} [list insertion $insertion $insertion_limit "clock spread" $clock_spread $clock_spread_limit "data spread" $data_spread $data_spread_limit] {
      if {$value > $limit} {
        set verdict FAIL
        lappend failures "lane $lane $code $figure [format_ps $value] ps > $limit"
      }
    }
    foreach figure {"rising setup" "rising hold" "falling setup" "falling hold" "input setup" "input hold"} value [concat $edge_margins $setup $hold] {
      if {$value < 0} {
        set verdict FAIL
        lappend failures "lane $lane $code $figure slack [format_ps $value] ps"
      }
    }
    if {[lsearch -glob $failures "lane $lane $code * window *"] >= 0} {
      set verdict FAIL
    }
    lappend rows [list $lane $code {*}[lmap value $edge_margins {format_ps $value}] [format_ps $insertion] \
      [format_ps $clock_spread] [format_ps [tcl::mathfunc::min {*}$data_delays]] [format_ps [tcl::mathfunc::max {*}$data_delays]] \
      [format_ps $data_spread] $verdict [format_ps [tcl::mathfunc::max {*}$nominal_latencies]]]
  }
}

# RESULT
set source_line "$def_file (sha256 $def_sha256[expr {$layout_run eq "" ? "" : ", $layout_run"}]), $parasitics"
set columns {lane corner rise_setup_ps rise_hold_ps fall_setup_ps fall_hold_ps clock_insertion_ps clock_spread_ps data_min_ps data_max_ps data_spread_ps verdict nominal_insertion_ps}
set file [open $result_file w]
puts $file "# lane capture: slack against data valid $valid_window ps either side of each edge ($unit_interval ps unit interval), clock pin to capture flops (limit $insertion_limit ps), clock spread (limit $clock_spread_limit ps), data pin to D spread (limit $data_spread_limit ps)"
puts $file "# $source_line"
puts $file [join $columns \t]
foreach row $rows {
  puts $file [join $row \t]
}
close $file

# HAND-OFF TABLE
if {$doc_file ne ""} {
  set file [open $doc_file w]
  puts $file "Lane capture margins"
  puts $file "===================="
  puts $file ""
  puts $file "Each lane is captured by 33 flops beside its pins: the low half-word and ``lane_validL`` on the rising edge of ``lane_clkL``, and the high half on the falling edge."
  puts $file "The TDC array holds the lane data valid at least $valid_window ps either side of each lane clock edge at the pins, in a unit interval of [format %d,%03d [expr {$unit_interval / 1000}] [expr {$unit_interval % 1000}]] ps."
  puts $file "The functional constraints give that window as input delays, and the check reads the window back from every timed path and fails where a path is granted more."
  puts $file ""
  puts $file "The margins are the worst setup and hold slacks of each edge's capture flops against the window, at the slow corner (SS) and the fast corner (FF), with the constraints' clock uncertainty and derates."
  puts $file "Clock insertion runs from the ``lane_clkL`` pin to the capture flops' clock pins, and the clock spread is taken across all 33 of them."
  puts $file "The data spread is taken across the delays from each ``lane_dataL`` and ``lane_validL`` pin to the D pins of its capture flops."
  puts $file "A lane is within limits when no margin is negative, the insertion is at most $insertion_limit ps, the clock spread at most $clock_spread_limit ps and the data spread at most $data_spread_limit ps."
  puts $file "The kit has one set of extraction rules, so both corners read the same parasitics."
  puts $file "Times are in ps, from late arrivals for the insertion and the spreads."
  puts $file ""
  puts $file "The table is generated by ``make lane-table`` (``scripts/check_lanes.tcl``) from ``$def_file`` (sha256 ``$def_sha256``)[expr {$layout_run eq "" ? "" : " of $layout_run"}] with $parasitics. It is not edited by hand."
  puts $file ""
  puts $file ".. list-table::"
  puts $file "   :header-rows: 1"
  puts $file ""
  foreach heading {Lane Corner {Setup, rising} {Hold, rising} {Setup, falling} {Hold, falling} {Clock insertion} {Clock spread} {Data spread} {Within limits}} {
    puts $file [expr {$heading eq "Lane" ? "   * - $heading" : "     - $heading"}]
  }
  foreach row $rows {
    lassign $row lane code rise_setup rise_hold fall_setup fall_hold insertion clock_spread data_min data_max data_spread verdict
    puts $file "   * - $lane"
    foreach value [list $code $rise_setup $rise_hold $fall_setup $fall_hold $insertion $clock_spread $data_spread [expr {$verdict eq "PASS" ? "yes" : "no"}]] {
      puts $file "     - $value"
    }
  }
  close $file
}

puts "# $source_line"
puts [format "%-4s %-6s %8s %8s %8s %8s %10s %8s %8s  %s" lane corner r_setup r_hold f_setup f_hold insertion c_spread d_spread verdict]
foreach row $rows {
  lassign $row lane code rise_setup rise_hold fall_setup fall_hold insertion clock_spread data_min data_max data_spread verdict
  puts [format "%-4s %-6s %8s %8s %8s %8s %10s %8s %8s  %s" $lane $code $rise_setup $rise_hold $fall_setup $fall_hold $insertion $clock_spread $data_spread $verdict]
}
if {[llength $failures] > 0} {
  puts "check_lanes: FAIL ([join $failures {, }])"
  exit 1
}
puts "check_lanes: PASS"

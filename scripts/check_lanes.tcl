source [file join [file dirname [info script]] check_session.tcl]

set insertion_limit 120
set clock_spread_limit 20
set data_spread_limit 40
set lanes {0 1 2 3 4 5 6 7}
set doc_file $::env(CHECK_LANE_DOC)
set run_name $::env(CHECK_RUN)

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

      set timed [path_delay [get_ports $port] [get_pins -of_objects $cell -filter "lib_pin_name == D"] $corner max]
      if {$timed eq ""} {
        error "no timed path from $port to $name/D in the $corner corner"
      }
      lappend data_delays [lindex $timed 0]
    }

    set setup [worst_slack $inputs $corner max]
    set hold [worst_slack $inputs $corner min]
    if {$setup eq "" || $hold eq ""} {
      error "lane $lane inputs are not timed in the $corner corner"
    }
    set insertion [tcl::mathfunc::max {*}$clock_latencies]
    set clock_spread [spread $clock_latencies]
    set data_spread [spread $data_delays]

    set verdict PASS
    foreach {figure value limit} [list insertion $insertion $insertion_limit "clock spread" $clock_spread $clock_spread_limit "data spread" $data_spread $data_spread_limit] {
      if {$value > $limit} {
        set verdict FAIL
        lappend failures "lane $lane $corner $figure [format_ps $value] ps > $limit"
      }
    }
    foreach {figure value} [list setup $setup hold $hold] {
      if {$value < 0} {
        set verdict FAIL
        lappend failures "lane $lane $corner $figure slack [format_ps $value] ps"
      }
    }
    lappend rows [list $lane $corner [format_ps $setup] [format_ps $hold] [format_ps $insertion] \
      [format_ps $clock_spread] [format_ps [tcl::mathfunc::min {*}$data_delays]] [format_ps [tcl::mathfunc::max {*}$data_delays]] \
      [format_ps $data_spread] $verdict [format_ps [tcl::mathfunc::max {*}$nominal_latencies]]]
  }
}

# RESULT
set columns {lane corner setup_slack_ps hold_slack_ps clock_insertion_ps clock_spread_ps data_min_ps data_max_ps data_spread_ps verdict nominal_insertion_ps}
set file [open $result_file w]
puts $file "# lane capture: clock pin to capture flops (limit $insertion_limit ps), clock spread (limit $clock_spread_limit ps), data pin to D spread (limit $data_spread_limit ps), slack against the port budgets"
puts $file "# $def_file, $parasitics"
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
  puts $file "Each lane is captured by 33 flops beside its pins: the low half-word and valid on the rising edge of ``lane_clkL``, and the high half on the falling edge."
  puts $file "The table gives their margins against the lane input budgets of the functional constraints, at the slow corner (SS) and the fast corner (FF)."
  puts $file "The kit has one set of extraction rules, so both corners read the same parasitics."
  puts $file "Clock insertion runs from the ``lane_clkL`` pin to the capture flops' clock pins, and the clock spread is taken across them."
  puts $file "The data spread is taken across the delays from each ``lane_dataL`` and ``lane_validL`` pin to the D pin of its capture flop."
  puts $file "The limits are $insertion_limit ps of insertion, $clock_spread_limit ps of clock spread and $data_spread_limit ps of data spread."
  puts $file "Times are in ps, from late arrivals with the constraints' derates."
  puts $file ""
  puts $file "The table is generated by ``scripts/check_lanes.tcl`` from the $run_name with $parasitics. It is not edited by hand."
  puts $file ""
  puts $file ".. list-table::"
  puts $file "   :header-rows: 1"
  puts $file ""
  foreach heading {Lane Corner {Setup slack} {Hold slack} {Clock insertion} {Clock spread} {Data spread} {Within limits}} {
    puts $file [expr {$heading eq "Lane" ? "   * - $heading" : "     - $heading"}]
  }
  foreach row $rows {
    lassign $row lane corner setup hold insertion clock_spread data_min data_max data_spread verdict
    puts $file "   * - $lane"
    foreach value [list $corner $setup $hold $insertion $clock_spread $data_spread [expr {$verdict eq "PASS" ? "yes" : "no"}]] {
      puts $file "     - $value"
    }
  }
  close $file
}

puts [format "%-4s %-5s %9s %9s %10s %8s %8s  %s" lane corner setup hold insertion c_spread d_spread verdict]
foreach row $rows {
  lassign $row lane corner setup hold insertion clock_spread data_min data_max data_spread verdict
  puts [format "%-4s %-5s %9s %9s %10s %8s %8s  %s" $lane $corner $setup $hold $insertion $clock_spread $data_spread $verdict]
}
if {[llength $failures] > 0} {
  puts "check_lanes: FAIL ([join $failures {, }])"
  exit 1
}
puts "check_lanes: PASS"

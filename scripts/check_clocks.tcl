source [file join [file dirname [info script]] check_session.tcl]

set insertion_limit 350
set skew_limit 80
set clocks {core_clk dsp_clk}

# SINKS
# Every edge-triggered register of the clock, and the read and write clock pins of every SRAM,
# which must hang on the core tree.
set macro_pins {}
foreach macro [get_cells -filter "ref_name == $macro_master" *] {
  foreach name {rclk wclk} {
    lappend macro_pins [get_pins -of_objects $macro -filter "lib_pin_name == $name"]
  }
}
if {[llength $macro_pins] != 24} {
  error "expected the clock pins of 12 SRAMs, found [llength $macro_pins] pins"
}

set failures {}
set rows {}
foreach clock $clocks {
  set sinks {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  if {$clock eq "core_clk"} {
    foreach pin $macro_pins {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  if {[dict size $sinks] == 0} {
    error "$clock reaches no register"
  }

  # LATENCY AT EACH SINK
  dict for {corner code} $corners {
    set latencies {}
    dict for {name pin} $sinks {
      set found [clock_latency $pin $clock $corner]
      if {$found eq ""} {
        error "$clock has no arrival at $name in the $corner corner"
      }
      lassign $found latency nominal edge
      if {$edge ne "rise"} {
        error "$name takes the falling edge of $clock"
      }
      lappend latencies [list $latency $name $nominal]
    }
    set latencies [lsort -real -index 0 $latencies]
    lassign [lindex $latencies 0] earliest earliest_pin
    lassign [lindex $latencies end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    set nominal_latest [tcl::mathfunc::max {*}[lmap entry $latencies {lindex $entry 2}]]
    set verdict PASS
    if {$latest > $insertion_limit} {
      set verdict FAIL
      lappend failures "$clock $corner insertion [format_ps $latest] ps > $insertion_limit"
    }
    if {$skew > $skew_limit} {
      set verdict FAIL
      lappend failures "$clock $corner skew [format_ps $skew] ps > $skew_limit"
    }
    lappend rows [list $clock $corner [dict size $sinks] [format_ps $earliest] [format_ps $latest] [format_ps $skew] $verdict [format_ps $nominal_latest] $earliest_pin $latest_pin]
  }
}

# RESULT
set file [open $result_file w]
puts $file "# clock insertion (limit $insertion_limit ps) and skew (limit $skew_limit ps) from late arrivals with the constraints' derates, and the nominal insertion"
puts $file "# $def_file, $parasitics"
puts $file [join {clock corner sinks min_ps max_ps skew_ps verdict nominal_max_ps earliest_sink latest_sink} \t]
foreach row $rows {
  puts $file [join $row \t]
}
close $file

puts [format "%-9s %-5s %6s %8s %8s %8s  %s" clock corner sinks min_ps max_ps skew_ps verdict]
foreach row $rows {
  puts [format "%-9s %-5s %6s %8s %8s %8s  %s" {*}[lrange $row 0 6]]
}
if {[llength $failures] > 0} {
  puts "check_clocks: FAIL ([join $failures {, }])"
  exit 1
}
puts "check_clocks: PASS"

set mode $::env(CHECK_VIEWS_MODE)
set corner $::env(CHECK_VIEWS_CORNER)
set figures_file $::env(CHECK_VIEWS_FIGURES)

# PINS OF EACH MODE
# Lane 0 on both edges, the histogram port and every raw reset in functional mode, the scan
# ports and the resets in shift mode, and in capture mode lane 0, the histogram port, the scan
# outputs and the resets. Inputs give required times, outputs arrival times.
proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set resets {core_rst_n dsp_rst_n lane_rst_n0 lane_rst_n1 lane_rst_n2 lane_rst_n3 lane_rst_n4 lane_rst_n5 lane_rst_n6 lane_rst_n7}
# Both grades' functional modes (func, func_1200mhz) time the same pins.
if {[string match func* $mode]} {
  set inputs [concat [bus_bits lane_data0 16] lane_valid0 hist_ready $resets]
  set outputs [concat hist_valid [bus_bits hist_data 64]]
  set clocks {core_clk dsp_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 lane_clk4 lane_clk5 lane_clk6 lane_clk7}
} elseif {$mode eq "shift"} {
  set inputs [concat [bus_bits scan_in 8] $resets]
  set outputs [bus_bits scan_out 8]
  set clocks {scan_clk}
} elseif {$mode eq "capture"} {
  set inputs [concat [bus_bits lane_data0 16] lane_valid0 hist_ready $resets]
  set outputs [concat hist_valid [bus_bits hist_data 64] [bus_bits scan_out 8]]
  set clocks {scan_clk}
} else {
  error "unknown mode $mode"
}

# Times at a pin for each clock edge and data transition, from the timer's report: a list of
# {clock edge transition early late} in ps, with "none" where no check or path exists.
proc pin_times {kind pin} {
  with_output_to_variable text [list report_$kind -digits 3 $pin]
  set found {}
  foreach line [split [string trim $text] \n] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock mark rise_early rise_late fall_early fall_late]} {
      error "unparsed line in report_$kind of [get_full_name $pin]: $line"
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    foreach transition {rise fall} early [list $rise_early $fall_early] late [list $rise_late $fall_late] {
      lappend found [list $clock $edge $transition [time_value $early] [time_value $late]]
    }
  }
  return $found
}

proc time_value {text} {
  if {$text eq "---"} {
    return none
  }
  if {![string is double -strict $text]} {
    error "unparsed time $text"
  }
  return [format %.3f $text]
}

proc write_pin_figures {file pins names kind} {
  foreach pin $pins name $names {
    set times [pin_times $kind $pin]
    if {[llength $times] == 0} {
      puts $file [join [list $kind $name none none none none none] \t]
    }
    foreach entry $times {
      puts $file [join [concat $kind $name $entry] \t]
    }
  }
}

proc open_figures {} {
  set file [open $::figures_file w]
  puts $file [join {figure pin clock edge transition early late} \t]
  return $file
}

# Setup misses by path class: every endpoint whose worst setup path fails at the slow corner, sorted
# into the classes of the plan's section "Release 1.3: the 1.2 GHz speed grade", with count, worst
# and total slack of each class and the stages of its worst path.
#
# It also gives, for each class, the delay of hold buffers on the failing endpoints' worst paths,
# and how many of those endpoints would meet setup without it.
#
# Inputs as the other timing checks (check_session.tcl): CHECK_DEF with CHECK_SPEF on the routed
# database, or without it on a placement (parasitics estimated, clocks ideal, as the flow times a
# placement), FUNC_SDC, CHECK_RESULT. The report is written to CHECK_RESULT and its paths beside it.
#
# The run fails when an endpoint cannot be read, when the classes' total differs from the timer's
# own total negative slack, or when the timer finds a miss that no listed endpoint explains.

source [file join [file dirname [info script]] check_session.tcl]

set tree_built $::env(CHECK_TREE)
if {$tree_built ne "1"} {
  # A placement has no clock tree: time it with ideal clocks, as the flow does before the tree.
  unset_propagated_clock [all_clocks]
}

# CLASSES
# In order: the first class whose pattern matches "START -> END" takes the endpoint. Names are
# those of the flat netlist, whose registers keep their hierarchical names. Startpoints and
# endpoints are printed as instance or port names.
set classes {
  ports            {^(\S+ -> [^.]+$|[^.]+ -> )}
  sram_rmw         {^g_bank\[\d\]\.u_bank\.\S* -> g_bank\[\d\]\.u_bank\.}
  crossbar         {^(g_lane\[\d\]\.\S*|u_crossbar\.\S*) -> (u_crossbar|g_bank\[\d\])\.}
  window_broadcast {^(u_window_table|u_config)\.\S* -> g_lane\[\d\]\.}
  matcher_select   {^g_lane\[\d\]\.u_lane\.(u_matcher|u_reader)\.\S* -> g_lane\[\d\]\.u_lane\.u_matcher\.}
  fifo_read        {^g_lane\[\d\]\.u_lane\.(u_fifo|u_reader)\.\S* -> g_lane\[\d\]\.u_lane\.}
  tracker          {(^|-> )(u_tracker|g_pair\[\d\])\.}
  other            {.}
}

# Instance or port name of a path end's start or end pin.
proc owner_name {pin} {
  if {[get_property -object_type pin $pin is_port]} {
    return [get_full_name $pin]
  }
  return [get_full_name [get_cells -of_objects $pin]]
}

# Name of a path end's clock; a path to an output's budget has none.
proc clock_name {clock} {
  return [expr {$clock eq "" ? "none" : [get_full_name $clock]}]
}

# Delay of the path's stages through hold buffers, which hold repair names hold<N>: the arrival at
# each such buffer's output less the arrival at the point before it, its input pin (the path's
# points hold input and output pins), so the wires into the buffers are not counted.
proc hold_buffer_delay {path_end} {
  set points [get_property $path_end points]
  if {[llength $points] < 2} {
    error "no path points read at [get_full_name [get_property $path_end endpoint]]"
  }
  set delay 0.0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![string is double -strict $arrival]} {
      error "no arrival read at [get_full_name $pin]"
    }
    if {$previous ne "" && ![get_property -object_type pin $pin is_port]
        && [get_property $pin direction] eq "output"
        && [regexp {^hold\d+$} [get_full_name [get_cells -of_objects $pin]]]} {
      set delay [expr {$delay + $arrival - $previous}]
    }
    set previous $arrival
  }
  return $delay
}

# FAILING ENDPOINTS, worst path each, at the slow corner; slacks in the SDC's unit, ps
set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
set seen {}
set rows {}
foreach path_end $ends {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set slack [get_property $path_end slack]
  if {![string is double -strict $slack]} {
    error "no slack read at [get_full_name $end]"
  }
  set end_name [get_full_name $end]
  if {[dict exists $seen $end_name]} {
    continue
  }
  dict set seen $end_name 1
  set key "[owner_name $start] -> [owner_name $end]"
  set class ""
  foreach {name pattern} $classes {
    if {[regexp $pattern $key]} {
      set class $name
      break
    }
  }
  lappend rows [list $class $slack $key [get_full_name $start] $end_name \
    [clock_name [get_property $path_end endpoint_clock]] $end [hold_buffer_delay $path_end]]
}

# CROSS-CHECK against the timer's own total and worst slack
proc timer_figure {command pattern} {
  with_output_to_variable text $command
  if {![regexp $pattern $text -> value] || ![string is double -strict $value]} {
    error "could not read [lindex $command 0]: $text"
  }
  return $value
}
set timer_tns [timer_figure {report_tns -max -digits 4} {tns (?:max )?(\S+)}]
set timer_wns [timer_figure {report_worst_slack -max -digits 4} {worst slack (?:max )?(\S+)}]
set sum 0.0
foreach row $rows {
  set sum [expr {$sum + [lindex $row 1]}]
}
set sum_ps $sum
set timer_tns_ps $timer_tns
set timer_wns_ps $timer_wns
if {abs($sum_ps - $timer_tns_ps) > max(1.0, 0.001 * abs($timer_tns_ps))} {
  error "the endpoints' total slack [format %.1f $sum_ps] ps differs from the timer's total [format %.1f $timer_tns_ps] ps"
}
if {[llength $rows] > 0 && abs([lindex $rows 0 1] - $timer_wns_ps) > 0.5} {
  error "the worst endpoint [format %.1f [lindex $rows 0 1]] ps differs from the timer's worst slack $timer_wns_ps ps"
}
if {[llength $rows] == 0 && $timer_wns_ps < 0} {
  error "the timer reports a worst slack of $timer_wns_ps ps but no failing endpoint was found"
}

# REPORT
set run $::env(CHECK_RUN)
set period [get_property [get_clocks core_clk] period]
set out [open $result_file w]
puts $out "Setup misses by path class, slow corner, core_clk period $period ps ($::env(FUNC_SDC))"
puts $out "Database: $run; $parasitics; clocks [expr {$tree_built eq "1" ? "propagated" : "ideal"}]"
puts $out "Failing endpoints: [llength $rows]; worst [format %.1f $timer_wns_ps] ps; total [format %.1f $timer_tns_ps] ps (the timer's own figures, equal to the sum below)"
puts $out ""
puts $out [format "%-17s %7s %10s %12s  %s" class count "worst ps" "total ps" "worst path"]
set hold_lines {}
set paths_file [file rootname $result_file].paths.txt
set paths [open $paths_file w]
foreach {name pattern} $classes {
  set members [lsearch -all -inline -exact -index 0 $rows $name]
  if {[llength $members] == 0} {
    puts $out [format "%-17s %7d %10s %12s" $name 0 - -]
    continue
  }
  set total 0.0
  foreach row $members {
    set total [expr {$total + [lindex $row 1]}]
  }
  set worst [lindex $members 0]
  lassign $worst - slack key start end clock end_pin
  puts $out [format "%-17s %7d %10.1f %12.1f  %s" $name [llength $members] $slack $total $key]
  set with_hold 0
  set hold_total 0.0
  set freed 0
  foreach row $members {
    set hold [lindex $row 7]
    if {$hold > 0} {
      incr with_hold
      set hold_total [expr {$hold_total + $hold}]
      if {[lindex $row 1] + $hold >= 0} {
        incr freed
      }
    }
  }
  lappend hold_lines [format "%-17s %7d %7d %12.1f %7d" $name [llength $members] $with_hold $hold_total $freed]
  puts $paths "=== $name: worst of [llength $members], $key"
  with_output_to_variable report [list report_checks -path_delay max -scenes slow -to $end_pin \
    -format full_clock_expanded -fields {fanout capacitance slew} -digits 1]
  puts $paths $report
}
close $paths
puts $out ""
puts $out "Hold buffers on the failing endpoints' worst paths (delay through cells named hold<N>; 'met without' counts"
puts $out "the endpoints whose slack would be 0 or more without that delay):"
puts $out [format "%-17s %7s %7s %12s %7s" class count "with" "hold ps" "met without"]
foreach line $hold_lines {
  puts $out $line
}
puts $out ""
puts $out "Endpoints (class, slack ps, hold-buffer delay ps, start -> end, end clock):"
foreach row $rows {
  lassign $row name slack key start end clock end_pin hold
  puts $out [format "%-17s %8.1f %6.1f  %s  (%s)" $name $slack $hold $key $clock]
}
close $out
puts "path_classes: PASS [llength $rows] failing endpoints classified, written to $result_file and $paths_file"

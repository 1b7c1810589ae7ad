source [file join [file dirname [info script]] .. flow common.tcl]

set def_file $::env(CAPTURE_DEF)
set spef_file $::env(CAPTURE_SPEF)
set sdc_file $::env(CAPTURE_SDC)
set corner $::env(CAPTURE_CORNER)
set unconstrained_limit $::env(CAPTURE_UNCONSTRAINED_LIMIT)
set held_limit $::env(CAPTURE_HELD_LIMIT)
set run_name $::env(CAPTURE_RUN)
set out_dir $layout_dir/$corner
set worst_count 5

foreach file [concat $def_file $sdc_file $spef_file] {
  if {![file readable $file]} {
    error "$file is missing"
  }
}
if {![dict exists $corner_process $corner]} {
  error "unknown corner $corner, name one of [dict keys $corner_process]"
}
file mkdir $out_dir

# DESIGN AND PARASITICS
# One corner a session, with the tree as built, as the flow times the final layout.
set ::clock_tree_built 1
read_libraries [list $corner]
read_def $def_file
set_wire_values
if {$spef_file ne ""} {
  read_spef $spef_file
  set wires "parasitics read from $spef_file"
} else {
  extract_for_timing $corner
  set wires "parasitics extracted in the session"
}

# The port budgets count from the mean register arrival, so the constraints follow the wires.
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts "CAPTURE $corner ([dict get $corner_process $corner]) on $def_file, $wires"

# UNCONSTRAINED ENDPOINTS
# A register whose clock is held in capture keeps its shifted-in value and is not timed. Such
# registers have a limit of their own.
proc listed_pins {file} {
  set pins {}
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s+(\S+)$} $line -> pin]} {
      lappend pins [string map {\\ ""} $pin]
    }
  }
  close $stream
  return $pins
}

check_setup -verbose -no_clock > $out_dir/held_clocks.txt
set held {}
foreach pin [listed_pins $out_dir/held_clocks.txt] {
  dict set held [file dirname $pin] 1
}
set unconstrained_file $out_dir/unconstrained.txt
check_setup -verbose -unconstrained_endpoints > $unconstrained_file
set held_pins 0
set scan_pins 0
set unconstrained {}
foreach pin [listed_pins $unconstrained_file] {
  if {[dict exists $held [file dirname $pin]]} {
    incr held_pins
  } elseif {[string match */SI $pin]} {
    incr scan_pins
  } else {
    lappend unconstrained $pin
  }
}
puts "CAPTURE $corner held registers: [dict size $held] (limit $held_limit), with $held_pins untimed pins;\
  untimed SI pins: $scan_pins; other unconstrained endpoints: [llength $unconstrained] (limit $unconstrained_limit)"

# CLOCK DOMAINS
# Every register and macro belongs to the functional clock whose tree reaches its clock pin,
# traced forward from the clock port through buffers, inverters, clock gates and its mux.
set domain_of {}
foreach port {core_clk dsp_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 lane_clk4 lane_clk5 lane_clk6 lane_clk7} {
  set domain [expr {[string match lane_clk* $port] ? "lane" : [string map {_clk ""} $port]}]
  set pending [list [[find_port $port] getNet]]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [is_flop $master]} {
        dict set domain_of [string map {\\ ""} [$inst getName]] $domain
        continue
      }
      if {[regexp {^ICG} [$master getName]]} {
        dict set domain_of [string map {\\ ""} [$inst getName]] $domain
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}
puts "CAPTURE $corner registers and macros by functional clock: [llength [lsearch -all [dict values $domain_of] core]] core,\
  [llength [lsearch -all [dict values $domain_of] dsp]] dsp, [llength [lsearch -all [dict values $domain_of] lane]] lane"

# PATH CLASSES
# A register or macro is named by its unit, with the lane, bank or pair index kept apart so
# that a class can tell paths within one lane from paths between lanes. A port is named by
# its bus.
set unit_patterns {
  {^g_lane\[(\d+)\]\.u_lane\.u_capture}        "lane % capture"
  {^g_lane\[(\d+)\]\.u_lane\.u_fifo}           "lane % FIFO"
  {^g_lane\[(\d+)\]\.u_lane\.u_reader}         "lane % reader"
  {^g_lane\[(\d+)\]\.u_lane\.u_matcher}        "lane % matcher"
  {^g_lane\[(\d+)\]\.u_lane\.u_lane_reset_sync} "lane % reset synchronizer"
  {^g_bank\[(\d+)\]\.u_bank\.u_sram}           "bank % SRAM"
  {^g_bank\[(\d+)\]\.u_bank}                   "bank %"
  {^g_pair\[(\d+)\]\.u_count\.u_sram}          "count pair % SRAM"
  {^g_pair\[(\d+)\]\.u_count}                  "count pair %"
  {^u_crossbar}                                "crossbar"
  {^u_window_table}                            "window table"
  {^u_tracker}                                 "tracker"
  {^u_config}                                  "configuration"
  {^u_frame_control}                           "frame control"
  {^u_status}                                  "status counters"
  {^u_flush}                                   "flush"
  {^u_out_fifo}                                "output FIFO"
  {^u_hist_port}                               "histogram port"
  {^u_core_reset_sync}                         "core reset synchronizer"
  {^u_dsp_reset_sync}                          "dsp reset synchronizer"
  {^lane_data(\d+)}                            "lane % data pins"
  {^lane_valid(\d+)}                           "lane % valid pin"
  {^lane_rst_n(\d+)}                           "lane % reset pin"
  {^(?:core|dsp)_rst_n$}                       "core or dsp reset pin"
  {^hist_(?:data|valid|ready)}                 "histogram port pins"
  {^scan_in}                                   "scan_in pins"
  {^scan_out}                                  "scan_out pins"
}

# {unit index} of a register, macro or port.
proc unit_of {instance} {
  global unit_patterns
  foreach {pattern unit} $unit_patterns {
    if {[regexp $pattern $instance -> index]} {
      return [list $unit [expr {[string match *%* $unit] ? $index : ""}]]
    }
  }
  error "no unit for $instance"
}

# {unit index domain} of a path's start or end pin.
proc point_of {pin} {
  global domain_of
  set name [string map {\\ ""} [get_full_name $pin]]
  set slash [string last / $name]
  if {$slash < 0} {
    return [list {*}[unit_of $name] tester]
  }
  set instance [string range $name 0 $slash-1]
  if {![dict exists $domain_of $instance]} {
    error "no functional clock reaches $instance"
  }
  return [list {*}[unit_of $instance] [dict get $domain_of $instance]]
}

# The class of a path from its two ends: an index shared by both reads N, another M.
proc class_of {start end} {
  lassign $start start_unit start_index start_domain
  lassign $end end_unit end_index end_domain
  set start_unit [string map {% N} $start_unit]
  set end_unit [string map [list % [expr {$start_index ne "" && $end_index ne $start_index ? "M" : "N"}]] $end_unit]
  return [list $start_unit $start_domain $end_unit $end_domain]
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Worst path to every timed endpoint, of one kind, as {slack class start end end_pin}.
proc endpoint_paths {delay} {
  set found {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    set class [class_of [point_of $start] [point_of $finish]]
    # A chain hop ends on a scan input, which capture does not select but the timer checks.
    if {[string match */SI [get_full_name $finish]]} {
      lset class 2 "[lindex $class 2] scan input"
    }
    lappend found [list [ps [$end slack]] $class \
      [string map {\\ ""} [get_full_name $start]] [string map {\\ ""} [get_full_name $finish]] $finish]
  }
  return [lsort -real -index 0 $found]
}

# FIGURES
report_figures "capture $corner"

set classes {}
set figures {}
foreach {kind delay} {setup max hold min} {
  set paths [endpoint_paths $delay]
  if {[llength $paths] == 0} {
    error "no $kind paths found"
  }
  set misses 0
  set total 0.0
  foreach path $paths {
    lassign $path slack class
    if {![dict exists $classes $class]} {
      dict set classes $class [dict create setup_endpoints 0 setup_misses 0 setup_worst "" setup_paths {} \
        hold_endpoints 0 hold_misses 0 hold_worst "" hold_paths {}]
    }
    set entry [dict get $classes $class]
    dict incr entry ${kind}_endpoints
    if {[dict get $entry ${kind}_worst] eq ""} {
      dict set entry ${kind}_worst $slack
    }
    if {[llength [dict get $entry ${kind}_paths]] < $worst_count} {
      dict lappend entry ${kind}_paths $path
    }
    if {$slack < 0} {
      dict incr entry ${kind}_misses
      incr misses
      set total [expr {$total + $slack}]
    }
    dict set classes $class $entry
  }
  dict set figures $kind [list [lindex $paths 0 0] $total $misses [llength $paths] [lrange $paths 0 $worst_count-1]]
}

# REPORT
set report [open $out_dir/report.txt w]
puts $report "capture mode, $corner corner ([dict get $corner_process $corner]), $run_name, $wires"
puts $report "constraints $sdc_file; slacks in ps, one worst path per endpoint, classed by its start and end"
puts $report ""
foreach kind {setup hold} {
  lassign [dict get $figures $kind] worst total misses endpoints
  puts $report [format "FIGURE %s %s worst slack %.1f ps, TNS %.1f ps, %d misses of %d endpoints" \
    $corner $kind $worst $total $misses $endpoints]
}
puts $report "FIGURE $corner unconstrained endpoints [llength $unconstrained] (limit $unconstrained_limit), held registers [dict size $held] (limit $held_limit)"
puts $report ""

puts $report "HELD REGISTERS"
set held_units {}
foreach instance [dict keys $held] {
  dict incr held_units [string map {% N} [lindex [unit_of $instance] 0]]
}
dict for {unit count} $held_units {
  puts $report "$unit\t$count"
}
puts $report ""

puts $report "CLASSES"
puts $report [join {launch launch_domain capture capture_domain hold_misses hold_endpoints hold_worst setup_misses setup_endpoints setup_worst} \t]
# Most hold misses first, then the least hold slack, and classes timed for setup alone last.
set rows {}
dict for {class entry} $classes {
  set row $class
  foreach kind {hold setup} {
    set worst [dict get $entry ${kind}_worst]
    lappend row [dict get $entry ${kind}_misses] [dict get $entry ${kind}_endpoints] [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
  }
  set hold_worst [dict get $entry hold_worst]
  lappend rows [list [dict get $entry hold_misses] [expr {$hold_worst eq "" ? 1e9 : $hold_worst}] $row]
}
set rows [lmap entry [lsort -integer -decreasing -index 0 [lsort -real -index 1 $rows]] {lindex $entry 2}]
foreach row $rows {
  puts $report [join $row \t]
}
puts $report ""

foreach kind {hold setup} {
  puts $report "WORST [string toupper $kind] PATHS OF EACH CLASS"
  foreach row $rows {
    set class [lrange $row 0 3]
    set paths [dict get $classes $class ${kind}_paths]
    if {[llength $paths] == 0} {
      continue
    }
    puts $report "[lindex $class 0] ([lindex $class 1]) -> [lindex $class 2] ([lindex $class 3]): [dict get $classes $class ${kind}_misses] misses"
    foreach path $paths {
      lassign $path slack class start end
      puts $report [format "  %8.1f  %s -> %s" $slack $start $end]
    }
  }
  puts $report ""
}
close $report

# WORST PATHS
set paths_file $out_dir/paths.txt
file delete $paths_file
foreach {kind delay} {setup max hold min} {
  foreach path [lindex [dict get $figures $kind] 4] {
    report_checks -path_delay $delay -to [lindex $path 4] -format full_clock_expanded -digits 1 >> $paths_file
  }
}

foreach kind {setup hold} {
  lassign [dict get $figures $kind] worst total misses endpoints
  puts [format "CAPTURE %s %s worst slack %.1f ps, TNS %.1f ps, %d misses of %d endpoints" $corner $kind $worst $total $misses $endpoints]
}
set failures {}
if {[llength $unconstrained] > $unconstrained_limit} {
  lappend failures "[llength $unconstrained] unconstrained endpoints, over the limit of $unconstrained_limit: [lrange $unconstrained 0 4]"
}
if {[dict size $held] > $held_limit} {
  lappend failures "[dict size $held] registers with a held clock, over the limit of $held_limit: [lrange [dict keys $held] 0 4]"
}
if {[llength $failures] > 0} {
  error [join $failures "; "]
}
puts "CAPTURE $corner: timed, report $out_dir/report.txt"

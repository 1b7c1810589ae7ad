source [file join [file dirname [info script]] check_session.tcl]

set delay_limit 600
set spread_limit 150
set bus_count 18

# POINTER BUSES
# Each write or read Gray pointer register of a FIFO feeds the first stage of its own two-flop
# synchronizer, bit for bit.
set sources {}
set stages {}
foreach cell [all_registers -edge_triggered -cells] {
  set name [get_full_name $cell]
  if {[regexp {^(.*)\.(write|read)_gray\[(\d+)\]\$} $name -> fifo side bit]} {
    dict set sources "$fifo.${side}_gray" $bit $cell
  } elseif {[regexp {^(.*)\.u_(write|read)_gray_sync\.stage1\[(\d+)\]\$} $name -> fifo side bit]} {
    dict set stages "$fifo.${side}_gray" $bit $cell
  }
}
if {[dict size $sources] != $bus_count} {
  error "expected $bus_count Gray pointer buses, found [dict size $sources]"
}
dict for {bus bits} $sources {
  if {![dict exists $stages $bus] || [lsort -integer [dict keys $bits]] ne [lsort -integer [dict keys [dict get $stages $bus]]]} {
    error "$bus: the pointer bits and the first synchronizer stage do not match"
  }
  if {[dict size $bits] < 2} {
    error "$bus has a single bit"
  }
}

# DELAYS
set failures {}
set rows {}
foreach bus [lsort -dictionary [dict keys $sources]] {
  dict for {corner code} $corners {
    set delays {}
    dict for {bit source} [dict get $sources $bus] {
      set stage [dict get $stages $bus $bit]
      set timed [path_delay $source [get_pins -of_objects $stage -filter "lib_pin_name == D"] $corner max]
      if {$timed eq ""} {
        error "no timed path from $bus\[$bit\] to its synchronizer in the $corner corner"
      }
      lappend delays [lindex $timed 0]
    }
    set longest [tcl::mathfunc::max {*}$delays]
    set bus_spread [spread $delays]
    set verdict PASS
    if {$longest > $delay_limit} {
      set verdict FAIL
      lappend failures "$bus $corner delay [format_ps $longest] ps > $delay_limit"
    }
    if {$bus_spread > $spread_limit} {
      set verdict FAIL
      lappend failures "$bus $corner spread [format_ps $bus_spread] ps > $spread_limit"
    }
    lappend rows [list $bus $corner [llength $delays] [format_ps [tcl::mathfunc::min {*}$delays]] [format_ps $longest] [format_ps $bus_spread] $verdict]
  }
}

# RESULT
set file [open $result_file w]
puts $file "# Gray pointer source register to first synchronizer stage: delay (limit $delay_limit ps) and spread across the bits (limit $spread_limit ps), late"
puts $file "# $def_file, $parasitics"
puts $file [join {bus corner bits min_ps max_ps spread_ps verdict} \t]
foreach row $rows {
  puts $file [join $row \t]
}
close $file

puts [format "%-36s %-5s %4s %8s %8s %8s  %s" bus corner bits min_ps max_ps spread verdict]
foreach row $rows {
  puts [format "%-36s %-5s %4s %8s %8s %8s  %s" {*}$row]
}
if {[llength $failures] > 0} {
  puts "check_gray: FAIL ([join $failures {, }])"
  exit 1
}
puts "check_gray: PASS"

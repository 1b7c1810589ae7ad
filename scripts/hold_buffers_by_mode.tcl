source [file join [file dirname [info script]] .. flow common.tcl]

# Each hold buffer chain is taken out, its loads back on the net that fed it, and the paths
# through its ends are timed for hold in every scene. A chain is needed by the modes in which
# one of its ends then misses hold. Wires are estimated from the placement, since taking the
# buffers out leaves the routes stale.
set stage $::env(REPORT_STAGE)
read_clocked_stage $stage
set block [ord::get_db_block]

proc is_hold_buffer {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

# CHAINS
# A chain is headed by a hold buffer whose input net has a driver other than a hold buffer.
set heads {}
set total 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  incr total
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![is_hold_buffer [$driver getInst]]} {
    lappend heads $inst
  }
}

proc chain_members {head} {
  set members [list $head]
  set ends {}
  set pending [list $head]
  while {[llength $pending] > 0} {
    set pending [lassign $pending inst]
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_hold_buffer $load]} {
        lappend members $load
        lappend pending $load
      } else {
        lappend ends [list inst [$load getName] [[$iterm getMTerm] getName]]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend ends [list port [$bterm getName]]
    }
  }
  return [list $members $ends]
}

set chains {}
foreach head $heads {
  dict set chains [$head getName] [chain_members $head]
}

# BYPASS
# Port buffers and their nets are held from repair in the database, which would stop the edit.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set bypassed 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr bypassed
}
puts "HOLD BY MODE $stage: $total hold buffers in [dict size $chains] chains, $bypassed taken out"
estimate_parasitics -placement

# HOLD AT EACH END, EACH SCENE
proc end_slack {end scene} {
  if {[lindex $end 0] eq "port"} {
    set through [list -to [get_ports [lindex $end 1]]]
  } else {
    set inst [[ord::get_db_block] findInst [lindex $end 1]]
    set pin [get_pins "[lindex $end 1]/[lindex $end 2]"]
    if {[is_flop [$inst getMaster]] || [[$inst getMaster] isBlock]} {
      set through [list -to $pin]
    } else {
      set through [list -through $pin]
    }
  }
  with_output_to_variable text {report_checks -path_delay min -scene $scene {*}$through -format slack_only}
  set values [regexp -all -inline -- {-?[0-9]+\.[0-9]+} $text]
  return [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}]
}

# A chain is counted against the modes where an end misses hold once it is gone, and
# separately against those where an end falls below the flow's hold margin.
# With HOLD_BY_MODE_ENDS (a regular expression of end instances), the hold slack of each such
# end without its chain is printed for every scene, one line an end.
set scenes [lmap scene [sta::scenes] {$scene name}]
set end_pattern [expr {[info exists ::env(HOLD_BY_MODE_ENDS)] ? $::env(HOLD_BY_MODE_ENDS) : ""}]
set by_modes {}
set by_margin {}
dict for {head chain} $chains {
  lassign $chain members ends
  set missed {}
  set thin {}
  set shown {}
  foreach scene $scenes {
    set mode [expr {[regexp {^(shift|capture)_} $scene -> name] ? $name : "func"}]
    foreach end $ends {
      set slack [end_slack $end $scene]
      if {$end_pattern ne "" && [regexp -- $end_pattern [lindex $end 1]]} {
        dict lappend shown [join [lrange $end 1 end] /] "$scene=[expr {$slack eq {} ? {untimed} : $slack}]"
      }
      if {$slack eq ""} {
        continue
      }
      if {$slack < 0} {
        lappend missed $mode
      }
      if {$slack < $hold_margin} {
        lappend thin $mode
      }
    }
  }
  dict for {end values} $shown {
    puts "HOLD BY MODE END $end, chain of [llength $members] from $head, slack without it: [join $values { }]"
  }
  set key [expr {[llength $missed] ? [join [lsort -unique $missed] +] : "none"}]
  dict incr by_modes $key [llength $members]
  set key [expr {[llength $thin] ? [join [lsort -unique $thin] +] : "none"}]
  dict incr by_margin $key [llength $members]
}
foreach key [lsort [dict keys $by_modes]] {
  puts [format "HOLD BY MODE %-24s %6d buffers, an end misses hold without them" $key [dict get $by_modes $key]]
}
foreach key [lsort [dict keys $by_margin]] {
  puts [format "HOLD BY MODE %-24s %6d buffers, an end is within %d ps of a miss without them" $key [dict get $by_margin $key] $hold_margin]
}

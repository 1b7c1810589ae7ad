source [file join [file dirname [info script]] .. flow common.tcl]

# Sorts the hold buffers of a stage by the endpoint that each chain serves, the path class
# of that endpoint and the scene (mode and corner) in which its hold slack is least.
set stage $::env(REPORT_STAGE)
read_clocked_stage $stage
if {[regexp {^(5_route|6_eco|final)$} $stage]} {
  extract_for_timing $stage
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# HOLD SLACK BY SCENE
set binding {}
set least {}
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  with_output_to_variable text {
    report_checks -path_delay min -scene $scene -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 100 -format end
  }
  foreach line [split $text \n] {
    if {[regexp {^(\S+/\S+|\S+)\s+\(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin required actual slack] ||
        [regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin required actual slack]} {
      set pin [string map {\\ ""} $pin]
      if {![dict exists $least $pin] || $slack < [dict get $least $pin]} {
        dict set least $pin $slack
        dict set binding $pin $scene
      }
    }
  }
}

# CHAINS
proc is_hold_buffer {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc chain_ends {inst} {
  set ends {}
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[is_hold_buffer $load]} {
      lappend ends {*}[chain_ends $load]
    } else {
      lappend ends "[$load getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    lappend ends [$bterm getName]
  }
  return $ends
}

proc chain_source {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? "port [[lindex $bterms 0] getName]" : "none"}]
    }
    set inst [$driver getInst]
    if {![is_hold_buffer $inst]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
          return "port [[lindex [[$iterm getNet] getBTerms] 0] getName]"
        }
      }
      return [$inst getName]
    }
  }
}

proc path_class {source end} {
  set pin [lindex [split $end /] end]
  set inst [join [lrange [split $end /] 0 end-1] /]
  if {[regexp {^port (lane_data|lane_valid)} $source]} {
    return "lane input"
  }
  if {[regexp {^port } $source]} {
    return "other input port"
  }
  if {$pin eq "SI"} {
    return "scan hop"
  }
  if {$inst eq ""} {
    return "output port"
  }
  set master [[[ord::get_db_block] findInst $inst] getMaster]
  if {[$master isBlock]} {
    return "SRAM input"
  }
  if {[regexp {sync\.stage1|sync\.u_sync\.stage1} $inst]} {
    return "synchronizer first stage"
  }
  return "functional data"
}

# A chain that ends on a gate serves the registers behind it: the one of them with the least
# hold slack, found within a few levels of logic, stands for the chain.
proc binding_end {end} {
  global least
  if {[dict exists $least $end]} {
    return $end
  }
  set block [ord::get_db_block]
  set inst [$block findInst [join [lrange [split $end /] 0 end-1] /]]
  if {$inst eq "NULL" || [is_flop [$inst getMaster]] || [[$inst getMaster] isBlock]} {
    return $end
  }
  set best $end
  set best_slack 1e9
  set pending [list $inst]
  set seen {}
  for {set level 0} {$level < 6 && [llength $pending] > 0} {incr level} {
    set next {}
    foreach cell $pending {
      foreach output [$cell getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach iterm [[$output getNet] getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set load [$iterm getInst]
          set pin [string map {\\ ""} "[$load getName]/[[$iterm getMTerm] getName]"]
          if {[dict exists $least $pin] && [dict get $least $pin] < $best_slack} {
            set best $pin
            set best_slack [dict get $least $pin]
          }
          if {![is_flop [$load getMaster]] && ![[$load getMaster] isBlock] && [$load getName] ni $seen && [llength $seen] < 400} {
            lappend seen [$load getName]
            lappend next $load
          }
        }
      }
    }
    set pending $next
  }
  return $best
}

set count 0
set sampled 0
set classes {}
set units {}
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  incr count
  set source [chain_source $inst]
  set ends [chain_ends $inst]
  set end [binding_end [string map {\\ ""} [lindex $ends 0]]]
  set class [path_class $source $end]
  set scene [expr {[dict exists $binding $end] ? [dict get $binding $end] : "none under 100 ps"}]
  dict incr classes "$class | $scene"
  if {[info exists ::env(REPORT_SAMPLE)] && $scene eq "none under 100 ps" && [incr sampled] <= $::env(REPORT_SAMPLE)} {
    puts "HOLD SAMPLE [$inst getName] from $source to $end ([llength $ends] ends)"
  }
  regsub {\[[0-9]+\]} [lindex [split $end /] 0] {[*]} unit
  set unit [join [lrange [split $unit .] 0 2] .]
  dict incr units "$class | $scene | $unit"
}
puts "HOLD BUFFERS $stage: $count"
foreach key [lsort [dict keys $classes]] {
  puts [format "HOLD CLASS %-60s %6d" $key [dict get $classes $key]]
}
foreach key [lsort [dict keys $units]] {
  if {[dict get $units $key] >= 20} {
    puts [format "HOLD UNIT %-90s %6d" $key [dict get $units $key]]
  }
}

# SCAN HOPS BETWEEN CLOCK LEAVES
# A leaf is the net at a register's clock pin; hold buffers on the chain count as the hop.
set hops 0
set leaf_hops 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[find_port "scan_in\[$chain\]"] getNet]
  set previous ""
  while {[llength [set stop [next_in_chain $net "scan_out\[$chain\]"]]] > 0} {
    lassign $stop kind object
    if {$kind eq "port"} {
      break
    }
    set leaf [[$object findITerm CLK] getNet]
    if {$previous ne ""} {
      incr hops
      if {$leaf ne $previous} {
        incr leaf_hops
      }
    }
    set previous $leaf
    set net [[$object findITerm QN] getNet]
  }
}
puts "HOLD SCAN HOPS $stage: $hops hops, $leaf_hops between clock leaves"

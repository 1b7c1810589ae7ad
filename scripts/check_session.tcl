set platform_dir $::env(PLATFORM_DIR)
set def_file $::env(CHECK_DEF)
set spef_file $::env(CHECK_SPEF)
set result_file $::env(CHECK_RESULT)
set corners {slow SS fast FF}
set threshold_flavours {RVT LVT SLVT}
set macro_master fakeregfile_128x64

set inputs [list $def_file $::env(FUNC_SDC)]
if {$spef_file ne ""} {
  lappend inputs $spef_file
}
foreach file $inputs {
  if {![file readable $file]} {
    error "$file is missing"
  }
}
set_thread_count $::env(CHECK_THREADS)

# LIBRARIES
define_corners {*}[dict keys $corners]
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef
dict for {corner code} $corners {
  foreach flavour $threshold_flavours {
    foreach name {AO_%_211120.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz INVBUF_%_220122.lib.gz SEQ_%_220123.lib} {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % ${flavour}_${code}_nldm] $name]
    }
  }
  # The SRAM has a typical view only, which serves both corners.
  read_liberty -corner $corner $platform_dir/lib/NLDM/$macro_master.lib
}

# DESIGN AND PARASITICS
# Once the tree is built, port budgets count from the mean register arrival.
read_def $def_file
set ::clock_tree_built [expr {$::env(CHECK_TREE) eq "1"}]
if {$spef_file ne ""} {
  foreach corner [dict keys $corners] {
    read_spef -corner $corner $spef_file
  }
}
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
if {$spef_file eq ""} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}
set parasitics [expr {$spef_file eq "" ? "parasitics estimated from the placement" : "extracted parasitics"}]

# QUERIES
proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Latency of the rising edge at a register clock pin in one corner, counted from the edge of the
# clock at its source that launched it: {late nominal source_edge}, or {} where the clock does not
# reach the pin. The nominal latency lies midway between the early and the late one, without the
# derates. The arrival report gives early:late for each source edge, in ps.
proc clock_latency {pin clock corner} {
  set waveform [[get_clocks $clock] waveform]
  with_output_to_variable report [list report_arrival -scene $corner -digits 6 $pin]
  set found {}
  foreach line [split $report \n] {
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f } [string trim $line] -> name edge early late]} {
      continue
    }
    if {$name ne $clock || ![string is double -strict $early] || ![string is double -strict $late]} {
      continue
    }
    set start [ps [lindex $waveform [expr {$edge eq "v"}]]]
    set found [list [expr {$late - $start}] [expr {($early + $late) / 2 - $start}] [expr {$edge eq "v" ? "fall" : "rise"}]]
  }
  return $found
}

# Delay of the worst path between two points in one corner, from its first pin (a port, or the
# launching register's clock pin) to its end: {delay slack}, or {} where no path is timed.
proc path_delay {from to corner min_max} {
  with_output_to_variable report \
    [list report_checks -from $from -to $to -path_delay $min_max -corner $corner -digits 4]
  set start ""
  set end ""
  set slack ""
  foreach line [split $report \n] {
    set line [string trim $line]
    if {$start eq "" && [regexp {^[-0-9.]+\s+([-0-9.]+) [\^v] \S+ \(} $line -> time]} {
      set start $time
    } elseif {$end eq "" && [regexp {^([-0-9.]+)\s+data arrival time$} $line -> time]} {
      set end $time
    } elseif {[regexp {^([-0-9.]+)\s+slack \(} $line -> value]} {
      set slack $value
    }
  }
  if {$start eq "" || $end eq "" || $slack eq ""} {
    return {}
  }
  return [list [expr {$end - $start}] $slack]
}

proc worst_slack {from corner min_max} {
  set ends [find_timing_paths -from $from -path_delay $min_max -corner $corner -group_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  return [ps [tcl::mathfunc::min {*}[lmap end $ends {$end slack}]]]
}

proc format_ps {value} {
  return [format %.1f $value]
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

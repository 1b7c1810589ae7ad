source [file join [file dirname [info script]] settings.tcl]

set_thread_count $::env(LAYOUT_THREADS)
set layout_dir $::env(LAYOUT_DIR)

# The router's own options and commands stay in its hook files, which run only where
# PNR_HOOKS names their folder.
proc run_hook {name} {
  if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)/$name.tcl]} {
    uplevel #0 [list source $::env(PNR_HOOKS)/$name.tcl]
  }
}

# Without corners only the slow Liberty is read. With corners each gets its own cells, and
# the SRAM's typical-only view serves every corner.
proc read_libraries {{corners {}}} {
  global platform_dir tech_lef threshold_flavours macro_master corner_process
  read_lef $tech_lef
  foreach flavour $threshold_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/$macro_master.lef

  set lib_dir $platform_dir/lib/NLDM
  if {[llength $corners] == 0} {
    set process {"" SS}
  } else {
    define_corners {*}$corners
    set process {}
    foreach corner $corners {
      lappend process [list -corner $corner] [dict get $corner_process $corner]
    }
  }
  set ::corner_liberty {}
  foreach {corner_args code} $process {
    set files {}
    foreach flavour $threshold_flavours {
      foreach name {AO_%_211120.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz INVBUF_%_220122.lib.gz SEQ_%_220123.lib} {
        lappend files $lib_dir/asap7sc7p5t_[string map [list % ${flavour}VT_${code}_nldm] $name]
      }
    }
    lappend files $lib_dir/$macro_master.lib
    foreach file $files {
      read_liberty {*}$corner_args $file
    }
    dict set ::corner_liberty $code $files
  }
}

proc read_stage {stage {corners {}}} {
  global layout_dir design
  read_libraries $corners
  read_db $layout_dir/$stage/$design.odb
  read_sdc $::env(LAYOUT_FUNC_SDC)
  set_wire_values
}

proc set_wire_values {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # M8 and M9 carry no resistance in the platform; the values are those of the extraction rules.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc write_stage {stage} {
  global layout_dir design
  file mkdir $layout_dir/$stage
  write_db $layout_dir/$stage/$design.odb
  write_def $layout_dir/$stage/$design.def
  write_verilog $layout_dir/$stage/$design.v
}

# Next stop of a scan chain after a net: the SI pin of a scan flop or the chain's scan
# output, reached through the buffers and inverters that repair put in.
proc next_in_chain {net scan_out} {
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net inverters
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[string map {\\ ""} [$bterm getName]] eq $scan_out} {
        return [list port $bterm $inverters]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [regexp {^SDF} $master]} {
        return [list flop $inst $inverters]
      }
      if {$pin eq "A" && [regexp {^(BUF|HB[0-9]|INV)} $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {$inverters + [regexp {^INV} $master]}]]
      }
    }
  }
  return {}
}

# Chain order for the scan shift simulation, traced on the netlist as it stands, with the
# inverters that repair put between a flop and the one before it.
proc write_scan_chains {stage} {
  global layout_dir scan_chains
  set file [open $layout_dir/$stage/scan_chains.tsv w]
  puts $file "chain\tposition\tinstance\tedge\tinverters_before"
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[find_port "scan_in\[$chain\]"] getNet]
    set position 0
    while {[llength [set stop [next_in_chain $net "scan_out\[$chain\]"]]] > 0} {
      lassign $stop kind object inverters
      if {$kind eq "port"} {
        puts $file "$chain\t$position\t[$object getName]\tport\t$inverters"
        break
      }
      set edge [expr {[falling_edge $object] ? "fall" : "rise"}]
      puts $file "$chain\t$position\t[$object getName]\t$edge\t$inverters"
      set net [[$object findITerm QN] getNet]
      incr position
    }
  }
  close $file
}

# Mux-D twin of a plain flop. Both keep only QN, so the function holds pin for pin.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive flavour]} {
    return SDF${edge}x${drive}_ASAP7_75t_$flavour
  }
  return ""
}

# A bus bit is named lane_data0[3] in a netlist with buses, and with escaped brackets where
# synthesis split the bus into single ports.
proc find_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]]
  }
  if {$bterm eq "NULL"} {
    error "port $name not found"
  }
  return $bterm
}

# A flop takes the falling edge if it is a falling-edge cell or if an odd number of inverters
# stand between its clock pin and the next cell that is no buffer or inverter.
proc falling_edge {inst} {
  set falling [regexp {^(SDFL|DFFL)} [[$inst getMaster] getName]]
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB[0-9]|INV)} [[$driver getMaster] getName]]} {
      break
    }
    set falling [expr {$falling ^ [regexp {^INV} [[$driver getMaster] getName]]}]
    set net [[$driver findITerm A] getNet]
  }
  return $falling
}

# A lane capture register samples a pin directly or through one gate.
proc samples_port {flop} {
  set net [[$flop findITerm D] getNet]
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}

proc is_flop {master} {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Arrival at a pin from the given edge of its clock, midway between early and late as
# sign-off takes it.
proc arrival_at {pin edge {scene slow}} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  foreach line [split $text \n] {
    if {[string match "(* $edge) r *" $line] &&
        [scan [lindex [split $line] 3] {%f:%f} early late] == 2} {
      return [expr {($early + $late) / 2}]
    }
  }
  error "no arrival at [get_full_name $pin]"
}

# Insertion delay and skew of each functional clock over its registers at the slow corner.
# Macros and clock gates are left out, and so are falling-edge registers.
proc report_clock_targets {} {
  foreach clock {core_clk dsp_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 lane_clk4 lane_clk5 lane_clk6 lane_clk7} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      if {[get_property [$pin instance] is_macro] || [regexp {^ICG} [get_property [$pin instance] ref_name]]} {
        continue
      }
      if {![catch {arrival_at $pin ^} arrival]} {
        lappend arrivals $arrival
      }
    }
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "CLOCK %s: %d registers, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
      $clock [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean \
      [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  }
}

# Latency of each lane's capture registers at their active edge, and the spread of the data
# pins' arrivals at their D pins, at the slow corner.
proc report_lane_clocks {} {
  set half 1176.0
  for {set lane 0} {$lane < 8} {incr lane} {
    set latencies {}
    set data {}
    foreach pin [get_pins -quiet "g_lane\\\[$lane\\\].u_lane.u_capture.*/CLK"] {
      set flop [get_name [$pin instance]]
      if {![regexp {(low_half|high_half|valid_rise)} $flop -> kind]} {
        continue
      }
      if {$kind eq "high_half"} {
        lappend latencies [expr {[arrival_at $pin v] - $half}]
      } else {
        lappend latencies [arrival_at $pin ^]
      }
      if {$kind ne "valid_rise"} {
        lappend data [arrival_at [get_pins "[get_full_name [$pin instance]]/D"] ^]
      }
    }
    set latencies [lsort -real $latencies]
    set data [lsort -real $data]
    puts [format "LANE %d capture clock %.1f to %.1f ps, spread %.1f ps; data arrival spread %.1f ps (%d registers)" \
      $lane [lindex $latencies 0] [lindex $latencies end] [expr {[lindex $latencies end] - [lindex $latencies 0]}] \
      [expr {[lindex $data end] - [lindex $data 0]}] [llength $latencies]]
  }
}

# Lead of a lane's earliest capture register over the mean arrival of all the lane's rising-edge
# registers, at the slow corner, as sign-off's port skew takes it: {lead mean}.
proc lane_lead {lane} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks lane_clk$lane] -clock_pins] {
    if {[regexp {^ICG} [get_property [$pin instance] ref_name]] || [catch {arrival_at $pin ^} arrival]} {
      continue
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  set mean [expr {$total / $count}]
  set earliest 1e9
  foreach pin [get_pins -quiet "g_lane\\\[$lane\\\].u_lane.u_capture.*/CLK"] {
    if {![regexp {(low_half|high_half|valid_rise)} [get_name [$pin instance]] -> kind]} {
      continue
    }
    set arrival [expr {$kind eq "high_half" ? [arrival_at $pin v] - 1176.0 : [arrival_at $pin ^]}]
    set earliest [expr {min($earliest, $arrival)}]
  }
  return [list [expr {$mean - $earliest}] $mean]
}

proc report_lane_leads {} {
  for {set lane 0} {$lane < 8} {incr lane} {
    lassign [lane_lead $lane] lead mean
    puts [format "LANE %d lead %.1f ps over the mean arrival %.1f ps" $lane $lead $mean]
  }
}

# Worst setup and hold slack in each scene, and the total of each kind over all.
proc report_figures {label} {
  puts "FIGURES $label"
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    foreach {kind delay} {setup max hold min} {
      with_output_to_variable text {report_checks -path_delay $delay -scene $scene -format slack_only}
      set worst ""
      foreach word [regexp -all -inline -- {-?[0-9]+\.[0-9]+} $text] {
        if {$worst eq "" || $word < $worst} {
          set worst $word
        }
      }
      puts "FIGURES $label: $scene $kind worst slack $worst"
    }
  }
  report_tns -max -digits 1
  report_tns -min -digits 1
}

# The three modes are timed once the tree stands, at both corners, since scan chains that
# hop between clock trees need hold repair in shift mode, and capture times the functional
# paths on the same scan clock tree.
proc read_modes {} {
  read_sdc -mode func $::env(LAYOUT_FUNC_SDC)
  # The scene comes first, or the tester's port delays find no register arrival to count from.
  foreach mode {shift capture} sdc [list $::env(SHIFT_SDC) $::env(CAPTURE_SDC)] {
    set_mode $mode
    define_scene ${mode}_fast -mode $mode -liberty [dict get $::corner_liberty FF]
    # The lane inputs' hold in shift mode is tightest at the slow corner, whose tree is slower.
    define_scene ${mode}_slow -mode $mode -liberty [dict get $::corner_liberty SS]
    read_sdc -mode $mode $sdc
  }
  foreach mode {shift capture func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}

# The port budgets take the register nearest the mean clock arrival as their reference, so
# the constraints are read again once the wires are estimated or extracted. Read before that,
# the choice rested on arrivals without wires, and one lane register 46 ps early at the fast
# corner became the reference of every scan input.
proc reread_modes {} {
  read_sdc -mode func $::env(LAYOUT_FUNC_SDC)
  read_sdc -mode shift $::env(SHIFT_SDC)
  read_sdc -mode capture $::env(CAPTURE_SDC)
  foreach mode {shift capture func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}

# A stage after the tree reads the constraints with the port budgets counted from the
# registers' mean clock arrival, and times the tree as built.
proc read_clocked_stage {stage} {
  global corners layout_dir design dont_use clock_wire_layer
  set ::clock_tree_built 1
  read_libraries $corners
  read_db $layout_dir/$stage/$design.odb
  read_modes
  set_wire_values
  set_dont_use $dont_use
  set_wire_rc -clock -layer $clock_wire_layer
}

# Extracted parasitics of the routed design for every scene, through a SPEF file.
proc extract_for_timing {stage} {
  global layout_dir design platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $layout_dir/$stage/$design.spef
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    read_spef -corner $scene $layout_dir/$stage/$design.spef
  }
}

run_hook common

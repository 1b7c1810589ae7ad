source [file join [file dirname [info script]] common.tcl]

# One corner alone in the session, as sign-off times it, so no latency or slew of another
# corner mixes in. The routed stages read their extracted wires, the others estimate them.
set corner $::env(REPORT_CORNER)
set stage $::env(REPORT_STAGE)
set code [dict get $corner_process $corner]
set ::clock_tree_built 1
read_libraries [list $corner]
read_db $layout_dir/$stage/$design.odb
read_sdc -mode func $::env(LAYOUT_FUNC_SDC)
foreach mode {shift capture} sdc [list $::env(SHIFT_SDC) $::env(CAPTURE_SDC)] {
  set_mode $mode
  define_scene ${corner}_$mode -mode $mode -liberty [dict get $::corner_liberty $code]
  read_sdc -mode $mode $sdc
}
foreach mode {shift capture func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_wire_values
if {[regexp {^(5_route|6_eco|final)$} $stage]} {
  extract_for_timing $stage
  set wires "extracted"
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set wires "estimated"
}
reread_modes
puts "CORNER $corner ($code) at $stage, $wires wires"

# CLOCK PIN SLEW
# The worst transition at the clock pin of every register and macro, against the limit that
# sign-off applies at the typical corner.
set_mode func
set worst 0.0
set worst_pin ""
set over 0
set pins 0
foreach pin [all_registers -clock_pins] {
  set slew 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {$value ne "" && $value > $slew} {
      set slew $value
    }
  }
  incr pins
  if {$slew > $clock_pin_slew_limit} {
    incr over
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "CLOCK PIN SLEW %s: worst %.1f ps at %s, %d of %d pins over %d ps" \
  $corner $worst $worst_pin $over $pins $clock_pin_slew_limit]

# SETUP AND HOLD
report_figures "$stage $corner"
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  report_checks -path_delay max -scene $scene -group_path_count 1 -format end
  report_checks -path_delay min -scene $scene -group_path_count 1 -format end
}

# HISTOGRAM PORT
set_mode func
foreach {label through} [list "hist outputs" [list -to [get_ports {hist_valid hist_data[*]}]] \
                              "hist_ready" [list -from [get_ports hist_ready]]] {
  foreach {kind delay} {setup max hold min} {
    with_output_to_variable text {report_checks -path_delay $delay {*}$through -format slack_only}
    set worst [lindex [regexp -all -inline -- {-?[0-9]+\.[0-9]+} $text] 0]
    puts "PORT $corner $label $kind worst slack $worst"
  }
}

source [file join [file dirname [info script]] common.tcl]

# Every mode holds test_mode and scan_en constant, so the flow's timer gives their nets no
# slew. Here, one corner a session, their case analysis is lifted and every pin on the nets
# that they reach through buffers and inverters is held to its slew and capacitance limits.
set corner $::env(REPORT_CORNER)
set stage $::env(REPORT_STAGE)
set ::clock_tree_built 1
read_libraries [list $corner]
read_db $layout_dir/$stage/$design.odb
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_wire_values
set block [ord::get_db_block]

# The check's bad input: the test_mode tree taken out, its loads on the port net, with
# wires estimated from the placement.
set unbuffered [expr {[info exists ::env(TEST_NETS_UNBUFFERED)] && $::env(TEST_NETS_UNBUFFERED)}]
if {$unbuffered} {
  set port_net [[$block findBTerm test_mode] getNet]
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match test_mode_tree* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        if {![string match test_mode_tree* [[$iterm getInst] getName]]} {
          $iterm connect $port_net
        }
      }
    }
    incr removed
  }
  foreach inst [$block getInsts] {
    if {[string match test_mode_tree* [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
  puts "TEST NETS bad input: $removed test_mode tree buffers taken out, loads on the port net"
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
} else {
  extract_for_timing $stage
}
unset_case_analysis [get_ports {test_mode scan_en}]

# NETS AND PINS
set nets {}
set pending {}
foreach port {test_mode scan_en} {
  lappend pending [[$block findBTerm $port] getNet]
}
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {[dict exists $nets [$net getName]]} {
    continue
  }
  dict set nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}
set pins {}
dict for {name _} $nets {
  foreach iterm [[$block findNet $name] getITerms] {
    dict set pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] 1
  }
}

# LIMITS
set worst 0.0
set worst_pin ""
foreach pin [dict keys $pins] {
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property [get_pins $pin] $property]
    if {$value ne "" && $value > $worst} {
      set worst $value
      set worst_pin $pin
    }
  }
}
with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
set broken 0
set violations 0
foreach line [split $text \n] {
  if {![string match "*VIOLATED*" $line]} {
    continue
  }
  incr violations
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
    error "unparsed line in the limit report: $line"
  }
  if {[dict exists $pins $pin]} {
    puts "TEST NETS $corner: limit broken at $pin: $line"
    incr broken
  }
}
puts [format "TEST NETS %s: %d nets, %d pins, worst slew %.1f ps at %s, %d of %d violations in the design on these nets" \
  $corner [dict size $nets] [dict size $pins] $worst $worst_pin $broken $violations]
if {[dict size $pins] < 100} {
  error "only [dict size $pins] pins found on the test_mode and scan_en nets"
}
if {$broken > 0} {
  error "$broken pins on the test_mode and scan_en nets break a slew or capacitance limit at the $corner corner"
}

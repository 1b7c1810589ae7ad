source [file join [file dirname [info script]] common.tcl]

# Every mode holds test_mode and scan_en constant, so the flow's timer gives their nets no
# slew. Here, one corner a session, their case analysis is lifted and every pin on the nets
# that they reach through buffers and inverters is held to its slew and capacitance limits.
set corner $::env(REPORT_CORNER)
set stage $::env(REPORT_STAGE)
set ::clock_tree_built 1
read_libraries [list $corner]
read_db $layout_dir/$stage/$design.odb
read_sdc $::env(LAYOUT_FUNC_SDC)
set_propagated_clock [all_clocks]
set_wire_values
set block [ord::get_db_block]

# The check's bad input: test_mode as synthesis left it, with every load that the port
# reaches through buffers and inverters back on the port net or, where inverted, on one
# inverter of synthesis's size placed where the first one of the tree stood. The two nets
# are routed again globally, and wires are estimated from the global routes.
set unbuffered [expr {[info exists ::env(TEST_NETS_UNBUFFERED)] && $::env(TEST_NETS_UNBUFFERED)}]
if {$unbuffered} {
  set port_net [[$block findBTerm test_mode] getNet]
  set loads {}
  set drivers {}
  set first_inverter ""
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
  global_route -start_incremental
  set pending [list $port_net 0]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net inverted]
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        set flip [regexp {^INV} $master]
        if {$flip && $first_inverter eq ""} {
          set first_inverter [$inst getLocation]
        }
        lappend drivers $inst
        lappend pending [[$inst findITerm Y] getNet] [expr {$inverted ^ $flip}]
      } else {
        lappend loads $iterm $inverted
      }
    }
  }
  foreach inst $drivers {
    $inst setDoNotTouch 0
  }
  foreach inst $drivers {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_L] test_nets_bad_inverter]
  $inverter setLocation {*}$first_inverter
  $inverter setPlacementStatus PLACED
  [$inverter findITerm A] connect $port_net
  set inverted_net [odb::dbNet_create $block test_nets_bad_inverted]
  [$inverter findITerm Y] connect $inverted_net
  set moved {0 0}
  foreach {iterm inverted} $loads {
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
    $iterm connect [expr {$inverted ? $inverted_net : $port_net}]
    lset moved $inverted [expr {[lindex $moved $inverted] + 1}]
  }
  puts "TEST NETS bad input: [llength $drivers] buffers and inverters taken out, [lindex $moved 0] loads on the test_mode port net, [lindex $moved 1] on one INVx2"
  if {[$port_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$port_net getWire]
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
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

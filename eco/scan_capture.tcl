source [file join [file dirname [info script]] .. flow common.tcl]

set forward_gate_small AND2x2_ASAP7_75t_R
set forward_gate_large AND2x4_ASAP7_75t_R
set forward_large_fanout 10        ;# loads above which the forward gate takes the larger cell
set enable_gate AND2x2_ASAP7_75t_R
set test_mode_inverter INVx4_ASAP7_75t_R
set test_mode_buffer BUFx4_ASAP7_75t_R
set test_mode_branches {45 105 165 225}   ;# x in um of the buffers, each feeding the gates of its quarter of the die

# START
# The routed 1.0 database, timed in both modes at both corners as its final stage was.
set ::clock_tree_built 1
read_libraries $corners
read_db $::env(ECO_START_ODB)
read_modes
set_wire_values
set_dont_use $dont_use
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment

set block [ord::get_db_block]
set db [ord::get_db]
set eco_dir $layout_dir/final
file mkdir $eco_dir

# Cells and places of the 1.0 layout, which the ECO must leave as they are.
set start_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^FILLER} [[$inst getMaster] getName]]} {
    continue
  }
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
puts "ECO: [dict size $start_cells] cells in the 1.0 layout, fill aside"

# UNITS
# Each bank and count pair has one forward register and one gated data register.
set units {}
foreach inst [$block getInsts] {
  if {[regexp {^(g_(bank|pair)\\\[[0-9]\\\]\.u_(bank|count))\.forward\$} [$inst getName] -> unit]} {
    lappend units $unit
  }
}
set units [lsort $units]
if {[llength $units] != 12} {
  error "found [llength $units] forward registers, expected 12"
}

proc unit_inst {unit suffix} {
  set inst [[ord::get_db_block] findInst "$unit$suffix"]
  if {$inst eq "NULL"} {
    error "no instance $unit$suffix"
  }
  return $inst
}

proc forward_flop {unit} {
  return [unit_inst $unit {.forward$_SDFF_PP0_}]
}

proc data_gate {unit} {
  if {[string match *u_bank $unit]} {
    return [unit_inst $unit .u_flush_gate.u_icg]
  }
  return [unit_inst $unit .u_tracker_gate.u_icg]
}

# Short name of a unit for its new cells and nets: bank0 to bank7, pair0 to pair3.
proc unit_name {unit} {
  regexp {^g_(bank|pair)\\\[([0-9])\\\]} $unit -> kind index
  return $kind$index
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Worst slack of the paths through the given pins, or to them, in one scene.
proc worst_slack {scene delay args} {
  with_output_to_variable text {report_checks -path_delay $delay -scene $scene -digits 1 {*}$args}
  if {[regexp {(-?[0-9]+\.[0-9]+)\s+slack} $text -> slack]} {
    return $slack
  }
  if {[string match "*No paths found*" $text]} {
    return "none"
  }
  error "no slack in the report of $args"
}

# Setup of each unit's read-modify-write loop (into the written count) and of its data
# clock gate's enable at the slow corner in functional mode.
proc report_units {label} {
  global units
  foreach unit $units {
    set written [get_pins "$unit.written_count*/D"]
    set forward [get_pins "[[forward_flop $unit] getName]/QN"]
    set enable [get_pins "[[data_gate $unit] getName]/ENA"]
    puts [format "UNIT %s %s: loop setup %s ps, through forward %s ps, gate enable setup %s ps" $unit $label \
      [worst_slack slow max -to $written] [worst_slack slow max -through $forward -to $written] \
      [worst_slack slow max -to $enable]]
  }
}

# TIMING BEFORE
extract_for_timing final
report_units "before"
report_figures "1.0, before the ECO"

# FILL AND LOCKS
# Fill is taken out and put back at the end, where its cells take the same names and
# places wherever no new cell stands. Every 1.0 cell is locked while the new ones are placed.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  lappend locked [list $inst [$inst getPlacementStatus]]
  $inst setPlacementStatus LOCKED
}

global_route -start_incremental

proc new_cell {master name location} {
  global db block
  set cell [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "could not add $name ($master)"
  }
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  return $cell
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "could not add net $name"
  }
  return $net
}

# Nets whose pins the ECO changes, so that their wires are routed again.
set touched {}

# TEST MODE, INVERTED
# The test_mode port buffer feeds the clock muxes. An inverter beside it starts a chain of one
# buffer in each quarter of the die, each feeding the gates there and the next buffer. A wire
# across the die is slow whatever drives it: one inverter that drove two buffers 57 and 197 um
# away gave 334 ps of slew at the far one in run 020, and an INVx8 on a 222 um trunk 298 ps.
set port_loads [[[find_port test_mode] getNet] getITerms]
if {[llength $port_loads] != 1} {
  error "test_mode drives [llength $port_loads] cells, expected its port buffer alone"
}
set port_buffer [[lindex $port_loads 0] getInst]
set test_mode_net [[$port_buffer findITerm Y] getNet]
lassign [centre $port_buffer] x y
set inverter [new_cell $test_mode_inverter eco_test_mode_inv [list [expr {$x + [dbu 2]}] $y]]
[$inverter findITerm A] connect $test_mode_net
set test_mode_low [new_net eco_test_mode_n]
[$inverter findITerm Y] connect $test_mode_low
lappend touched [$test_mode_net getName] eco_test_mode_n

set branch_nets {}
set side 0
set feed $test_mode_low
foreach x $test_mode_branches {
  set buffer [new_cell $test_mode_buffer eco_test_mode_buf_$side [list [dbu $x] [dbu 85]]]
  [$buffer findITerm A] connect $feed
  set net [new_net eco_test_mode_n_$side]
  [$buffer findITerm Y] connect $net
  lappend branch_nets $net
  lappend touched eco_test_mode_n_$side
  set feed $net
  incr side
}

# The buffer nearest a gate in x feeds it.
proc branch_net {location} {
  global branch_nets test_mode_branches
  set x [microns [lindex $location 0]]
  set nearest 0
  for {set index 1} {$index < [llength $test_mode_branches]} {incr index} {
    if {abs([lindex $test_mode_branches $index] - $x) < abs([lindex $test_mode_branches $nearest] - $x)} {
      set nearest $index
    }
  }
  return [lindex $branch_nets $nearest]
}

# A buffer or inverter on the forward register's output that leads on to a scan input
# would take the chain behind the gate, which test mode holds low.
proc reaches_scan_input {net} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return 1
      }
      if {$pin eq "A" && [regexp {^(BUF|HB[0-9]|INV)} [$master getName]]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return 0
}

# FORWARD SELECT
# The register keeps only QN, so the select that the loop sees becomes QN AND NOT
# test_mode: forced in test mode, unchanged otherwise. The next flop's scan input stays on QN.
set added {}
foreach unit $units {
  set flop [forward_flop $unit]
  set output [[$flop findITerm QN] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $flop || [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    if {[regexp {^(BUF|HB[0-9]|INV)} [[[$iterm getInst] getMaster] getName]] && [reaches_scan_input [[[$iterm getInst] findITerm Y] getNet]]} {
      error "$unit: the forward register's buffer [[$iterm getInst] getName] also leads to a scan input"
    }
    lappend loads $iterm
  }
  if {[llength $loads] == 0} {
    error "$unit: the forward register drives no logic"
  }
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [centre [$iterm getInst]] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set location [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
  set name [unit_name $unit]
  set master [expr {[llength $loads] > $forward_large_fanout ? $forward_gate_large : $forward_gate_small}]
  set gate [new_cell $master eco_${name}_forward $location]
  set select [new_net eco_${name}_forward_n]
  [$gate findITerm A] connect $output
  [$gate findITerm B] connect [branch_net $location]
  [$gate findITerm Y] connect $select
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $select
  }
  lappend touched [$output getName] [$select getName]
  lappend added [list $unit forward [$gate getName] [llength $loads]]
}

# DATA CLOCK GATES
# Each enable is ANDed with NOT test_mode beside its clock gate, so capture leaves the
# flush and tracker words as shifted in. The gate's scan enable still opens it in shift.
foreach unit $units {
  set clock_gate [data_gate $unit]
  set enable_pin [$clock_gate findITerm ENA]
  set enable [$enable_pin getNet]
  set location [centre $clock_gate]
  set name [unit_name $unit]
  set gate [new_cell $enable_gate eco_${name}_enable $location]
  set gated [new_net eco_${name}_enable_gated]
  [$gate findITerm A] connect $enable
  [$gate findITerm B] connect [branch_net $location]
  [$gate findITerm Y] connect $gated
  $enable_pin disconnect
  $enable_pin connect $gated
  lappend touched [$enable getName] [$gated getName]
  lappend added [list $unit enable [$gate getName] 1]
}

foreach entry $added {
  puts "ECO: [join $entry { }]"
}

# PLACEMENT
# Only the new cells are free, so the legalizer puts each in the nearest free sites.
detailed_placement

# REPAIR
# Only the new cells and nets may change: every 1.0 cell and net is held.
set held {}
foreach object [concat [$block getInsts] [$block getNets]] {
  if {![string match eco_* [$object getName]]} {
    lappend held [list $object [$object isDoNotTouch]]
    $object setDoNotTouch 1
  }
}
global_connect
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement
foreach entry $locked {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
foreach entry $held {
  lassign $entry object flag
  $object setDoNotTouch $flag
}

# Every 1.0 cell must still be there, of the same cell type and in the same place.
set changed 0
dict for {name entry} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "ECO: 1.0 cell $name was removed"
    incr changed
    continue
  }
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {$now ne $entry} {
    puts "ECO: 1.0 cell $name changed from $entry to $now"
    incr changed
  }
}
if {$changed > 0} {
  error "$changed cells of the 1.0 layout changed"
}
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend new_cells [$inst getName]
  }
}
puts "ECO: [llength $new_cells] cells added, no 1.0 cell moved, resized or removed"

# ROUTING
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength [lsort -unique $touched]] nets routed again"
global_route -end_incremental
detailed_route -output_drc $eco_dir/drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers 1]
check_antennas -report_file $eco_dir/antenna.rpt
filler_placement $filler_cells
global_connect
check_placement
write_stage final

# TIMING AFTER
extract_for_timing final
report_units "after"
foreach name $new_cells {
  set pin [get_pins "$name/Y"]
  puts [format "NEW %s: hold at the fast corner %s ps, setup at the slow corner %s ps" $name \
    [worst_slack fast min -through $pin] [worst_slack slow max -through $pin]]
}
report_figures "1.1, after the ECO"
report_check_types -max_slew -max_capacitance -max_fanout

# The new cells and every pin on their nets must meet the slew and capacitance limits. Both
# modes hold test_mode constant, which leaves its nets without a slew, so the check lifts that.
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports test_mode]
}
set eco_pins {}
foreach name $new_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      dict set eco_pins [string map {\\ ""} "[[$other getInst] getName]/[[$other getMTerm] getName]"] 1
    }
  }
}
with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
set broken 0
foreach line [split $text \n] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin] && [dict exists $eco_pins $pin]} {
    puts "ECO: limit broken at $pin: $line"
    incr broken
  }
}
if {$broken > 0} {
  error "$broken pins of the ECO's nets break a slew or capacitance limit"
}
puts "ECO: [dict size $eco_pins] pins on the new cells' nets, none over a slew or capacitance limit"

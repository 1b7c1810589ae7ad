source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $layout_dir/3_place/$design.odb
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS THAT MATCH NOTHING
# Every object query is watched while the constraints are read. An empty answer without
# -quiet is a constraint that constrains nothing.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename $command checked_$command
  proc $command {args} [format {
    set result [checked_%s {*}$args]
    if {[llength $result] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "%s $args"
    }
    return $result
  } $command $command]
}
read_sdc $::env(LAYOUT_FUNC_SDC)
foreach query $unmatched {
  lappend failures "constraint matches nothing: $query"
}
set_wire_values
estimate_parasitics -placement

# UNCONSTRAINED ENDPOINTS
set report $layout_dir/3_place/unconstrained_endpoints.txt
check_setup -verbose -unconstrained_endpoints > $report
if {[file size $report] > 0} {
  lappend failures "unconstrained endpoints, listed in $report"
}

# MACROS
# Each macro lies in the core, on the sites and rows, with every M4 pin on a track, and
# overlaps no other macro.
set core [$block getCoreArea]
set site_step [dbu $site_width]
set row_step [dbu $row_height]
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $macro_pin_layer]] getGridY]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_step != 0 || ([$box yMin] - [$core yMin]) % $row_step != 0} {
    lappend failures "macro $name is off the placement grid"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {[lsearch -sorted -integer $m4_tracks $y] < 0} {
      lappend failures "macro $name pin [[$iterm getMTerm] getName] is off the $macro_pin_layer tracks"
      break
    }
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {[catch {check_placement -report_file_name $layout_dir/3_place/placement_faults.txt} message]} {
  lappend failures "illegal placement: $message"
}

# SUPPLIES
# After global_connect every supply pin must sit on its special net, and each net's grid
# must hang together from the block pins down to the rails.
global_connect
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $layout_dir/3_place/grid_$net.rpt} message]} {
    lappend failures "supply $net is not connected: $message"
  }
}

# VERDICT
if {[llength $failures] > 0} {
  puts "PLACE CHECKS FAILED"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
puts "PLACE CHECKS PASSED"

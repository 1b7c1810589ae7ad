source flow/settings.tcl

set def_file $::env(FAULT_DEF)
set_thread_count $::env(FAULT_THREADS)

read_lef $tech_lef
foreach flavour $threshold_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef
read_def $def_file
set block [ord::get_db_block]

# Each net's pins and their places, to find the nets whose wires go stale.
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation][$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

# MOVE
set moved {}
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq $::env(FAULT_INST)} {
    set moved $inst
  }
}
if {$moved eq ""} {
  error "no instance $::env(FAULT_INST)"
}
set from [$moved getLocation]
if {[$moved getGroup] ne "NULL"} {
  [$moved getGroup] removeInst $moved
}
remove_fillers
set before [net_pins $block]
$moved setLocation [expr {round($::env(FAULT_X) * [$block getDbUnitsPerMicron])}] [expr {round($::env(FAULT_Y) * [$block getDbUnitsPerMicron])}]
$moved setPlacementStatus PLACED
detailed_placement
puts "moved [$moved getName] from $from to [$moved getLocation]"

# REROUTE
set changed 0
dict for {name entries} [net_pins $block] {
  if {[dict exists $before $name] && [dict get $before $name] eq $entries} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
puts "$changed nets rerouted"
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
global_route
detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1]
filler_placement $filler_cells

write_def $def_file

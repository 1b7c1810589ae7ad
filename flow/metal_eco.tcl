source [file join [file dirname [info script]] common.tcl]

# START
# Release 1.3's routed database. The stage writes into ECO_LAYOUT_DIR and changes no cell.
read_clocked_stage final
set block [ord::get_db_block]
set eco_dir $::env(ECO_LAYOUT_DIR)/final
file mkdir $eco_dir
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment

# Master, place, orientation and status of every instance, fill and taps included.
proc instance_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}
set places_before [instance_places]

# CONNECTIONS
# One row a pin. New nets are made first, so a row may read a net that a later row drives.
set table [open $::env(ECO_TABLE)]
set rows {}
while {[gets $table line] >= 0} {
  if {[string match "#*" $line] || [string match "instance,*" $line] || [string trim $line] eq ""} {
    continue
  }
  lappend rows [lrange [split $line ,] 0 4]
}
close $table

global_route -start_incremental
set touched {}
foreach row $rows {
  lassign $row inst_name pin net_name new kind
  if {$new eq "1"} {
    if {[$block findNet $net_name] ne "NULL"} {
      error "ECO: net $net_name is marked new but exists"
    }
    odb::dbNet_create $block $net_name
  }
}
foreach row $rows {
  lassign $row inst_name pin net_name new kind
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $inst_name"
  }
  if {$kind eq "spare" && ![string match "${spare_prefix}*" $inst_name]} {
    error "ECO: $inst_name is not a spare cell"
  }
  # Spares are kept from repair as dont_touch, which also bars rewiring them. A used spare
  # joins the design and loses the mark.
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: $inst_name has no pin $pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "ECO: no net $net_name for $inst_name/$pin"
  }
  set old [$iterm getNet]
  foreach wired [list $old $net] {
    if {$wired ne "NULL" && [$wired isDoNotTouch]} {
      $wired setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched $net_name 1
}
foreach name [dict keys $touched] {
  if {[string match "${spare_prefix}*_low" $name]} {
    [$block findNet $name] setDoNotTouch 1
  }
}
puts "ECO: [llength $rows] pins connected, [dict size $touched] nets touched"

# Wires of every net whose pins changed are routed again.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# TIMING ON GLOBAL ROUTES
# The new load on the divisor's low bits and the new paths, at the layout's core period, before
# the detailed route.
estimate_parasitics -global_routing
reread_modes

proc report_touched {label} {
  global touched
  foreach name [lsort [dict keys $touched]] {
    if {[string match "spare_*_low" $name]} {
      continue
    }
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
      foreach {kind delay} {setup max hold min} {
        with_output_to_variable text {report_checks -through [get_nets $name] -path_delay $delay -scene $scene -format slack_only}
        set worst ""
        foreach word [regexp -all -inline -- {-?[0-9]+\.[0-9]+} $text] {
          if {$worst eq "" || $word < $worst} {
            set worst $word
          }
        }
        if {$worst ne ""} {
          puts "ECO NET $label: $name $scene $kind $worst"
        }
      }
    }
  }
}
report_touched "global route"
report_figures "ECO, global route"

# INCREMENTAL ROUTE
detailed_route -output_drc $eco_dir/drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers 1]
check_antennas -report_file $eco_dir/antenna.rpt
global_connect

# FROZEN CELLS
set moved 0
set places_after [instance_places]
dict for {name place} $places_before {
  if {![dict exists $places_after $name]} {
    puts "ECO: $name removed"
    incr moved
  } elseif {[dict get $places_after $name] ne $place} {
    puts "ECO: $name changed from {$place} to {[dict get $places_after $name]}"
    incr moved
  }
}
foreach name [dict keys $places_after] {
  if {![dict exists $places_before $name]} {
    puts "ECO: $name added"
    incr moved
  }
}
if {$moved > 0} {
  error "ECO: $moved instances added, removed, resized, moved or turned"
}
puts "ECO: [dict size $places_after] instances, none added, removed, resized, moved or turned"

set layout_dir $::env(ECO_LAYOUT_DIR)
write_stage final

# ROUTED TIMING
extract_for_timing final
reread_modes
report_touched "routed"
report_figures "ECO, routed"
report_check_types -max_slew -max_capacitance -max_fanout

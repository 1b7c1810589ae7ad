source [file join [file dirname [info script]] common.tcl]

read_stage 3_place $corners
set_dont_use $dont_use
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# The clock mux of a domain is the one cell that its clock port drives.
proc clock_mux {port} {
  set cells {}
  foreach iterm [[[find_port $port] getNet] getITerms] {
    lappend cells [$iterm getInst]
  }
  set cells [lsort -unique $cells]
  if {[llength $cells] != 1} {
    error "clock port $port drives [llength $cells] cells, expected its clock mux alone"
  }
  return [lindex $cells 0]
}

proc add_cell {name master net location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect [odb::dbNet_create $block ${name}_net]
  $inst setLocation [dbu [lindex $location 0]] [dbu [lindex $location 1]]
  $inst setPlacementStatus PLACED
  return $inst
}

# Buffers and inverters of the tree that drive nothing once their loads have moved.
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    odb::dbNet_destroy $net
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return
    }
    set net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
  }
}

proc flop_centre {flops} {
  set x 0.0
  set y 0.0
  foreach flop $flops {
    lassign [box_centre [$flop getBBox]] flop_x flop_y
    set x [expr {$x + $flop_x}]
    set y [expr {$y + $flop_y}]
  }
  return [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc box_centre {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set clock_ports {core_clk dsp_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 lane_clk4 lane_clk5 lane_clk6 lane_clk7}

# CLOCK MUXES AT THEIR PINS
# Placement left the muxes near their loads' centre, up to 107 um from the clock pin, so
# each is moved next to its pin and every tree starts at the edge. A lane's mux joins the
# lane's fence with the capture flops.
set die [$block getDieArea]
foreach port $clock_ports {
  set mux [clock_mux $port]
  lassign [box_centre [[find_port $port] getBBox]] x y
  set x [expr {min(max($x, [microns [$die xMin]] + 3), [microns [$die xMax]] - 3)}]
  set y [expr {min(max($y, [microns [$die yMin]] + 3), [microns [$die yMax]] - 3)}]
  $mux setLocation [dbu $x] [dbu $y]
  if {[regexp {^lane_clk(\d)$} $port -> lane]} {
    [lindex [[$block findRegion lane${lane}_capture] getGroups] 0] addInst $mux
  }
  puts "MUX $port [$mux getName] to $x $y"
}
detailed_placement

# LANE CAPTURE REGISTERS
# The capture registers of a lane sample its pins, directly or through one gate, and the
# word register behind them is the rest of the capture module. Each is split by the edge
# that clocks it, taken now while a falling-edge flop still sits behind its own inverter.
set captures {}
foreach inst [$block getInsts] {
  if {[is_flop [$inst getMaster]] &&
      [regexp {^g_lane\[(\d)\]\.u_lane\.u_capture\.} [string map {\\ ""} [$inst getName]] -> lane]} {
    set role [expr {[samples_port $inst] ? "capture" : "word"}]
    set edge [expr {[falling_edge $inst] ? "fall" : "rise"}]
    dict lappend captures $lane,$role,$edge $inst
    if {$role ne "capture"} {
      continue
    }

    # A capture register outside the fence joins it, and so does the gate ahead of it, which
    # placement may leave tens of um from the pin.
    set group [lindex [[$block findRegion lane${lane}_capture] getGroups] 0]
    set members [list $inst]
    set gate [[[$inst findITerm D] getNet] getFirstOutput]
    if {$gate ne "NULL"} {
      set gate [$gate getInst]
      lappend members $gate

      # The gate ahead of the valid register added 40 ps to that one pin's path and set
      # the lane's data spread (up to 40.6 ps in run 012), so it takes its fastest flavour
      # and stands at the register, kept from repair, which otherwise sizes it back.
      set fast [regsub {_ASAP7_75t_(R|L)$} [[$gate getMaster] getName] {_ASAP7_75t_SL}]
      if {$fast ne [[$gate getMaster] getName]} {
        $gate swapMaster [[ord::get_db] findMaster $fast]
      }
      $gate setLocation {*}[$inst getLocation]
      set_dont_touch [get_cells [$gate getName]]
      puts "LANE $lane: [$gate getName] ahead of [$inst getName] is $fast"
    }
    foreach member $members {
      if {[$member getGroup] eq "NULL"} {
        $group addInst $member
        puts "LANE $lane: [$member getName] joins the fence"
      }
    }
  }
}
detailed_placement

# SRAM CLOCK PINS
# The tree builder would give the macros a tree of their own and clock them well before the
# flops, so their clock pins leave the net now and join the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    dict lappend sram_clocks $inst $iterm
    set sram_net [$iterm getNet]
    $iterm disconnect
  }
}
set core_mux_net [[[clock_mux core_clk] findITerm Y] getNet]
if {$sram_net ne $core_mux_net} {
  error "SRAM clock pins were on [$sram_net getName], not on the core clock mux output"
}

# LANE INPUTS
# The lane inputs run to their capture registers straight or through one gate. Hold repair in
# shift mode would buffer some of them and spread the data pins' arrivals, so the nets from
# the pins and into the capture registers are left untouched.
foreach bterm [$block getBTerms] {
  if {[regexp {^lane_(data|valid)\d} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    set_dont_touch [get_nets [[$bterm getNet] getName]]
  }
}
dict for {key flops} $captures {
  if {[lindex [split $key ,] 1] eq "capture"} {
    foreach flop $flops {
      set_dont_touch [get_nets [[[$flop findITerm D] getNet] getName]]
    }
  }
}

# CLOCK TREES
# A clock port feeds its mux alone, so the port nets are kept as they are. A tree there
# only adds two buffers ahead of the mux.
foreach port $clock_ports {
  set_dont_touch [get_nets [[[find_port $port] getNet] getName]]
}
set cts_options {}
run_hook cts
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr none {*}$cts_options

# SRAM CLOCKS ON THE REGISTER TREE
# Leaf buffers of the ungated core tree are those reached from the mux through buffers
# alone that drive flops. Each SRAM clock pin gets a leaf buffer of its own beside the
# macro's nearest leaf, fed from the same net, so it sits at the depth of the flops.
set leaves {}
set pending [list $core_mux_net]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  set drives_flops 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^BUF} [$master getName]]} {
      lappend pending [[[$iterm getInst] findITerm Y] getNet]
    } elseif {[is_flop $master]} {
      set drives_flops 1
    }
  }
  set driver [$net getFirstOutput]
  if {$drives_flops && $driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    lappend leaves [$driver getInst]
  }
}
puts "SRAM CLOCKS [llength $leaves] leaf buffers on the ungated core tree"

set sram_buffers {}
set sram_leaves {}
dict for {macro pins} $sram_clocks {
  lassign [pin_centre [lindex $pins 0]] pin_x pin_y
  set nearest ""
  set best 1e9
  foreach leaf $leaves {
    lassign [box_centre [$leaf getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  # A wire that joined rclk and wclk would run along the macro edge and crowd its pins.
  # Each buffer stands at its pin, since the leaf lies 12 to 37 um away and that wire with
  # the 25 fF pin slowed the clock edge at the macro past the typical-corner slew limit.
  regsub -all {[^A-Za-z0-9]+} [$macro getName] _ stem
  foreach iterm $pins {
    set pin [[$iterm getMTerm] getName]
    set buffer [add_cell ${stem}_$pin $sram_clock_buffer [[$nearest findITerm A] getNet] [pin_centre $iterm]]
    $iterm connect [[$buffer findITerm Y] getNet]
    lappend sram_buffers $buffer
    dict set sram_leaves $buffer [list $nearest $macro $pin]
  }
  puts [format "SRAM CLOCKS %s beside leaf %s, %.1f um away" [$macro getName] [$nearest getName] $best]
}

# The wire to the macro and its 25 fF clock pin make a new leaf slower than its neighbour,
# so it moves up the tree a level at a time while it is late.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach buffer $sram_buffers {
  lassign [dict get $sram_leaves $buffer] leaf macro pin
  set flop_pin ""
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set flop_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      break
    }
  }
  set target [get_property [get_pins $flop_pin] arrival_max_rise]
  set sram_pin [get_pins "[$macro getName]/$pin"]
  for {set level 0} {$level < 3} {incr level} {
    set arrival [get_property $sram_pin arrival_max_rise]
    if {$arrival < $target + $sram_clock_late} {
      break
    }
    set input [$buffer findITerm A]
    set parent [[[$input getNet] getFirstOutput] getInst]
    if {![regexp {^BUF} [[$parent getMaster] getName]]} {
      break
    }
    $input disconnect
    $input connect [[$parent findITerm A] getNet]
    estimate_parasitics -placement
  }
  puts [format "SRAM CLOCKS %s: %.1f ps against %.1f ps at its neighbours, %d levels up" \
    [$buffer getName] [get_property $sram_pin arrival_max_rise] $target $level]
}

# LANE CAPTURE BRANCHES
# The capture registers leave the lane tree for branches of their own at the mux, one per
# edge, in the fence, so the pin-to-flop latency stays short and alike across the lane.
# The mux is slower to rise than to fall, so the falling-edge branch has the extra stage.
# The word register gets a branch of its own, which keeps its hold against the capture
# registers. Its 33 registers follow the FIFO's write side over up to 50 um, so a buffer
# beside the mux drives the wire to a stronger one at their centre, and the mux and the
# word registers' clock pins each see one short load.
set capture_cells {}
set lane_branches {}
foreach lane [lsort -unique [lmap key [dict keys $captures] {lindex [split $key ,] 0}]] {
  set region [$block findRegion lane${lane}_capture]
  set group [lindex [$region getGroups] 0]
  set mux [clock_mux lane_clk$lane]
  set mux_net [[$mux findITerm Y] getNet]
  lassign [box_centre [lindex [$region getBoundaries] 0]] x y

  # The mux rises slowly into a heavy load, so one buffer beside it drives the wires to the
  # tree builder's roots, which keep their own size. Where the builder made two roots, as on
  # lane 5, the mux then still sees four loads, and its capture registers come no later than
  # the other lanes' (120.0 ps against 113 to 115 ps in run 015). The capture and word
  # branches start at the mux.
  lassign [box_centre [$mux getBBox]] mux_x mux_y
  set branch_net $mux_net
  set cell ""
  foreach iterm [$mux_net getITerms] {
    set root [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^BUF} [[$root getMaster] getName]]} {
      continue
    }
    if {$cell eq ""} {
      set cell [add_cell lane${lane}_tree_clock0 $lane_root_buffer $mux_net [list $mux_x $mux_y]]
      $group addInst $cell
      lappend capture_cells $cell
    }
    $iterm disconnect
    $iterm connect [[$cell findITerm Y] getNet]
  }
  dict set lane_branches $lane [list $mux_net $group [list $mux_x $mux_y] {}]

  foreach {role edge masters} [list capture rise $capture_rise_cells capture fall $capture_fall_cells word rise $word_clock_cells] {
    if {![dict exists $captures $lane,$role,$edge]} {
      continue
    }
    set flops [dict get $captures $lane,$role,$edge]
    set places [lrepeat [llength $masters] [list $x $y]]
    if {$role eq "word"} {
      set places [list [list $mux_x $mux_y] [flop_centre $flops]]
    }
    set net $branch_net
    set stage 0
    foreach master $masters location $places {
      set cell [add_cell lane${lane}_${role}_${edge}_clock$stage $master $net $location]
      if {$stage == 0} {
        dict set lane_branches $lane [lreplace [dict get $lane_branches $lane] 3 3 \
          [concat [lindex [dict get $lane_branches $lane] 3] [list $cell]]]
      }
      set net [[$cell findITerm Y] getNet]
      if {$role eq "capture" || $stage == 0} {
        $group addInst $cell
      }
      lappend capture_cells $cell
      incr stage
    }
    set old_nets {}
    foreach flop $flops {
      set clock_pin [$flop findITerm CLK]
      lappend old_nets [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect $net
    }
    foreach old_net [lsort -unique $old_nets] {
      remove_unloaded $old_net
    }
    puts "LANE $lane: [llength $flops] $edge-edge $role registers behind $masters"
  }
}

global_connect
detailed_placement

# LANE BALANCE
# Sign-off holds a lane's capture registers within 5% of the lane period of the mean arrival
# over all the lane's registers. A lane whose capture registers lead by more than the limit
# moves its capture and word branches behind a buffer beside the mux.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set balanced 0
dict for {lane branch} $lane_branches {
  lassign $branch mux_net group location heads
  lassign [lane_lead $lane] lead mean
  puts [format "LANE %d: capture registers lead the lane's mean arrival (%.1f ps) by %.1f ps" $lane $mean $lead]
  if {$lead <= $lane_lead_limit} {
    continue
  }
  set cell [add_cell lane${lane}_branch_clock $capture_trunk_buffer $mux_net $location]
  $group addInst $cell
  lappend capture_cells $cell
  foreach head $heads {
    set input [$head findITerm A]
    $input disconnect
    $input connect [[$cell findITerm Y] getNet]
  }
  puts "LANE $lane: capture and word branches moved behind [$cell getName]"
  incr balanced
}
if {$balanced > 0} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
  report_lane_leads
}
check_placement
foreach cell [concat $sram_buffers $capture_cells] {
  set_dont_touch [get_cells [$cell getName]]
  set_dont_touch [get_nets [[[$cell findITerm Y] getNet] getName]]
}

# SCAN ORDER BY CLOCK LEAF
# The chains were stitched by location before the tree stood, so a chain crossed each leaf
# several times, and a hop between two leaves met hold only with buffers (2,994 of the 5,159
# hold buffers of run 008). Each chain now takes the registers of one leaf in a single run, in
# the order that the leaf's first register had, and keeps its last register, which drives the
# scan output and is never a synchronizer's first stage.
proc chain_registers {chain} {
  set registers {}
  set net [[find_port "scan_in\[$chain\]"] getNet]
  while {[llength [set stop [next_in_chain $net "scan_out\[$chain\]"]]] > 0} {
    lassign $stop kind object
    if {$kind eq "port"} {
      break
    }
    lappend registers $object
    set net [[$object findITerm QN] getNet]
  }
  return $registers
}

set stale_nets {}
set leaf_hops 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set registers [chain_registers $chain]
  set last [lindex $registers end]
  set runs [dict create]
  foreach inst [lrange $registers 0 end-1] {
    dict lappend runs [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set order [concat {*}[dict values $runs] [list $last]]
  set previous [[find_port "scan_in\[$chain\]"] getNet]
  set previous_leaf ""
  foreach inst $order {
    set input [$inst findITerm SI]
    if {[$input getNet] ne $previous} {
      lappend stale_nets [[$input getNet] getName]
      $input disconnect
      $input connect $previous
    }
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf ne $previous_leaf} {
      incr leaf_hops
    }
    set previous_leaf $leaf
    set previous [[$inst findITerm QN] getNet]
  }
  puts "SCAN chain $chain: [llength $order] registers in [dict size $runs] leaf runs"
}
foreach name [lsort -unique $stale_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_unloaded $net
  }
}
puts "SCAN $leaf_hops hops between clock leaves"

# TREE AS BUILT
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -scenes slow
report_clock_latency -scenes fast
report_lane_clocks
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# CONSTRAINTS WITH THE TREE
# Port delays count from the mean clock arrival once the tree stands, so the constraints
# are read again, shift mode with them.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# SCAN CLOCK
# In shift mode every tree hangs from scan_clk through its mux, and the chains hop between
# trees, so the scan clock must reach the registers of every tree at one time. Each mux
# gets a buffer chain of its own from the pin, and the chains into shallow trees get delay
# stages until their registers' mean arrival at the fast corner meets the deepest tree's.
set scan_net [[find_port scan_clk] getNet]
set scan_pins {}
foreach port $clock_ports {
  set mux [clock_mux $port]
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set inverters 0
    while {$net ne $scan_net} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      incr inverters [regexp {^INV} [[[$driver getInst] getMaster] getName]]
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net eq $scan_net} {
      if {$inverters % 2} {
        error "scan_clk reaches [$mux getName]/[[$iterm getMTerm] getName] inverted"
      }
      dict lappend scan_pins $port $iterm
    }
  }
}
foreach {port pins} $scan_pins {
  foreach iterm $pins {
    set old_net [$iterm getNet]
    $iterm disconnect
    if {$old_net ne $scan_net} {
      remove_unloaded $old_net
    }
  }
}

proc domain_registers {mux} {
  set pins {}
  set pending [list [[$mux findITerm Y] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_flop $master]} {
        lappend pins "[$inst getName]/CLK"
      } elseif {![$master isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $pins
}

proc mean_shift_arrival {pins} {
  set total 0.0
  set count 0
  set step [expr {max(1, [llength $pins] / $::scan_clock_samples)}]
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    # Falling-edge registers behind an inverter are left out.
    if {[catch {arrival_at [get_pins [lindex $pins $index]] ^ shift_fast} arrival]} {
      continue
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$total / $count}]
}

lassign [box_centre [[find_port scan_clk] getBBox]] pin_x pin_y
set scan_chain_end {}
set scan_registers {}
set scan_cells {}
foreach {port pins} $scan_pins {
  set mux [clock_mux $port]
  lassign [box_centre [$mux getBBox]] mux_x mux_y
  set length [expr {abs($mux_x - $pin_x) + abs($mux_y - $pin_y)}]
  set stages [expr {max(1, int(ceil($length / $scan_clock_step)))}]
  set net $scan_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    # Stages follow the horizontal leg first, then the vertical one.
    set run [expr {$length * $stage / $stages}]
    set leg [expr {abs($mux_x - $pin_x)}]
    if {$run <= $leg} {
      set location [list [expr {$pin_x + ($mux_x > $pin_x ? $run : -$run)}] $pin_y]
    } else {
      set location [list $mux_x [expr {$pin_y + ($mux_y > $pin_y ? 1 : -1) * ($run - $leg)}]]
    }
    set cell [add_cell ${port}_scan_clock$stage $scan_clock_buffer $net $location]
    set net [[$cell findITerm Y] getNet]
    lappend scan_cells $cell
  }
  foreach iterm $pins {
    $iterm connect $net
  }
  dict set scan_chain_end $port $cell
  dict set scan_registers $port [domain_registers $mux]
}
global_connect
detailed_placement
estimate_parasitics -placement

set_mode shift
for {set round 1} {$round <= 4} {incr round} {
  set arrivals {}
  foreach port [dict keys $scan_registers] {
    dict set arrivals $port [mean_shift_arrival [dict get $scan_registers $port]]
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set added 0
  foreach {port arrival} $arrivals {
    # A lane tree is kept a little early, so that the tester's inputs meet hold at the
    # capture registers without buffers on the lane inputs.
    set target [expr {[string match lane_clk* $port] ? $latest - $scan_lane_lead : $latest}]
    puts [format "SCAN CLOCK round %d: %s registers at %.1f ps, aimed at %.1f ps" $round $port $arrival $target]
    set stages [expr {int(($target - $arrival) / $scan_delay_step)}]
    for {set stage 0} {$stage < $stages} {incr stage} {
      set last [dict get $scan_chain_end $port]
      set output [[$last findITerm Y] getNet]
      set cell [add_cell ${port}_scan_delay${round}_$stage $scan_delay_buffer $output [box_centre [$last getBBox]]]
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $cell} {
          $iterm disconnect
          $iterm connect [[$cell findITerm Y] getNet]
        }
      }
      dict set scan_chain_end $port $cell
      lappend scan_cells $cell
      incr added
    }
  }
  if {$added == 0} {
    break
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
set_mode func

# The scan clock is held low in functional mode, so repair would see these as idle.
foreach cell $scan_cells {
  set_dont_touch [get_cells [$cell getName]]
  set_dont_touch [get_nets [[[$cell findITerm Y] getNet] getName]]
}

# PORT BUFFERS
# Every port that switches gets a buffer at its pin, the inputs under case analysis too. A
# clock port's buffer drives its mux. The lane inputs share one cell in every bit and join
# the lane's fence, and their nets stay out of repair, so that the data spread holds.
proc port_location {bterm master} {
  set core [[ord::get_db_block] getCoreArea]
  lassign [box_centre [$bterm getBBox]] x y
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  set x [expr {min(max($x - $width / 2, [microns [$core xMin]]), [microns [$core xMax]] - $width)}]
  set y [expr {min(max($y - $height / 2, [microns [$core yMin]]), [microns [$core yMax]] - $height)}]
  return [list $x $y]
}

set port_cells {}
set port_nets {}
set kept_port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [string map {\\ ""} [$bterm getName]]
  regsub -all {[^A-Za-z0-9]+} $name _ stem
  set stem port_buffer_[string trimright $stem _]
  set lane ""
  set fence ""
  regexp {^lane_(?:data|valid)(\d)} $name -> lane
  regexp {^lane_(?:data|valid|clk)(\d)} $name -> fence
  if {$name in $clock_ports} {
    set master $clock_port_buffer
  } elseif {$lane ne ""} {
    set master $lane_port_buffer
  } else {
    set master $port_buffer
  }
  set location [port_location $bterm [[ord::get_db] findMaster $master]]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0

  if {[$bterm getIoType] eq "INPUT"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    # A port that already meets buffers alone, such as the scan enable's tree, keeps them.
    if {[llength [lsearch -all -inline -not -regexp [lmap iterm $loads {[[$iterm getInst] getMaster] getName}] {^BUF}]] == 0} {
      $net setDoNotTouch $kept
      lappend port_nets $net
      continue
    }
    set cell [add_cell $stem $master $net $location]
    set output [[$cell findITerm Y] getNet]
    foreach iterm $loads {
      set inst [$iterm getInst]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $output
      $inst setDoNotTouch $held
    }
  } else {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    if {[regexp {^BUF} [[[$driver getInst] getMaster] getName]] && [llength [$net getITerms]] == 1} {
      lappend port_nets $net
      continue
    }
    # The port's net keeps its name, so the netlist's port and net agree.
    set net_name [$net getName]
    $net rename ${stem}_in
    set output [odb::dbNet_create $block $net_name]
    $bterm disconnect
    $bterm connect $output
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $stem]
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $output
    $cell setLocation [dbu [lindex $location 0]] [dbu [lindex $location 1]]
    $cell setPlacementStatus PLACED
  }
  $net setDoNotTouch $kept
  lappend port_cells $cell
  lappend port_nets [$bterm getNet]
  if {$fence ne ""} {
    [lindex [[$block findRegion lane${fence}_capture] getGroups] 0] addInst $cell
  }
  if {$kept || $lane ne ""} {
    lappend kept_port_nets $cell
  }
}
global_connect
detailed_placement
foreach cell $kept_port_nets {
  set_dont_touch [get_cells [$cell getName]]
  foreach iterm [$cell getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      set_dont_touch [get_nets [[$iterm getNet] getName]]
    }
  }
}

# Repair would remove a port buffer to gain setup, or hang logic on the port's net, so each
# port's net and the buffers on it are kept as they are.
foreach net $port_nets {
  set_dont_touch [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    set_dont_touch [get_cells [[$iterm getInst] getName]]
  }
}
puts "PORT BUFFERS [llength $port_cells] ports buffered, [llength $kept_port_nets] of them kept from repair with their nets, [llength $port_nets] port nets kept"
estimate_parasitics -placement
report_lane_clocks
report_lane_leads

# TIMING REPAIR
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_latency -scenes slow
report_lane_clocks
report_check_types -max_slew -max_capacitance -max_fanout
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
write_stage 4_cts
write_scan_chains 4_cts

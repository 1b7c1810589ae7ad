set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
  set bterm [find_port $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# A buffer with a new net on its output, placed where it is wanted for legalization to settle.
proc add_buffer {name master location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm Y] connect [odb::dbNet_create $block ${name}_net]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# Removes the tie cell, and the buffers behind it, that drove a port before stitching.
proc remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    odb::dbNet_destroy $net
    if {$driver eq "NULL" || ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
      return
    }
    set input [$driver findITerm A]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
  }
}

proc mean_location {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [centre $inst] cx cy
    incr x $cx
    incr y $cy
  }
  set count [llength $insts]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Clock port whose tree reaches a flop, found through the buffers, inverters and clock gates
# ahead of its clock pin and the clock mux that heads every tree.
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [string map {\\ ""} [$bterm getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB[0-9]|INV)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach bterm [[$iterm getNet] getBTerms] {
          set port [string map {\\ ""} [$bterm getName]]
          if {[regexp {^(core|dsp|lane)_clk} $port]} {
            return $port
          }
        }
      }
      break
    }
  }
  error "no clock port found ahead of [$inst getName]"
}

# Flops in strips about three rows high, in a serpentine from the south.
proc serpentine {entries} {
  if {[llength $entries] == 0} {
    return {}
  }
  set entries [lsort -integer -index 2 $entries]
  set height [expr {[lindex $entries end 2] - [lindex $entries 0 2]}]
  set strips [expr {max(1, round($height / [dbu 3.0]))}]
  set count [llength $entries]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set part [lrange $entries [expr {$strip * $count / $strips}] [expr {($strip + 1) * $count / $strips - 1}]]
    set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
    foreach entry [lsort -integer -index 1 $direction $part] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

# FLOPS BY CLOCK
# A hop from one tree into a later one misses hold by the difference of their arrivals, so
# flops are chained tree by tree, each in a serpentine, from late to early clocks: the core
# and DSP trees, the lane trees, then the lanes' word and capture registers, which hang on
# short branches at the lane muxes. Falling-edge flops lead, so each bit waits half a cycle
# before the first rising-edge flop takes it. The sequence is then cut into equal chains.
set groups {}
set falling {}
set flop_count 0
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set entry [list $inst {*}[centre $inst]]
  incr flop_count
  if {[falling_edge $inst]} {
    lappend falling $entry
    continue
  }
  set domain [clock_domain $inst]
  if {[regexp {^g_lane\[\d\]\.u_lane\.u_capture\.} [string map {\\ ""} [$inst getName]]]} {
    set domain [expr {[samples_port $inst] ? "capture" : "word"}]
  }
  dict lappend groups $domain $entry
}
if {$flop_count < $scan_chains} {
  error "only $flop_count scan flops"
}

set sequence {}
foreach entry [lsort -integer -index 1 $falling] {
  lappend sequence [lindex $entry 0]
}
set lanes [lsort -dictionary [lsearch -all -inline -regexp [dict keys $groups] {^lane_clk}]]
set domains [concat core_clk dsp_clk $lanes word capture]
foreach domain [dict keys $groups] {
  if {$domain ni $domains} {
    error "scan flops on the unexpected clock $domain"
  }
}
foreach domain $domains {
  if {![dict exists $groups $domain]} {
    continue
  }
  set members [dict get $groups $domain]
  if {$domain in {word capture}} {
    set order {}
    foreach entry [lsort -integer -index 1 $members] {
      lappend order [lindex $entry 0]
    }
  } else {
    set order [serpentine $members]
  }
  lappend sequence {*}$order
  puts "SCAN $domain: [llength $order] flops"
}
puts "SCAN falling edge: [llength $falling] flops lead"

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lrange $sequence [expr {$chain * $flop_count / $scan_chains}] \
    [expr {($chain + 1) * $flop_count / $scan_chains - 1}]]

  # The chain must not end on the first stage of a synchronizer.
  set tail [llength $order]
  while {$tail > 0 && [regexp $sync_first_stage [string map {\\ ""} [[lindex $order $tail-1] getName]]]} {
    incr tail -1
  }
  if {$tail == 0} {
    error "chain $chain holds only synchronizer first stages"
  }
  set order [concat [lrange $order 0 $tail-2] [lrange $order $tail end] [list [lindex $order $tail-1]]]
  lappend chains $order
}

# STITCHING
# SI takes the previous flop's QN, so the shifted data invert at every stage.
set chain 0
foreach order $chains {
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }

  # The RTL ties the scan output low; the chain's last flop takes over the port.
  set scan_out [find_port "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  remove_dead_driver $tied
  puts "SCAN chain $chain: [llength $order] flops"
  incr chain
}

# SCAN ENABLE TREE
# scan_en reaches the scan flops through a tree of its own, built from the chains upwards:
# a buffer for each run of neighbouring flops along a chain, buffers over runs of those
# until one heads the chain, and a root at the pin over the chain heads. The mode constants
# hold scan_en still in the flow's timing, so repair never sizes this tree.
set scan_en_pin [[find_port scan_en] getBBox]
set root [add_buffer scan_enable_root $scan_enable_root_buffer \
  [list [expr {[$scan_en_pin xMax] + [dbu 2.0]}] [$scan_en_pin yMin]]]
[$root findITerm A] connect [port_net scan_en]
set chain 0
foreach order $chains {
  set loads [lmap inst $order {list $inst SE}]
  set fanout $scan_enable_leaf_fanout
  set level 0
  while {$level == 0 || [llength $loads] > 1} {
    set buffers {}
    for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
      set group [lrange $loads $first [expr {$first + $fanout - 1}]]
      set buffer [add_buffer scan_enable_${chain}_${level}_[llength $buffers] $scan_enable_buffer \
        [mean_location [lmap load $group {lindex $load 0}]]]
      foreach load $group {
        [[lindex $load 0] findITerm [lindex $load 1]] connect [[$buffer findITerm Y] getNet]
      }
      lappend buffers [list $buffer A]
    }
    set loads $buffers
    set fanout $scan_enable_branch_fanout
    incr level
  }
  [[lindex $loads 0 0] findITerm A] connect [[$root findITerm Y] getNet]
  incr chain
}

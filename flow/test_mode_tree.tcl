# CONSTANT NET TREES
# Every mode holds test_mode and scan_en constant, so the timer gives their nets no slew and
# repair never buffers them well. The loads of test_mode are the clock-mux selects and the
# bank and count-pair gating along the north band, up to 250 um from the pin, and scan_en
# drives the test enables of 362 clock gates besides its own tree to the scan flops. Each
# gets a tree here: leaf buffers over runs of nearby loads, fed by a branch of buffers along
# x from the driver. The nets behind an inverter get the same. An inverter that drove
# buffers 57 and 197 um away gave 334 ps of slew at the far one, against the 320 ps limit.

# Buffers that placement's timing repair put on the net go first, their loads back on it.
proc remove_net_buffers {net {keep {}}} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]] || $inst in $keep} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
          $load disconnect
          $load connect $net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set found 1
      break
    }
  }
  return $removed
}

proc constant_tree {net origin prefix {keep {}}} {
  global test_mode_buffer test_mode_leaf_fanout test_mode_leaf_span test_mode_step
  set removed [remove_net_buffers $net $keep]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $keep} {
      lappend loads [list [lindex [centre [$iterm getInst]] 0] $iterm]
    }
  }
  set loads [lsort -integer -index 0 $loads]

  set leaves {}
  set group {}
  foreach load $loads {
    if {[llength $group] == $test_mode_leaf_fanout ||
        ([llength $group] > 0 && [lindex $load 0] - [lindex $group 0 0] > [dbu $test_mode_leaf_span])} {
      lappend leaves $group
      set group {}
    }
    lappend group $load
  }
  if {[llength $group] > 0} {
    lappend leaves $group
  }

  set leaf_cells {}
  foreach group $leaves {
    set insts [lmap load $group {[lindex $load 1] getInst}]
    set leaf [add_buffer ${prefix}_leaf[llength $leaf_cells] $test_mode_buffer [mean_location $insts]]
    foreach load $group {
      [lindex $load 1] disconnect
      [lindex $load 1] connect [[$leaf findITerm Y] getNet]
    }
    lappend leaf_cells $leaf
  }

  # Branch buffers stand every step along x on each side of the driver, each feeding the
  # leaves within half a step of it and the next one out.
  lassign $origin origin_x origin_y
  set step [dbu $test_mode_step]
  set branch_cells {}
  foreach side {east west} sign {1 -1} {
    set bins {}
    foreach leaf $leaf_cells {
      set offset [expr {[lindex [centre $leaf] 0] - $origin_x}]
      if {($offset >= 0) == ($sign > 0)} {
        dict lappend bins [expr {abs($offset) / $step}] $leaf
      }
    }
    if {[dict size $bins] == 0} {
      continue
    }
    set side_y [lindex [mean_location [concat {*}[dict values $bins]]] 1]
    set core [[ord::get_db_block] getCoreArea]
    set feed $net
    set last [tcl::mathfunc::max {*}[dict keys $bins]]
    for {set index 0} {$index <= $last} {incr index} {
      set members [expr {[dict exists $bins $index] ? [dict get $bins $index] : {}}]
      set y [expr {[llength $members] > 0 ? [lindex [mean_location $members] 1] : $side_y}]
      set x [expr {$origin_x + $sign * ($index * $step + $step / 2)}]
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - [dbu 2])}]
      set branch [add_buffer ${prefix}_${side}$index $test_mode_buffer [list $x $y]]
      lappend branch_cells $branch
      [$branch findITerm A] connect $feed
      set feed [[$branch findITerm Y] getNet]
      foreach leaf $members {
        [$leaf findITerm A] connect $feed
      }
    }
  }
  # Repair would take the tree apart again, since it sees no slew on a constant net.
  $net setDoNotTouch 1
  foreach inst [concat $leaf_cells $branch_cells] {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
  puts "TEST MODE [$net getName]: $removed buffers removed, [llength $loads] loads under [llength $leaf_cells] leaf buffers and [llength $branch_cells] branch buffers"
}

# The nets that a constant port reaches through buffers and inverters, held from
# timing-driven placement, which would buffer them as it sees fit.
proc constant_nets {port} {
  set nets {}
  set pending [list [[find_port $port] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $nets
}

proc hold_constant_nets {port} {
  foreach net [constant_nets $port] {
    $net setDoNotTouch 1
  }
}

proc release_constant_nets {port} {
  foreach net [constant_nets $port] {
    $net setDoNotTouch 0
  }
}

proc build_constant_trees {port prefix {keep {}}} {
  set port_net [port_net $port]
  set inverters {}
  foreach net [constant_nets $port] {
    $net setDoNotTouch 0
    if {$net ne $port_net && [regexp {^INV} [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
      lappend inverters [[$net getFirstOutput] getInst]
    }
  }
  set pin [[find_port $port] getBBox]
  constant_tree $port_net [list [$pin xMax] [$pin yMin]] $prefix $keep
  set index 0
  foreach inst $inverters {
    constant_tree [[$inst findITerm Y] getNet] [centre $inst] ${prefix}_inv$index
    incr index
  }
}

source [file join [file dirname [info script]] common.tcl]

read_stage 1_floorplan
set block [ord::get_db_block]

# SCAN FLOPS
# Every flop becomes its mux-D twin under the same name, place and fence; swapMaster refuses
# masters with more pins, so the twin is made anew. SE and SI stay open until the chains
# are stitched after the first global placement.
set swapped 0
set missing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_flop $master] || [regexp {^SDF} [$master getName]]} {
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin eq ""} {
    lappend missing "[$inst getName] ([$master getName])"
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  incr swapped
}
if {[llength $missing] > 0} {
  error "flops without a scan twin, which synthesis must not use:\n[join $missing \n]"
}
puts "SCAN swapped $swapped flops"

write_stage 2_scan

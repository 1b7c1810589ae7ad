source [file join [file dirname [info script]] common.tcl]

set views_dir $::env(VIEWS_DIR)
read_libraries
read_db $layout_dir/final/$design.odb
file mkdir $views_dir/lef $views_dir/verilog

# NETLISTS
write_verilog $views_dir/verilog/$design.v
write_verilog -include_pwr_gnd $views_dir/verilog/${design}_power.v

# ABSTRACT
set lef $views_dir/lef/$design.lef
write_abstract_lef -bloat_occupied_layers $lef.full

# The abstract blocks every occupied layer whole, M8 and M9 too, which would bury the supply
# pins on M9. M8 therefore keeps only the block's straps as obstructions and M9 only the pins,
# so the parent reaches the pins and may route between the straps. The first line, which names
# the tool and its build, is left out of the hand-off copy.
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        lappend straps [format "     RECT  %s %s %s %s ;" [microns [$box xMin]] [microns [$box yMin]] \
          [microns [$box xMax]] [microns [$box yMax]]]
      }
    }
  }
}
if {[llength $straps] == 0} {
  error "no M8 straps found on VDD or VSS"
}

set input [open $lef.full]
set output [open $lef w]
set section ""
set layer ""
set replaced 0
foreach line [split [string trimright [read $input] \n] \n] {
  if {[string match "# generated-by:*" $line]} {
    continue
  } elseif {$line eq "  OBS"} {
    set section obs
  } elseif {$section eq "obs" && [regexp {^    LAYER (\S+) ;$} $line -> layer]} {
    if {$layer in {M8 M9}} {
      incr replaced
      continue
    }
  } elseif {$section eq "obs" && $line eq "  END"} {
    puts $output "    LAYER M8 ;"
    puts $output [join $straps \n]
    set section ""
    set layer ""
  } elseif {$section eq "obs" && $layer in {M8 M9}} {
    continue
  }
  puts $output $line
}
close $input
close $output
file delete $lef.full
if {$replaced != 2} {
  error "expected whole obstructions on M8 and M9 in the abstract, found $replaced"
}

set platform_dir $::env(PLATFORM_DIR)
set macro_master fakeregfile_128x64
set netlist $::env(CHECK_VIEW_NETLIST)
set sdc $::env(CHECK_VIEW_SDC)
foreach file [list $netlist $sdc] {
  if {![file readable $file]} {
    error "$file is missing"
  }
}
set_thread_count $::env(CHECK_VIEWS_THREADS)

# BLOCK NETLIST
foreach flavour {RVT LVT SLVT} {
  foreach name {AO_%_211120.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz INVBUF_%_220122.lib.gz SEQ_%_220123.lib} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % ${flavour}_SS_nldm] $name]
  }
}
read_liberty $platform_dir/lib/NLDM/$macro_master.lib
read_verilog $netlist
link_design saharsa_mpr

# SESSION WITHOUT SIGN-OFF PROCEDURES
# A fresh session knows no at_mean_arrival, and every source is refused while the SDC is
# read, so a constraint file that loads another file fails even where that file exists.
set failures {}
foreach command {at_mean_arrival mean_clock_arrival} {
  if {[info commands $command] ne ""} {
    error "$command is defined before the constraints are read"
  }
}
rename source tcl_source
proc source {args} {
  error "the constraints source [lindex $args end]"
}

# OBJECT QUERIES
# An empty answer without -quiet is a constraint that matches nothing.
set unmatched {}
set queries 0
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename $command checked_$command
  proc $command {args} [format {
    incr ::queries
    set result [checked_%s {*}$args]
    if {[llength $result] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "%s $args"
    }
    return $result
  } $command $command]
}

if {[catch {read_sdc $sdc} message]} {
  lappend failures "error while reading: [lindex [split $message \n] 0]"
}
foreach query $unmatched {
  lappend failures "matches nothing: $query"
}
rename source ""
rename tcl_source source

# VERDICT
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "check_view_sdc: FAIL $sdc: $failure"
  }
  exit 1
}
puts "check_view_sdc: PASS $sdc ($queries object queries, all matched, clocks defined: [llength [all_clocks]])"

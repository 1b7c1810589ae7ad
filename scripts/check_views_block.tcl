source [file join [file dirname [info script]] check_views_figures.tcl]

set platform_dir $::env(PLATFORM_DIR)
set macro_master fakeregfile_128x64
set process [dict get {slow SS typical TT fast FF} $corner]
foreach file [list $::env(CHECK_VIEWS_DEF) $::env(CHECK_VIEWS_SPEF) $::env(CHECK_VIEWS_SDC)] {
  if {![file readable $file]} {
    error "$file is missing"
  }
}
set_thread_count $::env(CHECK_VIEWS_THREADS)

# LIBRARIES
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef
foreach flavour {RVT LVT SLVT} {
  foreach name {AO_%_211120.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz INVBUF_%_220122.lib.gz SEQ_%_220123.lib} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % ${flavour}_${process}_nldm] $name]
  }
}
# The SRAM has a typical view only, which serves every corner.
read_liberty $platform_dir/lib/NLDM/$macro_master.lib

# ROUTED BLOCK
# The constraints are those that the views were written from, so the port budgets count from
# the mean register arrival once the tree is built.
read_def $::env(CHECK_VIEWS_DEF)
read_spef $::env(CHECK_VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_VIEWS_SDC)
set_propagated_clock [all_clocks]

# FIGURES
set file [open_figures]
write_pin_figures $file [lmap name $inputs {get_ports $name}] $inputs required
write_pin_figures $file [lmap name $outputs {get_ports $name}] $outputs arrival

# Insertion of each clock over its registers and macros, early and late, for each edge at the
# pin and at the sinks.
foreach clock $clocks {
  with_output_to_variable text [list report_clock_latency -clock $clock]
  set edges ""
  foreach line [split $text \n] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> from to]} {
      set edges [list $from $to]
    } elseif {$edges ne "" && [regexp {^([-0-9.]+)\s+([-0-9.]+) latency$} [string trim $line] -> early late]} {
      puts $file [join [concat latency $clock $clock $edges [time_value $early] [time_value $late]] \t]
      set edges ""
    }
  }
}
close $file

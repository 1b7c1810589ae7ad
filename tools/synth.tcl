array set opt {top saharsa_mpr threads 4 vt {LVT RVT} depth {}}
foreach word $argv {
    lassign [split $word =] key value
    set opt($key) $value
}
set out $opt(out)
file mkdir $out $out/reports

set_thread_count $opt(threads)

# LIBRARIES
# Slow corner (SS, 0.63 V, 100 C). The first file sets the units, and the SRAM comes last.
set lib_dir $opt(platform)/lib/NLDM
set vt_tags {RVT R LVT L SLVT SL}
set libraries {}
foreach vt $opt(vt) {
    lappend libraries $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
# The port driver named by the constraints is an RVT buffer.
if {"RVT" ni $opt(vt)} {
    lappend libraries $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
}
lappend libraries $lib_dir/fakeregfile_128x64.lib
read_liberty $libraries

read_lef $opt(platform)/lef/asap7_tech_1x_201209.lef
foreach vt $opt(vt) {
    read_lef $opt(platform)/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}
read_lef $opt(platform)/lef/fakeregfile_128x64.lef
flow_source $opt(platform)/setRC.tcl

# Cells that the layout flow bars, and flops without a scan twin of the same output.
# Scan flops and clock gates come only where the RTL or the scan step places them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
# Without an RVT build the driver library only serves the constraints.
if {"RVT" ni $opt(vt)} {
    set_dont_use -quiet {*_ASAP7_75t_R}
}

# SOURCES
set files {}
set list [open $opt(files)]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "//*" $line] || [string match "#*" $line]} continue
    lappend files $line
}
close $list
# Values that the language leaves open are fixed as the design is read, so that the word-level
# reference for the equivalence check computes what the netlist computes.
if {$opt(depth) ne ""} {
    read_rtl -top $opt(top) -undefined fixed -parameter LANE_FIFO_DEPTH=$opt(depth) $files
} else {
    read_rtl -top $opt(top) -undefined fixed $files
}

# REGISTERS
# Registers keep their names and polarity so that equivalence and sign-off pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $opt(sdc)

# BUILD
synthesize -stages $out/stages -words $out/$opt(top).words.v

write_netlist $out/$opt(top).synth.v
write_register_record $out/reports/registers.tsv

# REPORTS
report_results > $out/reports/results.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_checks -path_count 20 -format end > $out/reports/endpoints.txt
report_checks -path_count 5 > $out/reports/paths.txt
report_cell_usage -flat > $out/reports/cell_usage.txt

set total 0
set flops 0
set macros 0
array set by_vt {RVT 0 LVT 0 SLVT 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr total
    if {[regexp {^fakeregfile} $master]} {
        incr macros
        continue
    }
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} $master]} {
        incr flops
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> tag]} {
        incr by_vt([dict get {R RVT L LVT SL SLVT} $tag])
    }
}
set counts [open $out/reports/cells.txt w]
puts $counts "lane_fifo_depth [expr {$opt(depth) eq "" ? "default" : $opt(depth)}]"
puts $counts "cells $total"
puts $counts "flops $flops"
puts $counts "macros $macros"
foreach vt {LVT RVT SLVT} {
    puts $counts [format "%s %d %.1f%%" [string tolower $vt] $by_vt($vt) [expr {100.0 * $by_vt($vt) / max(1, $total)}]]
}
puts $counts "worst_setup_slack_ps [worst_slack -max]"
close $counts

source [file join [file dirname [info script]] check_views_figures.tcl]

set platform_dir $::env(PLATFORM_DIR)
foreach file [list $::env(CHECK_VIEWS_LEF) $::env(CHECK_VIEWS_LIBERTY) $::env(CHECK_VIEWS_PARENT) $::env(CHECK_VIEWS_SDC)] {
  if {![file readable $file]} {
    error "$file is missing"
  }
}

# PARENT
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $::env(CHECK_VIEWS_LEF)
read_liberty $::env(CHECK_VIEWS_LIBERTY)
read_verilog $::env(CHECK_VIEWS_PARENT)
link_design saharsa_parent
read_sdc $::env(CHECK_VIEWS_SDC)

set block [get_cells u_mpr]
if {[get_property $block ref_name] ne "saharsa_mpr" || [get_lib_cells -quiet */saharsa_mpr] eq ""} {
  error "u_mpr is not linked to the saharsa_mpr timing view"
}

# FIGURES
set file [open_figures]
write_pin_figures $file [lmap name $inputs {get_pins u_mpr/$name}] $inputs required
write_pin_figures $file [lmap name $outputs {get_pins u_mpr/$name}] $outputs arrival
close $file

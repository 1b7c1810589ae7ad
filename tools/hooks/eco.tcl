# laypnr pads every end that meets hold narrowly, for coupling, unless the margin is below 0.
# The ECO runs on extracted wires, so only ends that miss are mended.
set hold_options [list -hold_margin [expr {$eco_hold_margin - 0.01}]]

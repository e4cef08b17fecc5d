# Giske-TAS global placement

source flow/stage.tcl
read_slow_corner
open_stage 2_3_scan_swap
read_constraints constraints/func.sdc

# Check the floorplan before placing
check_macros
check_supplies

# Estimate wires scaled to extraction
bar_cells
source flow/layer_rc.tcl
set_estimated_rc

# Place the cells
# The band holds cells at about a third of its area, so a target density of 0.6 keeps the
# units compact instead of spreading them over the whole band. Timing-driven placement pulls
# the window's bitmap multiplexers together and halves the placed TNS, but its two rebuffering
# passes take about 45 minutes here, so continuous integration places without them.
set timing_driven [expr {[info exists ::env(GPL_TIMING_DRIVEN)] ? $::env(GPL_TIMING_DRIVEN) : 1}]
if {$timing_driven} {
  global_placement -timing_driven -density 0.6
} else {
  global_placement -density 0.6
  estimate_parasitics -placement
  repair_design
}

# Report the placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
save_stage 3_1_global_place

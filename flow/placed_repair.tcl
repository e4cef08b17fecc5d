# Giske-TAS setup repair after placement

source flow/stage.tcl
read_slow_corner
open_stage 3_3_detail_place
read_constraints constraints/func.sdc

# Offer SLVT to the repair
# Only the repair may pick SLVT, so it stays on the paths that need it, as the threshold plan
# asks. Flops, clock gates and quiet banks keep the RVT they were mapped to.
foreach pattern $::env(DONT_USE_CELLS) {
  set_dont_use [get_lib_cells $pattern]
}
source flow/layer_rc.tcl
set_estimated_rc

# Repair setup at the slow corner
estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup -repair_tns 20 -max_passes 20
detailed_placement
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout}
report_vt_share
report_design_area
save_stage 3_4_placed_repair

# Giske-TAS detailed placement

source flow/stage.tcl
read_slow_corner
open_stage 3_2_scan_stitch
read_constraints constraints/func.sdc

# Estimate wires scaled to extraction
bar_cells
source flow/layer_rc.tcl
set_estimated_rc

# Buffer the ports
buffer_every_port

# Repair slew, capacitance and fanout
estimate_parasitics -placement
free_scan_enable
repair_design
hold_scan_enable

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
global_connect
check_supplies

# Report timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -format full_clock_expanded
report_vt_share
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
save_stage 3_3_detail_place

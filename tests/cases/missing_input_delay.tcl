# Unconstrained endpoints

source flow/stage.tcl
read_slow_corner
open_stage 3_2_scan_stitch

# Drop the budget of the update ready input
read_constraints constraints/func.sdc
read_constraints tests/cases/missing_input_delay.sdc
puts "Expecting a stop on upd_ready"
check_constraints

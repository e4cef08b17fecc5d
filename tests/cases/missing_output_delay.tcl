# Unconstrained endpoints

source flow/stage.tcl
read_slow_corner
open_stage 3_2_scan_stitch

# Drop the budget of the update outputs
read_constraints constraints/func.sdc
read_constraints tests/cases/missing_output_delay.sdc
puts "Expecting a stop on the upd outputs"
check_constraints

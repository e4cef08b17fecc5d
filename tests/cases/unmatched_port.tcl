# Constraint that matches nothing

source flow/stage.tcl
read_slow_corner
open_stage 3_2_scan_stitch

# Read the good constraints, then the misspelled one
read_constraints constraints/func.sdc
puts "Expecting a stop on upd_vald"
read_constraints tests/cases/unmatched_port.sdc

# Macro placed over its neighbour

source flow/stage.tcl
open_stage 2_1_floorplan

# Move the first TAS bank half its width onto the calendar bank beside it
set block [ord::get_db_block]
set moved [$block findInst {u_tas_bank\[0\].u_sram.u_macro}]
set neighbour [$block findInst {u_calendar_bank\[0\].u_sram.u_macro}]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[[$neighbour getBBox] xMin] - [[$moved getBBox] getDX] / 2}] [[$moved getBBox] yMin]
$moved setPlacementStatus FIRM
puts "Expecting a stop on the overlap"
check_macros

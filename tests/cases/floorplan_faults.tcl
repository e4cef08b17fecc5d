# Floorplan and scan faults

source flow/stage.tcl
open_stage 3_3_detail_place
set block [ord::get_db_block]

# Turn a south macro so its read data face the south edge
set macro [$block findInst {u_outright_bank\[2\].u_sram.u_macro}]
set box [$macro getBBox]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setLocation [$box xMin] [$box yMin]
$macro setPlacementStatus FIRM
puts "Turned [$macro getName] to R0"

# Move an update pin to the west edge
place_pin -pin_name {upd_data[0]} -layer M4 -location {0 80} -pin_size {0.048 0.024} -force_to_die_boundary
puts "Moved upd_data\[0\] to the west edge"

# Cut chain 3 after its first flop
set net [[$block findBTerm {scan_in[3]}] getNet]
foreach term [$net getITerms] {
  if {[[$term getMTerm] getName] eq "SI"} {
    set first [$term getInst]
  }
}
set next_net [[$first findITerm QN] getNet]
foreach term [$next_net getITerms] {
  if {[[$term getMTerm] getName] eq "SI"} {
    $term disconnect
    puts "Cut chain 3 at [[$term getInst] getName]"
  }
}

# Widen the die by one site
set die [$block getDieArea]
$block setDieArea [odb::Rect_new [$die xMin] [$die yMin] [expr {[$die xMax] + 54}] [$die yMax]]
puts "Widened the die by 0.054 um"

file mkdir $build/cases
write_db $build/cases/floorplan_faults.odb
puts "Wrote $build/cases/floorplan_faults.odb"

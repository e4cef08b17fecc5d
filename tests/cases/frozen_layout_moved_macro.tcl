# SRAM moved after the freeze

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Move the first TAS bank 2.16 um to the right
set macro [$block findInst {u_tas_bank\[0\].u_sram.u_macro}]
if {$macro eq "NULL"} {
  puts {No macro u_tas_bank[0].u_sram.u_macro}
  exit 1
}
set status [$macro getPlacementStatus]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x + round(2.16 * [$block getDbUnitsPerMicron])}] $y
$macro setPlacementStatus $status
puts "Moved [$macro getName] from $x $y to [$macro getLocation]"

write_db $::env(CASE_OUT)
puts "Wrote $::env(CASE_OUT)"

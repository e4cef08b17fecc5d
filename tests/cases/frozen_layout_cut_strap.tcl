# Supply strap removed after the freeze

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Delete the first VDD strap on M5
set removed ""
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
      set removed "M5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      odb::dbSBox_destroy $box
      break
    }
  }
  if {$removed ne ""} break
}
if {$removed eq ""} {
  puts "No VDD strap on M5"
  exit 1
}
puts "Deleted the VDD strap $removed"

write_db $::env(CASE_OUT)
puts "Wrote $::env(CASE_OUT)"

# Banned inverter left in the design

read_db $::env(CHECK_DB)
set db [ord::get_db]

# Swap the first INVx1 to the INVxp33 of its threshold
# Both are 0.162 um wide and have the same pins, so the swap keeps the placement legal.
set swapped ""
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^INVx1_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> threshold]} continue
  set banned [$db findMaster INVxp33_ASAP7_75t_$threshold]
  if {[$banned getWidth] == [[$inst getMaster] getWidth] && [$inst swapMaster $banned]} {
    set swapped $inst
    break
  }
}
if {$swapped eq ""} {
  puts "No INVx1 could be swapped"
  exit 1
}
puts "Swapped [$swapped getName] to [[$swapped getMaster] getName]"

write_db $::env(CASE_OUT)
puts "Wrote $::env(CASE_OUT)"

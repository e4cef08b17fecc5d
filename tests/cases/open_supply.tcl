# Cell without supply

source flow/stage.tcl
open_stage 2_3_scan_swap

# Take VDD off one scan flop
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    puts "Disconnecting VDD of [$inst getName]"
    [$inst findITerm VDD] disconnect
    break
  }
}
puts "Expecting a stop on the open supply"
check_supplies

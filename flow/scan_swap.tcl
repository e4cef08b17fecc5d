# Scan flop swap

source flow/stage.tcl
read_slow_corner
open_stage 2_2_pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Find the flops
# Synthesis maps every flop to DFFHQN, whose twin SDFH has the same drive and QN output.
# Any other register has no scan twin, so it stops the flow.
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx[123]_ASAP7_75t_(R|L|SL)$} $name]} {
    lappend flops $inst
  } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* $name]} {
    error "[$inst getName] is a $name, which has no scan twin"
  }
}
puts "Found [llength $flops] flops"

# Replace each flop by its twin
# odb swaps masters only between equal pin lists, so the twin is a new instance under the
# same name, with the same clock, data and output nets.
foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [string map {DFFHQN SDFH} [[$inst getMaster] getName]]]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
}
puts "Swapped [llength $flops] flops for scan flops"

# Reconnect the supplies
global_connect
check_supplies

save_stage 2_3_scan_swap

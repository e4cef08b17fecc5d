# Giske-TAS global routing with repair on the routed wires

source flow/stage.tcl
source flow/corners.tcl
read_corners {slow fast}
open_stage 4_2_cts_hold
set ::clock_tree_built 1
read_constraints constraints/func.sdc
bar_cells
source flow/layer_rc.tcl
set_estimated_rc
file mkdir $build/reports
set block [ord::get_db_block]
set stage_start [clock seconds]

# Take the double-spacing rule off the clock nets
# The tree gives each of its 1,368 root nets (one for every gated branch) a rule of double
# spacing. With those rules the router could not clear its last overflows in 50 extra
# iterations, and with the rules taken off it routed with none in under five minutes.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "Spacing rule taken off $ndr_nets clock nets"

# Keep signals off M1 and the supply layers, and the clock on M4 to M7
# On M5 and M6 alone the clock overflowed M6 by 1,702 where it runs over the SRAMs, and M2 and
# M3 would add resistance to the tree.
set_routing_layers -signal M2-M7 -clock M4-M7

# Reserve room for the detailed router
# M2 keeps 35% of its tracks free and M3 a quarter, for pin access. The first iteration of an
# earlier detailed route found 23,004 end-of-line and 8,359 short markers, most of them on M2,
# and at 35% the global router moved an eighth of its M2 demand up to M4 to M6 with no overflow.
# Over the SRAMs, which block M1 to M4, M6 is the only horizontal layer left, and at a quarter it
# overflowed where their write data cross, so M5 to M7 keep a tenth. M4 keeps 15%, because at 20% the read data of OB0 and TB1
# overflowed it where they meet in the middle of the band.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.1
set_global_routing_layer_adjustment M6 0.1
set_global_routing_layer_adjustment M7 0.1

# Route
set start [clock seconds]
global_route -congestion_report_file $build/reports/5_1_congestion.rpt -verbose
puts "Global route took [expr {[clock seconds] - $start}] s"

# Report timing on the routed wires before repair
estimate_parasitics -global_routing
puts [format "Before repair: setup %.1f ps at the slow corner, hold %.1f ps slow and %.1f ps fast" \
  [corner_slack max slow] [corner_slack min slow] [corner_slack min fast]]
report_tns -max

# Repair on the routed wires
# Routed wires are longer than the placement's estimate, most on the long nets to the ports and
# between the macro rows, so slew, setup and hold are repaired again at both corners. The
# margins keep 10 ps and 10% for the step from the global router's wires to extraction, and the
# scan enable is freed so that its nets to the clock gates get buffers of their own. The cells
# that move are legalized and their nets routed again.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
global_route -start_incremental
free_scan_enable
repair_design -slew_margin 10 -cap_margin 10
hold_scan_enable
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 20
repair_timing -hold -hold_margin 10

# Legalize with a wider reach
# A repair buffer on a net that crosses a macro row found no free site within the default
# 27 um, so the search reaches twice as far.
detailed_placement -max_displacement {1000 200}
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repair.rpt
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr added
  }
}
puts "Repair added $added cells"

# Repair antennas
repair_antennas
check_antennas -report_file $build/reports/5_1_antennas.rpt
global_connect
check_supplies

# Report timing at both corners
estimate_parasitics -global_routing
puts [format "After repair: setup %.1f ps at the slow corner, hold %.1f ps slow and %.1f ps fast" \
  [corner_slack max slow] [corner_slack min slow] [corner_slack min fast]]
report_tns -max
report_checks -path_delay max -scenes slow -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout}
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -group_path_count 1 -format end
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach corner {slow fast} {
  report_tree $corner
}
report_vt_share
report_design_area
puts "Peak memory [lindex [exec grep VmHWM /proc/[pid]/status] 1] kB"
puts "Stage took [expr {[clock seconds] - $stage_start}] s"
save_stage 5_1_global_route

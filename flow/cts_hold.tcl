# Giske-TAS hold repair after the clock tree

source flow/stage.tcl
source flow/corners.tcl
read_corners {slow fast}
open_stage 4_1_cts
set ::clock_tree_built 1
read_constraints constraints/func.sdc
bar_cells
source flow/layer_rc.tcl
set_estimated_rc
set start [clock seconds]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Report hold before repair
estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "Hold at the %s corner before repair: %.1f ps" $corner [corner_slack min $corner]]
}

# Repair hold at both corners
# The 10 ps margin covers the difference between the placement's wire estimate and
# extraction after routing. Setup is guarded by the repair, which reads both corners.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin 10
puts "Hold repair took [expr {[clock seconds] - $start}] s"

# Buffer the enables again
# Hold buffers on the scan enable leave some of its nets to the clock gates over the slew
# limit, and repair passes over them while case analysis holds scan_en.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# Legalize and check
detailed_placement
check_placement -verbose
check_macros
global_connect
check_supplies

# Report the tree at both corners
estimate_parasitics -placement
foreach corner {slow fast} {
  report_tree $corner
}

# Report timing
puts [format "Setup at the slow corner: %.1f ps" [corner_slack max slow]]
report_tns -max
report_checks -path_delay max -scenes slow -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout}
foreach corner {slow fast} {
  puts [format "Hold at the %s corner: %.1f ps" $corner [corner_slack min $corner]]
  report_checks -path_delay min -scenes $corner -group_path_count 1 -format end
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Report the worst slew at clock pins over both corners
set worst 0
set worst_pin ""
foreach inst [$block getInsts] {
  set name [expr {[[$inst getMaster] isBlock] ? "clk" : "CLK"}]
  set term [$inst findITerm $name]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
  set slew [get_property [get_pins [$inst getName]/$name] slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [$inst getName]/$name
  }
}
puts [format "Worst clock pin slew %.1f ps at %s" $worst $worst_pin]

# Count the hold buffers and those beside the macros
set hold_buffers 0
set near_macros 0
set margin [expr {10 * $units}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  incr hold_buffers
  lassign [$inst getLocation] x y
  foreach box $macros {
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      incr near_macros
      break
    }
  }
}
puts "Hold repair added $hold_buffers cells, $near_macros of them within 10 um of a macro"

# Swap late clock gates to SLVT
# On the routed wires of a6a70e0, 18 gates missed the margin, the reference gates of the window
# by up to 54 ps, and the swap alone took the worst setup slack to -20 ps. The swap closes the
# stage, because a repair after it in the same session stops on EST-0104 (inconsistent
# parasitics state).
speed_up_late_gates 10
report_vt_share
report_design_area
puts "Stage took [expr {[clock seconds] - $start}] s"
save_stage 4_2_cts_hold

# Giske-TAS repair on the routed database
#
# Timing, slew and port buffers are repaired on extracted wires. Only new, resized and moved
# cells change place. Once the extraction is read, the signal wires come off and every net is
# routed globally (see route_globally); the repair's changed nets are then routed again
# incrementally, and the detailed route starts from the guides of every signal net (see
# reroute_from_guides).

source flow/stage.tcl
source flow/corners.tcl
source flow/eco_lib.tcl
source flow/clock_repair.tcl
source flow/route_markers.tcl
read_corners {slow fast}
open_stage 5_2_detail_route
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source flow/layer_rc.tcl
set_estimated_rc
file mkdir $build/reports
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set stage_start [clock seconds]

# The repairs run on 4 pinned threads, so that a rerun repeats exactly; the router sets its own.
set_thread_count 4
set_routing_layers -signal M2-M7 -clock M4-M7

# Time both corners on extracted wires
read_extraction 5_3_before $platform/rcx_patterns.rules
report_slacks "Before repair"
set before [snapshot]

# Split the long leaf nets, move late leaf gates ahead of their delay buffers, buffer the root
split_leaf_nets 45 leaf_split
remove_late_delays 25
buffer_trunk_root BUFx24_ASAP7_75t_SL trunk_root

# Route every net globally on a die without signal wires, and time on the extraction over the
# global-route estimate
# Once the wires were off and the nets routed globally, the timer no longer read the extraction:
# the slow corner's setup went from +26.6 to -75.0 ps. So every net gets the estimate of its
# global route and the extraction is read over it again; the second report should equal the first.
# A net that the repair creates or changes is then timed on its incremental global route, and
# every other net on its extracted wires. With the extraction alone, as before, the timer saw
# only a new net's pins (EST-0027), as the kit-update ECO had found (flow/kit_eco.tcl).
route_globally 5_3
estimate_parasitics -global_routing
read_spef_corners $build/reports/5_3_before.spef
report_slacks "Before repair, on the extraction over the global-route estimate"

# Buffer the ports
global_route -start_incremental
buffer_every_port

# Repair slew, capacitance, setup and hold
repair_on_wires

# Legalize the new and changed cells
place_changed_cells [lindex $before 0]

# Route the changed nets globally
global_route -end_incremental -congestion_report_file $build/reports/5_3_congestion.rpt
puts "Slew after the incremental global route: changed nets on their global route, the others extracted"
report_check_types -max_slew -violators

# Buffer halfway the nets still over their slew limit on their global routes
buffer_slow_rounds slew_half [lindex $before 0] $build/reports/5_3_congestion.rpt
set changes [snapshot_changes $before]
puts "Repair changed or added [expr {[llength [dict get $changes added]] + [llength [dict get $changes resized]] + [llength [dict get $changes moved]]}] cells and removed [llength [dict get $changes removed]]"
report_slacks "After repair, on the extraction and the changed nets' global routes"

# Route every signal net in detail from its guides, then route the nets of any violations left
# again in the same session (flow/route_markers.tcl)
# A second route in a new session stopped on DRT-1231: pin access on the routed die found no
# access point for a flop's scan-enable pin, so the second route runs here, where the router
# keeps the pin access of its first call. The first route ends after iteration 19: in the
# tree-repair run iterations 14 to 19 left one violation, an M3 short with VDD, and iteration 20
# spent 81 min on it and left it.
report_far_guides [dict keys [dict get $changes nets]] 40
reroute_from_guides 5_3 19
if {[detailed_route_num_drvs] > 0} {
  reroute_marker_nets $build/reports/5_3_drc.rpt 5_3_second
}
global_connect
check_supplies
save_stage 5_3_eco_route

# Report timing on the new wires
read_extraction 5_3_after $platform/rcx_patterns.rules
report_slacks "After repair"
report_clock_pin_slew 55 slow

# The extraction rewrote the wires in memory, so the database is not saved again. The
# threshold recovery reads the saved stage with the SPEF just written (flow/recover.tcl).
report_worst_paths
foreach corner {slow fast} {
  report_tree $corner
}
report_vt_share
report_design_area
puts "Peak memory [lindex [exec grep VmHWM /proc/[pid]/status] 1] kB"
puts "Stage took [expr {[clock seconds] - $stage_start}] s"

# Giske-TAS repair on the routed database
#
# Timing, slew and port buffers are repaired on extracted wires, and the router's leftover
# violations are routed again. Only new, resized and moved cells change place, and only their
# nets and the nets that the router left in violation lose their wires.

source flow/stage.tcl
source flow/corners.tcl
source flow/eco_lib.tcl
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

# The router runs on 4 pinned threads, so that a rerun repeats exactly. Its memory grows with
# the thread count, and at 8 threads a first attempt ran out of the machine's 48 GB.
set_thread_count 4
set_routing_layers -signal M2-M7 -clock M4-M7

# Time both corners on extracted wires
read_extraction 5_3_before $platform/rcx_patterns.rules
report_slacks "Before repair"
set before [snapshot]

# Buffer the ports
global_route -start_incremental
buffer_every_port

# Repair slew, capacitance, setup and hold
repair_on_wires

# Legalize the new and changed cells
place_changed_cells [lindex $before 0]
set changes [snapshot_changes $before]
set rerouted [dict get $changes nets]
puts "Repair changed or added [expr {[llength [dict get $changes added]] + [llength [dict get $changes resized]] + [llength [dict get $changes moved]]}] cells and removed [llength [dict get $changes removed]]"

# Route again the nets in the router's leftover violations
# Their names come from the routed stage's report; supply nets keep their wires.
set violation_nets 0
set report [open $build/reports/5_2_drc.rpt]
foreach line [split [read $report] \n] {
  if {![regexp {^\s*srcs:} $line]} continue
  foreach source [regexp -all -inline {net:\S+} $line] {
    # The report escapes brackets in hierarchical names, as the database does for some nets.
    set name [string range $source 4 end]
    if {[$block findNet $name] eq "NULL"} {
      set name [string map {\\ {}} $name]
    }
    if {$name in {VDD VSS}} continue
    if {[$block findNet $name] eq "NULL"} {
      error "The routing report names net $name, which the database does not hold"
    }
    if {![dict exists $rerouted $name]} {
      incr violation_nets
    }
    dict set rerouted $name 1
  }
}
close $report
puts "Nets in the router's leftover violations: $violation_nets more to route again"

destroy_wires $rerouted
global_route -end_incremental -congestion_report_file $build/reports/5_3_congestion.rpt

# Route the open nets
clear_routed_guides
route_open_nets 5_3
global_connect
check_supplies
save_stage 5_3_eco

# Report timing on the new wires
read_extraction 5_3_after $platform/rcx_patterns.rules
report_slacks "After repair"

# Raise thresholds on paths with slack
# The swaps follow the route and its extraction, because a cell with a new master counts as
# changed and would have its nets routed again. The three flavours share their layout, so the
# wires stay, and the database is written again.
source flow/vt_recover.tcl
recover_leakage 10 5
save_stage 5_3_eco
report_worst_paths
foreach corner {slow fast} {
  report_tree $corner
}
report_vt_share
report_design_area
puts "Peak memory [lindex [exec grep VmHWM /proc/[pid]/status] 1] kB"
puts "Stage took [expr {[clock seconds] - $stage_start}] s"

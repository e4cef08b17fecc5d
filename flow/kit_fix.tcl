# Giske-TAS kit-update ECO: repair round on extracted wires
#
# The first round (flow/kit_eco.tcl) repairs the swapped design with the nets that it changes
# on placement estimates, and some of those nets routed to 2 to 3 times their estimate in the
# crowded spot beside the u_ingress SRAM pins: setup at SS fell from +4.8 ps on the estimate to
# -124.1 ps on the extraction, and 60 pins went over the slew limit (runs/kit-update.rst). This
# round starts from the routed and sped-up first round and its SPEF, so every net of the first
# round is timed on its extracted wires. It repairs slew, capacitance, setup and hold again,
# legalizes the changed cells with the others locked, takes the wires off the changed nets,
# closes the incremental global route and routes every signal net in detail from its guides.
#
# Environment: FIX_FROM (stage read), FIX_SPEF (its SPEF), FIX_TO (stage written; its
# extraction goes to reports/FIX_TO_after.spef) and KIT_UPDATE (the derived kit update).

source flow/stage.tcl
source flow/corners.tcl
source flow/layer_rc.tcl
source flow/eco_lib.tcl
source flow/kit_lib.tcl
source flow/density.tcl
foreach name {FIX_FROM FIX_SPEF FIX_TO KIT_UPDATE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set to $::env(FIX_TO)
read_corners {slow fast}
open_stage $::env(FIX_FROM)
set ::clock_tree_built 1
read_constraints constraints/func.sdc
file mkdir $build/reports
set block [ord::get_db_block]
set stage_start [clock seconds]

# Repair and route on 14 threads, as in the first round
set_thread_count 14
set_routing_layers -signal M2-M7 -clock M4-M7

set rules $::env(KIT_UPDATE)/rcx_patterns.rules
foreach file [list $rules $::env(FIX_SPEF)] {
  if {![file exists $file]} {
    error "No file at $file"
  }
}
set banned [read_banned_cells $::env(KIT_UPDATE)/dont_use.txt]
bar_cells
bar_banned_cells $banned
check_banned_cells $banned
set_kit_estimated_rc $::env(KIT_UPDATE)/layer_rc.tcl

set fillers [take_out_fillers]
set before [snapshot]
route_globally ${to}
global_route -start_incremental

# Keep the round's cells out of the densest bins
# The third form's route did not converge in one box of u_window at 83% cells (x 82 to 99 um,
# y 59 to 74 um), where the round had put 12 of its cells and which the second form's router
# cleared last. Bins of 8 um over 75% cells get a placement blockage while the changed cells are
# legalized, and the cells already there keep their places.
set dense [dense_bins 8 0.75]
keep_cells_out $dense [lindex $before 0]

# Time on the extraction, with the global-route estimate under it for the nets that change
# Every net first gets the estimate of its global route on the updated layer values and the
# project's factors, and the SPEF is read over it, so that a net which the repair creates or
# changes is timed on its incremental global route and every other net on its extracted wires.
estimate_parasitics -global_routing
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FIX_SPEF)
}
report_slacks "Before the repair round, on the extraction"

# Split the nets that the extraction shows over the slew limit
# BUFx4f on LVT: a group holds up to eight input pins within 20 um, and the setup repair may
# change the threshold afterwards. A load alone in its group stays on the net, and a net whose
# worst pin is within 1.2 times the limit is left to the slew repair.
split_slow_nets BUFx4f_ASAP7_75t_L 1.2
report_slacks "After splitting the slow nets"

# Repair with wider margins than the first round
# In the first round the estimate of new nets fell short of their route by up to 129 ps on the
# worst path. Here only the nets that this round creates or changes carry that error, so the
# setup margin goes from 10 to 25 ps and the slew and capacitance margins from 10 to 20% of the
# limit. The hold margin stays at 12 ps, which left +1.7 ps at FF after the first round's route.
set_repair_margins 20 20 25 12
repair_on_wires $banned
report_slacks "After the repair round, on the extraction and on estimates for the changed nets"

# Legalize and time the changed cells at their legal places
place_changed_cells [lindex $before 0]
report_slacks "After legalizing the changed cells"
set changes [snapshot_changes $before]
changes_in_boxes $changes $dense
global_route -end_incremental -congestion_report_file $build/reports/${to}_congestion.rpt
report_far_guides [dict keys [dict get $changes nets]] 40

if {[dict size $fillers]} {
  filler_placement [dict keys $fillers]
}

reroute_from_guides $to
global_connect
check_supplies
check_banned_cells $banned
save_stage $to

# Report timing after the round
# The extraction rewrites the wires in memory, so the database is not saved again; the next
# stage reads the saved stage with this SPEF.
read_extraction ${to}_after $rules
report_slacks "After the repair round"
report_worst_paths
foreach corner {slow fast} {
  report_tree $corner
}
report_vt_share
report_design_area
puts [format "Repair round: instances added %d, removed %d, resized %d, moved %d; nets rerouted %d" \
  [llength [dict get $changes added]] [llength [dict get $changes removed]] \
  [llength [dict get $changes resized]] [llength [dict get $changes moved]] [dict size [dict get $changes nets]]]
puts "Peak memory [lindex [exec grep VmHWM /proc/[pid]/status] 1] kB"
puts "Stage took [expr {[clock seconds] - $stage_start}] s"

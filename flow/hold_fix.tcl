# Giske-TAS hold repair after the threshold speed-up
# A new session, so that the port budgets follow the clk arrivals that the speed-up's clock
# steps left. Threshold steps only: every footprint and wire stays, and so does the SPEF.
#
# Environment: HOLD_FROM (stage read), HOLD_SPEF (its SPEF), HOLD_TO (stage written) and
# BANNED_CELLS (masters that must not appear; "none" before the kit update, which bans none).
source flow/stage.tcl
source flow/corners.tcl
source flow/eco_lib.tcl
source flow/vt_recover.tcl
source flow/clock_repair.tcl
source flow/hold_steps.tcl
source flow/budgets.tcl
foreach name {HOLD_FROM HOLD_SPEF HOLD_TO BANNED_CELLS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
read_corners {slow fast}
open_stage $::env(HOLD_FROM)
set ::clock_tree_built 1
set stage_start [clock seconds]
set_thread_count 4
read_constraints_on_spef constraints/func.sdc $::env(HOLD_SPEF)
set banned [expr {$::env(BANNED_CELLS) eq "none" ? {} : [read_banned_cells $::env(BANNED_CELLS)]}]
set barred [dict create]
foreach name $banned {
  dict set barred $name 1
}
report_slacks "Before the hold repair"

# Setup margin, as in the speed-up and the threshold recovery
set margin 10.0
set clock [clock_cells]
set slowed [dict create]
set clock_stepped [dict create]
set reference_cells [reference_clock_cells]
set arrivals [sink_arrivals]
lassign [arrival_range $arrivals] low high
puts [format "Sinks of clk from %.1f to %.1f ps at SS, spread %.1f ps" $low $high [expr {$high - $low}]]

lassign [hold_misses] sum ends
puts [format "%d hold endpoints below zero, %.1f ps in sum" [dict size $ends] $sum]
dict for {key value} $ends {
  puts [format "  %s %s %.1f ps from %s" {*}$key {*}$value]
}
raise_hold_paths
step_clock_for_hold

set arrivals [sink_arrivals]
lassign [arrival_range $arrivals] low high
puts [format "Sinks of clk from %.1f to %.1f ps at SS, spread %.1f ps" $low $high [expr {$high - $low}]]
lassign [hold_misses] sum ends
puts [format "%d hold endpoints below zero, %.1f ps in sum" [dict size $ends] $sum]
dict for {key value} $ends {
  puts [format "  %s %s %.1f ps from %s" {*}$key {*}$value]
}
report_slacks "After the hold repair"
report_worst_paths
check_banned_cells $banned
save_stage $::env(HOLD_TO)
puts "Stage took [expr {[clock seconds] - $stage_start}] s"

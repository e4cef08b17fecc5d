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
set stage_start [clock seconds]
open_routed_stage HOLD
lassign [banned_masters] banned barred
report_slacks "Before the hold repair"

# Setup margin, as in the speed-up and the threshold recovery
set margin 10.0
set clock [clock_cells]
set slowed [dict create]
set clock_stepped [dict create]
set reference_cells [reference_clock_cells]

# List the clk spread and every hold miss
proc report_hold_state {} {
  global arrivals
  set arrivals [sink_arrivals]
  lassign [arrival_range $arrivals] low high
  puts [format "Sinks of clk from %.1f to %.1f ps at SS, spread %.1f ps" $low $high [expr {$high - $low}]]
  lassign [hold_misses] sum ends
  puts [format "%d hold endpoints below zero, %.1f ps in sum" [dict size $ends] $sum]
  dict for {key value} $ends {
    puts [format "  %s %s %.1f ps from %s" {*}$key {*}$value]
  }
}

report_hold_state
raise_hold_paths
step_clock_for_hold
report_hold_state
report_slacks "After the hold repair"
report_worst_paths
check_banned_cells $banned
save_stage $::env(HOLD_TO)
puts "Stage took [expr {[clock seconds] - $stage_start}] s"

# Giske-TAS hold repair after the threshold speed-up, in a new session
#
# The constraints place each port's budget at the clk arrival of the register nearest the mean
# arrival when they are read, and the speed-up's clock steps and skew trim move the mean. This
# stage reads the speed-up's database and its route's SPEF in a new session, with the budgets
# picked on the extracted wires as the sign-off picks them (flow/budgets.tcl), and mends the hold misses on them with the threshold steps of
# the speed-up (flow/hold_steps.tcl): data cells one step slower where setup allows, then clock
# cells one step where the data side has none, within the spread cap of the skew target. The
# steps keep every footprint and wire, so the SPEF stays valid. It runs after 5_4_speed and after
# 7_kit_eco_speed.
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

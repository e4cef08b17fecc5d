# Giske-TAS threshold recovery on a routed database
#
# Reads a routed stage and the SPEF that its own session extracted, raises thresholds on paths
# with slack (flow/vt_recover.tcl) and saves the result as a new stage. Extraction rewrites the
# wires in memory (on the routed stage, 7.7 million wire entries became 1.4 million, the
# router's patches among them), so a session that extracts must not save; this stage reads the
# SPEF instead, and the master swaps keep every wire and pin, so the SPEF stays valid.
#
# Environment: RECOVER_FROM (stage read), RECOVER_SPEF (its SPEF), RECOVER_TO (stage written).
# RECOVER_WRITE_VIEWS=1 also writes the stage's DEF and netlist, and BANNED_CELLS names a list
# of masters that must not appear.

source flow/stage.tcl
source flow/corners.tcl
source flow/eco_lib.tcl
source flow/vt_recover.tcl
source flow/budgets.tcl
set stage_start [clock seconds]
open_routed_stage RECOVER
file mkdir $build/reports
report_slacks "Before recovery"
recover_leakage 10 5
report_slacks "After recovery"
if {[info exists ::env(BANNED_CELLS)] && $::env(BANNED_CELLS) ne ""} {
  check_banned_cells [read_banned_cells $::env(BANNED_CELLS)]
}
save_stage $::env(RECOVER_TO)

if {[info exists ::env(RECOVER_WRITE_VIEWS)] && $::env(RECOVER_WRITE_VIEWS)} {
  set def $build/$::env(RECOVER_TO).def
  write_def $def
  # The netlist leaves out fillers and taps, which have no function.
  set physical [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      dict set physical [$master getName] 1
    }
  }
  write_verilog -remove_cells [dict keys $physical] $build/$::env(RECOVER_TO).v
  puts "Wrote $def and $build/$::env(RECOVER_TO).v"
}
report_vt_share
report_design_area
puts "Peak memory [lindex [exec grep VmHWM /proc/[pid]/status] 1] kB"
puts "Stage took [expr {[clock seconds] - $stage_start}] s"

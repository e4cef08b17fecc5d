# Giske-TAS detailed routing

source flow/stage.tcl
if {[file exists flow/corners.tcl]} {
  source flow/corners.tcl
}
read_slow_corner
open_stage 5_1_global_route
set ::clock_tree_built 1
read_constraints constraints/func.sdc
file mkdir $build/reports

if {![grt::have_routes]} {
  error "5_1_global_route holds no global routes"
}

# The router runs on 14 threads, pinned so that a rerun repeats exactly. At 8 threads it took
# about 5 h 20 min and at 12 threads 3 h 49 min, with 45 GB at its peak either way.
set_thread_count 14

# Keep to the global router's layers
set_routing_layers -signal M2-M7 -clock M4-M7

# Route
# The router stops after 20 iterations. It stalled at 39 violations from its 15th iteration,
# and each stalled iteration took two minutes, so the database is saved with what is left
# for the sign-off's routing check to judge. The router's log is captured as well, so that
# the violations of each iteration can be listed at the end.
set start [clock seconds]
utl::teeStringBegin
set failed [catch {
  detailed_route -output_drc $build/reports/5_2_drc.rpt -drc_report_iter_step 5 -droute_end_iter 20 -verbose 1
} message]
set text [utl::teeStringEnd]
set seconds [expr {[clock seconds] - $start}]
if {$failed} {
  error "Detailed routing stopped after $seconds s: $message"
}

# List the violations and time of each iteration
puts "Detailed route took $seconds s"
puts [format "%-10s %10s %12s %12s" iteration violations elapsed "memory (MB)"]
set iteration ""
foreach line [split $text \n] {
  if {[regexp {Start (\d+)(?:st|nd|rd|th) .*iteration} $line -> number]} {
    set iteration $number
  } elseif {[regexp {Number of violations = (\d+)} $line -> count] && $iteration ne ""} {
    set violations($iteration) $count
  } elseif {[regexp {elapsed time = ([0-9:]+), memory = ([0-9.]+) \(MB\)} $line -> elapsed memory] && $iteration ne ""} {
    set times($iteration) [list $elapsed $memory]
  }
}
foreach iteration [lsort -integer [array names violations]] {
  lassign [expr {[info exists times($iteration)] ? $times($iteration) : {- -}}] elapsed memory
  puts [format "%-10s %10d %12s %12s" $iteration $violations($iteration) $elapsed $memory]
}

# Report violations and open nets
# The database is kept either way, so that the sign-off's routing check judges what is left
# and a rerun of several hours is not forced by a handful of markers.
set left [detailed_route_num_drvs]
puts "Routing violations left: $left, listed in $build/reports/5_2_drc.rpt"
if {![design_is_routed]} {
  puts "Some nets are not routed"
}

# Check antennas
check_antennas -report_file $build/reports/5_2_antennas.rpt
save_stage 5_2_detail_route

# Report timing at the slow corner on extracted wires
# Extraction drops the router's patches from the database, so it follows the save. It fills
# the database's own parasitics, which the timer does not read, so they reach it through a SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/reports/5_2_detail_route.spef
read_spef $build/reports/5_2_detail_route.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded

puts "Peak memory [lindex [exec grep VmHWM /proc/[pid]/status] 1] kB"

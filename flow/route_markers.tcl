# Second detailed route, in the session of the first, over the nets of its violations

# Read the signal nets that the router's violation report names
# A report entry reads "srcs: net:NAME net:VSS ..."; supply nets and other kinds of source are
# passed over. A name that the database does not hold stops the stage, so that a report in
# another format can't leave a violation out.
proc marker_nets {report} {
  if {![file exists $report]} {
    error "No violation report at $report"
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set block [ord::get_db_block]
  set nets [dict create]
  set entries 0
  foreach line [split $text \n] {
    if {[string match "violation type:*" $line]} {
      incr entries
      continue
    }
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![regexp {^net:(.+)$} $source -> name]} continue
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "$report names a net that the database does not hold: $name"
      }
      if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
      dict set nets [$net getName] $net
    }
  }
  if {$entries != [detailed_route_num_drvs]} {
    error "$report lists $entries violations where the router counts [detailed_route_num_drvs]"
  }
  return $nets
}

# Take the wires off the signal nets in the violations and route again in the same session
# The router keeps its design and its pin access between two calls in one session. With the
# other nets still wired, its first three iterations route only the nets without wires, and
# the later ones repair the violations that are left, as in the first route. The reports are
# named after the prefix, as prefix_drc.rpt and prefix_antennas.rpt.
proc reroute_marker_nets {report prefix {end_iteration 10}} {
  global build
  set nets [marker_nets $report]
  set destroyed 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
    if {![llength [$net getGuides]]} {
      error "Net $name has no guides"
    }
  }
  puts "Second route: wires taken off [dict size $nets] nets in the violations, $destroyed of which had wires: [join [dict keys $nets] {, }]"
  set_thread_count 14
  set start [clock seconds]
  set failed [catch {
    detailed_route -no_pin_access -output_drc $build/reports/${prefix}_drc.rpt -droute_end_iter $end_iteration -verbose 1
  } message]
  set seconds [expr {[clock seconds] - $start}]
  if {$failed} {
    error "The second detailed route stopped after $seconds s: $message"
  }
  puts "Second route took $seconds s, peak memory [lindex [exec grep VmHWM /proc/[pid]/status] 1] kB"
  puts "Routing violations left after the second route: [detailed_route_num_drvs], listed in $build/reports/${prefix}_drc.rpt"
  if {![design_is_routed]} {
    error "Some nets are not routed after the second route"
  }
  check_antennas -report_file $build/reports/${prefix}_antennas.rpt
}

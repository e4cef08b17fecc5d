# Wire estimate against extraction

source flow/stage.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/5_2_detail_route.odb"}]
read_slow_corner
puts "Reading $database"
read_db $database
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source flow/layer_rc.tcl
set_estimated_rc
set block [ord::get_db_block]
set folder $build/reports
file mkdir $folder

if {![grt::have_routes]} {
  error "$database holds no global routes to estimate from"
}

# Pick the sample nets
# The longest signal nets and the clock nets with the most wire carry most of the error that
# matters, and every tenth of the rest keeps short nets in view.
# The wire's own length reaches Tcl as a pointer, so the span of the net's pins stands for it.
proc wire_length {net} {
  if {[$net getWire] eq "NULL"} {
    return 0
  }
  set box [$net getTermBBox]
  return [expr {[$box dx] + [$box dy]}]
}

set signal {}
set clock {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] < 2} continue
  set length [wire_length $net]
  if {$length == 0} continue
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock [list $length [$net getName]]
  } else {
    lappend signal [list $length [$net getName]]
  }
}
if {![llength $signal] || ![llength $clock]} {
  error "$database has no routed signal or clock nets"
}
set signal [lsort -integer -decreasing -index 0 $signal]
set clock [lsort -integer -decreasing -index 0 $clock]
set samples [dict create signal {} clock {}]
foreach entry [lrange $signal 0 19] {
  dict lappend samples signal [lindex $entry 1]
}
for {set index 20} {$index < [llength $signal]} {incr index [expr {[llength $signal] / 40}]} {
  dict lappend samples signal [lindex $signal $index 1]
}
foreach entry [lrange $clock 0 19] {
  dict lappend samples clock [lindex $entry 1]
}

# Read each net's wire capacitance
# report_net gives pin and wire capacitance, and the wire part is what the estimate sets.
proc wire_cap {name} {
  utl::teeStringBegin
  report_net -digits 4 $name
  set text [utl::teeStringEnd]
  # A net with parasitics from a SPEF reports a range, of which the larger figure is taken.
  set number {[0-9.]+(?:[eE][-+]?[0-9]+)?}
  if {![regexp -line "Wire capacitance:\\s*($number)(?:-($number))?" $text -> low high]} {
    error "No wire capacitance for $name in the net report"
  }
  return [expr {$high eq "" ? $low : $high}]
}

set estimate [dict create]
estimate_parasitics -global_routing
dict for {kind names} $samples {
  foreach name $names {
    dict set estimate $name [wire_cap $name]
  }
}

# Extract through a SPEF
# The extraction fills the database's own parasitics, which the timer does not read.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $folder/rc_correlation.spef
read_spef $folder/rc_correlation.spef

# Report the ratios
puts [format "%-8s %-48s %10s %10s %8s" kind net estimate extracted ratio]
dict for {kind names} $samples {
  set ratios {}
  foreach name $names {
    set estimated [dict get $estimate $name]
    set extracted [wire_cap $name]
    if {$estimated <= 0} continue
    set ratio [expr {$extracted / $estimated}]
    lappend ratios $ratio
    puts [format "%-8s %-48s %10.3f %10.3f %8.3f" $kind $name $estimated $extracted $ratio]
  }
  set sorted [lsort -real $ratios]
  puts [format "%s nets: %d sampled, extracted over estimate min %.3f, median %.3f, max %.3f" $kind \
    [llength $sorted] [lindex $sorted 0] [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end]]
}
report_worst_slack -max

# Scan enable timing

source flow/stage.tcl
source scripts/parasitics.tcl
set_thread_count 4
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/giske_tas/6_final.odb"}]
set constraints [expr {[info exists ::env(SCAN_SDC)] ? $::env(SCAN_SDC) : "constraints/shift.sdc"}]
foreach file [list $database $constraints] {
  if {![file readable $file]} {
    puts "scan_enable: FAIL, cannot read $file"
    exit 1
  }
}
read_slow_corner
puts "scan_enable: reading $database"
read_db $database
set block [ord::get_db_block]

# Find the loads of scan_en behind its buffers
set loads {}
set buffers 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      incr buffers
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
      continue
    }
    lappend loads "[$inst getName]/[[$term getMTerm] getName]"
  }
}
puts "scan_enable: scan_en drives [llength $loads] loads through $buffers buffers and inverters"
if {[llength $loads] == 0} {
  puts "scan_enable: FAIL, scan_en drives no load"
  exit 1
}

# Time the shift mode
# Propagated clocks apply once the database holds a clock tree.
set ::clock_tree_built [expr {[llength [get_nets -quiet clknet_*]] > 0}]
read_constraints $constraints
puts "scan_enable: wires [load_parasitics $database]"

# Time every path before the pins are read, since a pin's arrival is not searched on its own
report_worst_slack -max
# Tell a timed figure from NaN or infinity, which Tcl's expr takes for numbers
proc finite {value} {
  return [expr {[string is double -strict $value] && ![regexp -nocase {nan|inf} $value]}]
}

# Take the arrival at the port's own loads as the start
set port_arrival ""
foreach term [[[$block findBTerm scan_en] getNet] getITerms] {
  set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    if {[finite $arrival] && ($port_arrival eq "" || $arrival < $port_arrival)} {
      set port_arrival $arrival
    }
  }
}
if {$port_arrival eq ""} {
  puts "scan_enable: FAIL, scan_en has no arrival in $constraints, so no path from it is timed"
  exit 1
}

# Read the arrival and slack of every load
set untimed {}
set kinds [dict create]
set latest 0.0
set latest_pin ""
set worst_slack ""
set worst_pin ""
foreach name $loads {
  set pin [get_pins -quiet $name]
  set arrival ""
  foreach edge {rise fall} {
    set value [expr {$pin eq "" ? "" : [get_property $pin arrival_max_$edge]}]
    if {[finite $value] && ($arrival eq "" || $value > $arrival)} {
      set arrival $value
    }
  }
  set slack [expr {$pin eq "" ? "" : [get_property $pin slack_max]}]
  if {![finite $arrival] || ![finite $slack] || abs($slack) > 1e20} {
    lappend untimed $name
    continue
  }
  dict incr kinds [[get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
  if {$arrival - $port_arrival > $latest} {
    set latest [expr {$arrival - $port_arrival}]
    set latest_pin $name
  }
  if {$worst_slack eq "" || $slack < $worst_slack} {
    set worst_slack $slack
    set worst_pin $name
  }
}

# Report by cell
set masters {}
dict for {master count} $kinds {
  regsub {_ASAP7_75t_.*$} $master {} family
  regsub {x[0-9a-z]+$} $family {} family
  dict incr masters $family $count
}
dict for {family count} $masters {
  puts [format "scan_enable: %6d timed loads on %s" $count $family]
}
if {[llength $untimed]} {
  puts "scan_enable: FAIL, [llength $untimed] of [llength $loads] loads are not timed from scan_en, for example [lrange $untimed 0 4]"
  exit 1
}
puts [format "scan_enable: last load %s, %.1f ps after the port" $latest_pin $latest]
puts [format "scan_enable: worst slack %.1f ps at %s" $worst_slack $worst_pin]
if {$worst_slack < 0} {
  puts "scan_enable: FAIL, scan_en misses its budget"
  exit 1
}
puts "scan_enable: PASS, all [llength $loads] loads timed with slack"

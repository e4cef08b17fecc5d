# Clock skew and insertion delay

source flow/stage.tcl
set_thread_count 4
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/giske_tas/6_final.odb"}]
if {![file readable $database]} {
  puts "clock_skew: FAIL, cannot read $database"
  exit 1
}
set skew_limit 80.0
set latency_limit 350.0
read_slow_corner
puts "clock_skew: reading $database"
read_db $database
set block [ord::get_db_block]

# Walk the clk tree from the port
# Sinks are flop and macro clock pins. A sink with no clock gate on its way is free-running, one
# behind the activity gate alone is ungated, and one behind a leaf gate as well is gated.
set sinks {}
set buffers 0
set gates 0
set nets [list [list [[$block findBTerm clk] getNet] free]]
while {[llength $nets]} {
  set nets [lassign $nets entry]
  lassign $entry net kind
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      lappend sinks [list $term macro]
    } elseif {[string match SDFH* $name] || [string match DFF* $name]} {
      if {[[$term getMTerm] getName] eq "CLK"} {
        lappend sinks [list $term $kind]
      }
    } elseif {[string match ICG* $name]} {
      if {[[$term getMTerm] getName] eq "CLK"} {
        incr gates
        lappend nets [list [[$inst findITerm GCLK] getNet] [expr {$kind eq "free" ? "ungated" : "gated"}]]
      }
    } elseif {[regexp {^(BUF|INV|HB)} $name]} {
      incr buffers
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend nets [list [$output getNet] $kind]
      }
    }
  }
}
puts "clock_skew: clk drives [llength $sinks] sinks through $buffers buffers and $gates clock gates"
if {$buffers == 0} {
  puts "clock_skew: FAIL, $database has no clock tree on clk"
  exit 1
}

# Time with propagated clocks
source scripts/parasitics.tcl
set ::clock_tree_built 1
read_constraints constraints/func.sdc
puts "clock_skew: wires [load_parasitics $database]"

# Read each sink's latency
set latencies [dict create macro {} gated {} ungated {} free {}]
set all {}
set worst_pin ""
set best_pin ""
foreach sink $sinks {
  lassign $sink term kind
  set name "[[$term getInst] getName]/[[$term getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "clock_skew: FAIL, the timer has no pin $name"
    exit 1
  }
  set latency [get_property $pin arrival_max_rise]
  if {![string is double -strict $latency]} {
    puts "clock_skew: FAIL, no clock arrival at $name"
    exit 1
  }
  dict lappend latencies $kind $latency
  lappend all $latency
  if {$worst_pin eq "" || $latency > [lindex $worst_pin 1]} {
    set worst_pin [list $name $latency]
  }
  if {$best_pin eq "" || $latency < [lindex $best_pin 1]} {
    set best_pin [list $name $latency]
  }
}

# Report by group
proc summary {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low $high [expr {$sum / [llength $values]}] [expr {$high - $low}]]
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
set clocked [llength [dict get $latencies macro]]
if {$clocked != $macro_count || ![llength [dict get $latencies gated]] || ![llength [dict get $latencies free]]} {
  puts "clock_skew: FAIL, clk reaches $clocked of $macro_count macro clock pins, [llength [dict get $latencies gated]] gated and [llength [dict get $latencies free]] free-running flops"
  exit 1
}
puts "clock_skew: latency at SS in ps      sinks      min      max     mean     skew"
foreach kind {macro gated ungated free} label {"macro pins" "gated pins" "ungated pins" "free-running pins"} {
  if {![llength [dict get $latencies $kind]]} {
    puts [format "clock_skew: %-22s %9d" $label 0]
    continue
  }
  puts [format "clock_skew: %-22s %9d %8.1f %8.1f %8.1f %8.1f" $label [llength [dict get $latencies $kind]] {*}[summary [dict get $latencies $kind]]]
}
lassign [summary $all] low high mean skew
puts [format "clock_skew: %-22s %9d %8.1f %8.1f %8.1f %8.1f" "all sinks" [llength $all] $low $high $mean $skew]
puts "clock_skew: latest [lindex $worst_pin 0], earliest [lindex $best_pin 0]"

set ok [expr {$skew <= $skew_limit && $high <= $latency_limit}]
puts [format "clock_skew: %s, skew %.1f ps (limit %.0f), insertion delay %.1f ps (limit %.0f), over %d sinks" \
  [expr {$ok ? "PASS" : "FAIL"}] $skew $skew_limit $high $latency_limit [llength $all]]
exit [expr {$ok ? 0 : 1}]

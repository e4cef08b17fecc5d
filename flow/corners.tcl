# Timing corners

# Return the kit's Liberty files of one corner (SS, TT or FF)
# FF has two releases of the RVT SIMPLE cells, and the older one, which the platform lists, is
# read. Its XOR, XNOR and half-adder cells have arcs that SS lacks (STA-1111 on reading), and
# a session that holds both corners times those arcs at FF with the arc of the first corner.
proc corner_libraries {process} {
  global platform
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*]]
      lappend files [lindex $found 0]
    }
  }
  return $files
}

# Read the named corners, each from its own Liberty files
# The SRAM has only a typical view, which every corner reads. Each read after the first
# warns that the library exists (STA-1140), but a corner without it stops the link (STA-1112).
# The first corner named is the default for commands that take no -scenes.
proc read_corners {names} {
  global platform
  set process {slow SS typical TT fast FF}
  define_corners {*}$names
  foreach name $names {
    puts "Reading the $name corner"
    foreach file [corner_libraries [dict get $process $name]] {
      read_liberty -corner $name $file
    }
    read_liberty -corner $name $platform/lib/NLDM/fakeram7_64x256.lib
  }
}

# Return the latest rise of clk at a pin at one corner, in ps
# Both clocks rise at time zero, so the arrival of the rise is the insertion delay.
proc clock_arrival {pin {corner slow}} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set paths [$vertex path_iterator rise max]
  set latest ""
  while {[$paths has_next]} {
    set path [$paths next]
    lassign [$path tag] index scene transition clock
    if {$scene ne $corner || $clock ne "clk"} continue
    set arrival [sta::time_sta_ui [$path arrival]]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  return $latest
}

# Return the clock gate ahead of a clock pin, or an empty string for a free sink
proc clock_gate {iterm} {
  set net [$iterm getNet]
  while {![llength [$net getBTerms]]} {
    set driver [[$net getFirstOutput] getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Return the activity gate, the one clock gate between the port and the other gates
# The walk from the port passes the port buffer and the free-running group's buffers.
proc activity_gate {} {
  set block [ord::get_db_block]
  set gates {}
  set nets [list [[$block findBTerm clk] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend gates $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  if {[llength $gates] != 1} {
    error "Expected one activity gate ahead of the others on clk, found [llength $gates]"
  }
  return [lindex $gates 0]
}

# Measure every clk sink at one corner
# Each flop's arrival goes to its group, and each gated flop also gives the delay of its
# gate and leaf, measured from the gate's clock pin.
proc measure_tree {{corner slow}} {
  sta::worst_slack_cmd max
  set groups [dict create gated {} ungated {} free {} macros {} gates {} gate_leaf {}]
  set gate_arrivals {}
  set activity [activity_gate]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      dict lappend groups macros [clock_arrival [$inst getName]/clk $corner]
    } elseif {[string match ICG* $master] && $inst ne $activity} {
      set arrival [clock_arrival [$inst getName]/CLK $corner]
      if {$arrival ne ""} {
        dict lappend groups gates $arrival
        dict set gate_arrivals $inst $arrival
      }
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set arrival [clock_arrival [$inst getName]/CLK $corner]
    if {$arrival eq ""} continue
    set gate [clock_gate [$inst findITerm CLK]]
    if {$gate eq ""} {
      dict lappend groups free $arrival
    } elseif {$gate eq $activity} {
      dict lappend groups ungated $arrival
    } else {
      dict lappend groups gated $arrival
      dict lappend groups gate_leaf [expr {$arrival - [dict get $gate_arrivals $gate]}]
    }
  }
  return $groups
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc spread {values} {
  if {![llength $values]} {
    return "none"
  }
  set sorted [lsort -real $values]
  return [format "min %6.1f  mean %6.1f  max %6.1f ps over %d" [lindex $sorted 0] [mean $sorted] [lindex $sorted end] [llength $sorted]]
}

# Report the tree of clk at one corner against the budget
proc report_tree {{corner slow}} {
  set groups [measure_tree $corner]
  set flops [concat [dict get $groups gated] [dict get $groups ungated] [dict get $groups free]]
  set macros [dict get $groups macros]
  set flop_mean [mean $flops]
  set all [concat $flops $macros]
  set insertion [tcl::mathfunc::max {*}$all]
  puts "Tree of clk at the $corner corner"
  puts "  flops behind gates:  [spread [dict get $groups gated]]"
  puts "  ungated flops:       [spread [dict get $groups ungated]]"
  puts "  free-running flops:  [spread [dict get $groups free]]"
  puts "  macro clock pins:    [spread $macros]"
  puts "  macros against mean: [spread [lmap arrival $macros {expr {$arrival - $flop_mean}}]], allowed 40 ps early"
  set activity [activity_gate]
  puts "  activity gate:       [spread [list [clock_arrival [$activity getName]/CLK $corner]]], budget with the gate 50 ps"
  puts "  gate clock pins:     [spread [dict get $groups gates]], budget to here 210 ps"
  puts "  gate and leaf:       [spread [dict get $groups gate_leaf]], budget 90 ps"
  puts [format "  insertion %.1f ps against 350, skew %.1f ps against 80" $insertion [expr {$insertion - [tcl::mathfunc::min {*}$all]}]]
}

# Return the worst slack of one corner in ps, for max (setup) or min (hold)
proc corner_slack {side corner} {
  set worst inf
  foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
    set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
  }
  return $worst
}

# Swap the clock gates whose enables miss the margin to SLVT
# Clock gates are barred from the resizer. The SLVT gate of the same drive and footprint takes
# about 25 ps less setup at SS than the RVT one (ICGx1: 34 against 57 ps at the fastest slews).
proc speed_up_late_gates {margin} {
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(ICGx\w+)_ASAP7_75t_[RL]$} [[$inst getMaster] getName] -> base]} continue
    if {[get_property [get_pins [$inst getName]/ENA] slack_max] >= $margin} continue
    $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    incr swapped
  }
  puts "Clock gates swapped to SLVT for their enables: $swapped"
}

# Trial clock tree

source flow/stage.tcl
read_slow_corner
open_stage 3_3_detail_place
read_constraints constraints/func.sdc
bar_cells
source $platform/setRC.tcl

# Estimate clock wires on M5
# The kit's clock wire estimate is 51 ohm/um, while the tree is routed on M5 and M6 at about 19.
set_wire_rc -clock -layer M5

# Take the macros off the clock net
# Left on it, the tree builder gives them and the clock gates a tree of their own, which
# arrives well before the flops. The timer's own commands make the edit, because edits
# made in odb alone leave its graph stale and a later read of the constraints crashes.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend macro_clocks $pin
  disconnect_pin [[$pin getNet] getName] [get_pins [$inst getName]/clk]
}

# Build the tree
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable

# Hang each macro on the nearest leaf of the register tree
# A leaf is a net of the ungated clk tree that a tree buffer drives straight into flops.
set leaves {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  set driver ""
  set flops 0
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[$term isOutputSignal]} {
      set driver $inst
    } elseif {[string match SDFH* $master]} {
      incr flops
    } elseif {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  if {$driver ne "" && $flops > 0} {
    lappend leaves [list $net {*}[$driver getLocation]]
  }
}
puts "Found [llength $leaves] leaf nets on clk"
foreach pin $macro_clocks {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  connect_pin [$best getName] [get_pins [[$pin getInst] getName]/clk]
  puts [format "Clocked %s from %s, %.1f um away" [[$pin getInst] getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
detailed_placement
check_placement
global_connect
check_supplies

# Time against the built tree
set ::clock_tree_built 1
read_constraints constraints/func.sdc
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# Return the latest rise of the clock at a pin, in ps
# Both clocks rise at time zero, so the arrival of the rise is the insertion delay.
proc clock_arrival {pin} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set paths [$vertex path_iterator rise max]
  set latest ""
  while {[$paths has_next]} {
    set arrival [[$paths next] arrival]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "No clock arrives at $pin"
  }
  return [sta::time_sta_ui $latest]
}

# Measure the insertion delay at every clk sink
set flop_arrivals {}
set gate_arrivals {}
set macro_arrivals {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match SDFH* $master]} {
    if {[clock_port [$inst findITerm CLK]] eq "clk"} {
      dict set flop_arrivals $inst [clock_arrival $name/CLK]
    }
  } elseif {[string match ICG* $master] && [clock_port [$inst findITerm CLK]] eq "clk"} {
    dict set gate_arrivals $inst [clock_arrival $name/CLK]
  } elseif {[[$inst getMaster] isBlock]} {
    dict set macro_arrivals $inst [clock_arrival $name/clk]
  }
}

# Split the gated paths into trunk and gate with leaf
# Each flop behind a gate is found from the gate's output through the tree buffers.
set gate_leaf {}
dict for {gate arrival} $gate_arrivals {
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      if {[dict exists $flop_arrivals $inst]} {
        lappend gate_leaf [expr {[dict get $flop_arrivals $inst] - $arrival}]
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
}

# Report against the budget
proc spread {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
  return [format "min %6.1f mean %6.1f max %6.1f ps over %d" [lindex $sorted 0] $mean [lindex $sorted end] [llength $sorted]]
}
set flops [dict values $flop_arrivals]
set macros [dict values $macro_arrivals]
set flop_mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
set offsets [lmap arrival $macros {expr {$arrival - $flop_mean}}]
set all [concat $flops $macros]
puts "Tree of clk at the slow corner"
puts "  flop clock pins:   [spread $flops]"
puts "  macro clock pins:  [spread $macros]"
puts "  macro offsets:     [spread $offsets], allowed 40 ps early"
puts "  gate clock pins:   [spread [dict values $gate_arrivals]], trunk budget 260 ps"
puts "  gate and leaf:     [spread $gate_leaf], budget 90 ps"
set insertion [tcl::mathfunc::max {*}$all]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$all]}]
puts [format "  insertion %.1f ps against 350, skew %.1f ps with the macros against 80" $insertion $skew]
report_clock_skew -setup
save_stage 4_cts_trial

# Giske-TAS clock tree

source flow/stage.tcl
source flow/corners.tcl
read_corners slow
open_stage 3_4_placed_repair
read_constraints constraints/func.sdc
bar_cells
source flow/layer_rc.tcl
source flow/density.tcl
set_estimated_rc
set start [clock seconds]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Spread the cells that the stage has added since a list of names
# The gate copies of one calendar's bitmap gates sit at centroids that coincide, since every
# gate's flops span the same region, and the builder put their leaf buffers there too: 81 copies
# and 137 of their buffers took one 17 by 15 um spot from 58% to 83% cells, and the router
# could not clear it after the kit-update ECO. A new cell in an 8 um bin over 70% of its room
# goes to the nearest bin within 24 um with room for it.
proc names_now {} {
  return [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]
}

proc spread_new {before what} {
  set known [dict create]
  foreach name $before {
    dict set known $name 1
  }
  set new {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $known [$inst getName]]} {
      lappend new $inst
    }
  }
  lassign [spread_cells $new 8 0.70 24] moved stuck
  puts "Spread $what: moved $moved of [llength $new] new cells, $stuck left for want of room"
}
set names_at_start [names_now]

# Give each load of a tie cell a tie cell of its own
# One TIELO in u_rebuild drives 128 buffers over the whole core height and misses the slew
# limit at 485 ps.
repair_tie_fanout -separation 1 [get_lib_pins */TIELOx1_ASAP7_75t_R/L]
repair_tie_fanout -separation 1 [get_lib_pins */TIEHIx1_ASAP7_75t_R/H]

# Split wide gated groups
# The tree builder puts three buffer levels under a gate whose flops span more than about
# 80 um (half the perimeter of their box), or more than 110 um for up to 32 flops, which
# misses the 90 ps of gate and leaf. The flops of a gate over 70 um are halved along the
# longer side until each part fits, and each part but the first gets a copy of the gate at
# its centre, on the same enable and scan enable. The copy and its net are made in odb,
# because connect_pin does not find a net made by make_net (STA-0143). The split comes
# ahead of the repair below, which buffers the enables for their new loads.
proc pin_name {term} {
  return [[$term getInst] getName]/[[$term getMTerm] getName]
}

proc location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_sinks {sinks} {
  global units
  set xs [lmap sink $sinks {lindex [location $sink] 0}]
  set ys [lmap sink $sinks {lindex [location $sink] 1}]
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($units)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
  set span [expr {$width + $height}]
  if {$span <= 70 || ([llength $sinks] <= 32 && $span <= 110)} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index 0 [lmap sink $sinks {list [lindex [location $sink] $axis] $sink}]]
  set half [expr {[llength $sorted] / 2}]
  set lower [lmap entry [lrange $sorted 0 $half-1] {lindex $entry 1}]
  set upper [lmap entry [lrange $sorted $half end] {lindex $entry 1}]
  return [concat [split_sinks $lower] [split_sinks $upper]]
}

# Find the activity gate on the port's net
set clock_net [[$block findBTerm clk] getNet]
set activity_gate [activity_gate]
set root_net [[$activity_gate findITerm GCLK] getNet]
puts "Activity gate [$activity_gate getName] ([[$activity_gate getMaster] getName]) drives [$root_net getName]"

set copies 0
foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {![string match ICG* [$master getName]]} continue
  if {[[$gate findITerm CLK] getNet] ne $root_net} continue
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach term [$gated_net getITerms] {
    if {[$term isInputSignal]} {
      lappend sinks $term
    }
  }
  set parts [split_sinks $sinks]
  if {[llength $parts] == 1} continue
  puts "Splitting [$gate getName] with [llength $sinks] flops into [llength $parts] parts"
  foreach part [lrange $parts 1 end] {
    set name gate_copy_$copies
    set net_name gate_copy_clk_$copies
    set copy [odb::dbInst_create $block $master $name]
    odb::dbNet_create $block $net_name
    foreach pin {CLK ENA SE} {
      connect_pin [[[$gate findITerm $pin] getNet] getName] [get_pins $name/$pin]
    }
    connect_pin $net_name [get_pins $name/GCLK]
    foreach sink $part {
      set pin [[$sink getInst] getName]/[[$sink getMTerm] getName]
      disconnect_pin [$gated_net getName] [get_pins $pin]
      connect_pin $net_name [get_pins $pin]
    }
    set xs [lmap sink $part {lindex [location $sink] 0}]
    set ys [lmap sink $part {lindex [location $sink] 1}]
    $copy setLocation [expr {int([mean $xs])}] [expr {int([mean $ys])}]
    $copy setPlacementStatus PLACED
    incr copies
  }
}
puts "Added $copies gate copies"

# Buffer the scan enable and the gate enables
# Repair passes over a net held constant by case analysis, so the case is lifted while it runs.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# Place the activity gate at the centre of the core
# The clock pin sits at the centre of the south edge, so the pin reaches the gate in a straight
# run north, and the gate is the trunk's first branch point.
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
$activity_gate setLocation $centre_x $centre_y
$activity_gate setPlacementStatus PLACED

# Take the macros and the flops without a leaf gate off their clock nets
# Left on them, the macros and the ungated flops would load the trunk unevenly. All are hung
# on the finished tree instead, the free-running group ahead of the activity gate and the
# rest behind it. The timer's own commands make the edit, because edits made in odb alone
# leave its graph stale.
set macro_clocks {}
set ungated_clocks {}
set free_clocks {}
foreach {net kind} [list $root_net ungated $clock_net free] {
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![$term isInputSignal]} continue
    if {[[$inst getMaster] isBlock]} {
      lappend macro_clocks $term
    } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend ${kind}_clocks $term
    } else {
      continue
    }
    disconnect_pin [$net getName] [get_pins [pin_name $term]]
  }
}
puts "Took [llength $macro_clocks] macros, [llength $ungated_clocks] ungated flops and [llength $free_clocks] free-running flops off the tree"

# Build the leaf trees and the tree of HCLK
# The builder starts from each leaf gate's output and from the port of HCLK, so the trunk above
# the leaf gates stays the designed one below. A net behind a clock gate gets a tree only when
# it is listed, so the gates of HCLK are listed too.
set hclk_net [[$block findBTerm HCLK] getNet]
set leaf_nets {}
set leaf_gates {}
set hclk_gates 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || $gate eq $activity_gate} continue
  set clock [[$gate findITerm CLK] getNet]
  if {$clock eq $root_net} {
    lappend leaf_gates $gate
    lappend leaf_nets [[$gate findITerm GCLK] getNet]
  } elseif {$clock eq $hclk_net} {
    lappend leaf_nets [[$gate findITerm GCLK] getNet]
    incr hclk_gates
  }
}
set leaf_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
unset_dont_use [get_lib_cells $leaf_buffers]
# The names go over as plain words, because a Tcl list would brace the escaped ones.
clock_tree_synthesis -clk_nets [join [lmap net [concat [list $hclk_net] $leaf_nets] {$net getName}] " "] \
  -root_buf BUFx12_ASAP7_75t_SL -buf_list $leaf_buffers -sink_clustering_enable
puts "Built [llength $leaf_nets] leaf trees, $hclk_gates of them on HCLK, and the tree of HCLK"
spread_new $names_at_start "the gate copies, enable buffers and leaf trees"
set names_at_leaves [names_now]

# Cut a set of points in halves until each part holds at most the limit
# Each point is a list of x, y and a payload. The cut runs across the longer side.
proc bisect {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 $half-1] $limit] [bisect [lrange $sorted $half end] $limit]]
}

proc centre {points} {
  return [list [expr {int([mean [lmap point $points {lindex $point 0}]])}] \
    [expr {int([mean [lmap point $points {lindex $point 1}]])}]]
}

# Drive a group of pins from a new buffer at their centre
proc drive_group {cell name points} {
  global block
  lassign [centre $points] x y
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  odb::dbNet_create $block ${name}_net
  connect_pin ${name}_net [get_pins $name/Y]
  foreach point $points {
    set term [lindex $point 2]
    set net [$term getNet]
    if {$net ne "NULL"} {
      disconnect_pin [$net getName] [get_pins [pin_name $term]]
    }
    connect_pin ${name}_net [get_pins [pin_name $term]]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$block findNet ${name}_net] setSigType CLOCK
  return [list $x $y [$inst findITerm A]]
}

# Build the trunk from the activity gate to the leaf gates
# Taps of at most 24 leaf gates each sit at their gates' centre, and branches of at most eight
# taps at the taps' centre, so every gate is three buffers and the activity gate from the pin.
# The trunk buffers are SLVT, the only SLVT in the tree, because the trunk takes most of the
# insertion budget.
set gate_points {}
foreach term [$root_net getITerms] {
  if {![$term isInputSignal]} continue
  lappend gate_points [list {*}[location $term] $term]
}
set trunk_cell BUFx24_ASAP7_75t_SL
unset_dont_use [get_lib_cells $trunk_cell]

# Take the activity gate to SLVT
# It carries the whole tree, and at RVT it took 78 ps of the 50 ps that the pin and the gate get.
$activity_gate swapMaster [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
set taps {}
set index 0
foreach part [bisect $gate_points 24] {
  lappend taps [drive_group $trunk_cell trunk_tap_$index $part]
  incr index
}
set branches {}
set index 0
foreach part [bisect $taps 8] {
  lappend branches [drive_group $trunk_cell trunk_branch_$index $part]
  incr index
}
foreach branch $branches {
  connect_pin [$root_net getName] [get_pins [pin_name [lindex $branch 2]]]
}
puts "Trunk of [llength $branches] branches and [llength $taps] taps over [llength $gate_points] leaf gates"

# Drive the trunk from a strong buffer at the port
# Left to the port's driving cell, the 90 um of wire to the activity gate takes about 40 ps.
# Halfway to the gate the buffer did worse, since the port's cell then drives half the run.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $units}]
set port_y [expr {[$core yMin] / double($units) + 1}]
estimate_parasitics -placement
insert_buffer -buffer_cell $trunk_cell -net clk -location [list $port_x $port_y] \
  -buffer_name clk_port_buffer -net_name clk_port

# Propagate the clocks
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance the leaf gates
# The builder balances each leaf tree on its own, from none to two buffer levels, so a gate's
# latest flop trails its clock pin by 35 to 123 ps. Gates whose flops arrive early get delay
# buffers ahead of their clock pin, about 20 ps each, up to the latest flops less 10 ps.
proc leaf_latest {} {
  sta::worst_slack_cmd max
  set latest [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm CLK] getNet] eq "NULL"} continue
    set gate [clock_gate [$inst findITerm CLK]]
    if {$gate eq ""} continue
    set arrival [clock_arrival [$inst getName]/CLK]
    if {$arrival eq ""} continue
    if {![dict exists $latest $gate] || $arrival > [dict get $latest $gate]} {
      dict set latest $gate $arrival
    }
  }
  return $latest
}
set delay_cell BUFx2_ASAP7_75t_L
unset_dont_use [get_lib_cells $delay_cell]
set latest [leaf_latest]
set target [expr {[tcl::mathfunc::max {*}[dict values $latest]] - 10}]
set added 0
dict for {gate arrival} $latest {
  if {$gate eq $activity_gate} continue
  set count [expr {int(($target - $arrival) / 20.0)}]
  lassign [$gate getLocation] x y
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [$gate getName]/CLK] \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name balance_$added -net_name balance_net_$added
    incr added
  }
}
estimate_parasitics -placement
puts [format "Balanced the leaf gates with %d delay buffers toward %.1f ps" $added $target]

# Find the nets of the ungated clk tree
# Each is listed with its driver's location and arrival, as a place to hang a sink.
proc find_taps {{gated 1}} {
  global block activity_gate
  sta::worst_slack_cmd max
  set taps {}
  if {$gated} {
    set nets [list [[$activity_gate findITerm GCLK] getNet]]
  } else {
    set nets [list [[$block findBTerm clk] getNet]]
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ![string match hang_* [[$driver getInst] getName]]} {
      set name [[$driver getInst] getName]/[[$driver getMTerm] getName]
      lappend taps [list $net {*}[[$driver getInst] getLocation] [clock_arrival $name]]
    }
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]] &&
          ![string match hang_* [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $taps
}

# Return the tap whose arrival best lands a sink at the target
# The sink's own buffers start at the tap's driver. Their delay is taken as a base, learnt
# from the last measurement, plus the wire to the sink as an RC line on M5. Near taps are
# preferred, at 0.05 ps/um. The line model reads long runs short, and the base learnt from one
# drove a macro to the root net, 43 ps late, so the base stays within half and twice its start,
# and a sink behind the activity gate takes a tap over 80 um away only when no other is near.
# The free-running group has only the chain's taps, so it takes any.
proc best_tap {taps term target base {reach 80}} {
  global units
  lassign [location $term] x y
  set best ""
  set best_cost inf
  set near {}
  foreach tap $taps {
    lassign $tap net tap_x tap_y
    if {(abs($tap_x - $x) + abs($tap_y - $y)) / double($units) <= $reach} {
      lappend near $tap
    }
  }
  if {[llength $near]} {
    set taps $near
  }
  foreach tap $taps {
    lassign $tap net tap_x tap_y arrival
    set length [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($units)}]
    set estimate [expr {$arrival + $base + 0.0017 * $length * $length}]
    set cost [expr {abs($estimate - $target) + 0.05 * $length}]
    if {$cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  return $best
}

proc wire_term {tap term} {
  global units
  lassign $tap net tap_x tap_y
  lassign [location $term] x y
  set length [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($units)}]
  return [expr {0.0017 * $length * $length}]
}

# Return the first of the buffers that a sink was hung behind
proc first_buffer {term} {
  set inst [[[$term getNet] getFirstOutput] getInst]
  while 1 {
    set upstream [[[$inst findITerm A] getNet] getFirstOutput]
    if {$upstream eq "NULL" || ![string match hang_* [[$upstream getInst] getName]]} {
      return $inst
    }
    set inst [$upstream getInst]
  }
}

# Move the first buffer of a sink to a tap's driver and take its input from there
proc move_first {term tap} {
  set first [first_buffer $term]
  disconnect_pin [[[$first findITerm A] getNet] getName] [get_pins [$first getName]/A]
  connect_pin [[lindex $tap 0] getName] [get_pins [$first getName]/A]
  $first setLocation [lindex $tap 1] [lindex $tap 2]
}

# Hang sinks on the ungated tree, each behind buffers of its own
# The first buffer sits at the tap and the others next to the sink. All pins are connected
# before the buffers go in, with parasitics estimated in between, or insert_buffer stops on
# a stale state (EST-0104).
proc hang_sinks {terms target cells base prefix {gated 1}} {
  global units
  set taps [find_taps $gated]
  set reach [expr {$gated ? 80 : 1e9}]
  set chosen {}
  foreach term $terms {
    set tap [best_tap $taps $term $target $base $reach]
    dict set chosen $term $tap
    connect_pin [[lindex $tap 0] getName] [get_pins [pin_name $term]]
  }
  estimate_parasitics -placement
  set level 0
  foreach cell $cells {
    set index 0
    foreach term $terms {
      if {$level == 0} {
        lassign [dict get $chosen $term] net x y
      } else {
        lassign [location $term] x y
      }
      insert_buffer -buffer_cell $cell -load_pins [get_pins [pin_name $term]] \
        -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
        -buffer_name ${prefix}_${level}_$index -net_name ${prefix}_${level}_net_$index
      [$term getNet] setSigType CLOCK
      incr index
    }
    estimate_parasitics -placement
    incr level
  }

  # Move each sink that missed its target to a better tap
  # The estimate can swing a sink between two taps, so after the last move each sink goes
  # back to the best tap that it has tried.
  set best {}
  foreach round {1 2 3 4} {
    set moved 0
    sta::worst_slack_cmd max
    foreach term $terms {
      set old [dict get $chosen $term]
      set arrival [clock_arrival [pin_name $term]]
      set error [expr {$arrival - $target}]
      if {![dict exists $best $term] || abs($error) < abs([lindex [dict get $best $term] 1])} {
        dict set best $term [list $old $error]
      }
      if {abs($error) <= 5 || $round == 4} continue
      set learnt [expr {$arrival - [lindex $old 3] - [wire_term $old $term]}]
      set learnt [expr {min(max($learnt, 0.5 * $base), 2.0 * $base)}]
      set tap [best_tap $taps $term $target $learnt $reach]
      if {$tap eq $old} continue
      move_first $term $tap
      dict set chosen $term $tap
      incr moved
    }
    if {$round < 4} {
      estimate_parasitics -placement
      puts "Round $round moved $moved of [llength $terms] sinks"
    }
  }
  foreach term $terms {
    lassign [dict get $best $term] tap error
    if {$tap ne [dict get $chosen $term]} {
      move_first $term $tap
      dict set chosen $term $tap
    }
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  foreach term $terms {
    puts [format "Hung %s on %s, %.1f ps from the target" [pin_name $term] \
      [[lindex [dict get $chosen $term] 0] getName] [expr {[clock_arrival [pin_name $term]] - $target}]]
  }
}

# Hang the ungated flops level with the gated flops
# Two buffers give about the delay of a clock gate and its leaf net.
set hang_cells {BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L}
unset_dont_use [get_lib_cells $hang_cells]
set groups [measure_tree]
set flop_mean [mean [dict get $groups gated]]
hang_sinks $ungated_clocks $flop_mean $hang_cells 70 hang_flop

# Hang the free-running group level with the gated flops
# Ahead of the activity gate the only net is the one from the port buffer, so a chain of
# buffers beside the gate makes up the trunk's delay, and each stage of it is a tap.
foreach term [[[$block findBTerm clk] getNet] getITerms] {
  if {[string match BUF* [[[$term getInst] getMaster] getName]]} {
    set chain_net [[[$term getInst] findITerm Y] getNet]
  }
}
lassign [$activity_gate getLocation] chain_x chain_y
for {set stage 0} {$stage < 12} {incr stage} {
  set name free_chain_$stage
  odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name
  odb::dbNet_create $block ${name}_net
  connect_pin [$chain_net getName] [get_pins $name/A]
  connect_pin ${name}_net [get_pins $name/Y]
  [$block findInst $name] setLocation $chain_x [expr {$chain_y + ($stage + 1) * $units}]
  [$block findInst $name] setPlacementStatus PLACED
  set chain_net [$block findNet ${name}_net]
  $chain_net setSigType CLOCK
}
estimate_parasitics -placement
hang_sinks $free_clocks $flop_mean $hang_cells 70 hang_free 0

# Hang the macros early
# The target is 20 ps ahead of the mean flop, in the middle of the 40 ps that a macro may be
# early. A second buffer beside each macro keeps its clock pin's slew low, since one buffer at
# the tap left OB1's pin at 226 ps behind 60 um of wire.
hang_sinks $macro_clocks [expr {$flop_mean - 20}] {BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L} 55 hang_macro
set_dont_use [get_lib_cells [concat $leaf_buffers $delay_cell $hang_cells $trunk_cell]]
spread_new $names_at_leaves "the trunk, delay and hang buffers"

# Time against the tree
# The SDC is read once more, now that the tree is built, for the port budgets at the mean
# arrival. The sinks were hung first, because OpenSTA can't replace an input delay whose
# reference pin has moved.
set ::clock_tree_built 1
read_constraints constraints/func.sdc
estimate_parasitics -placement
report_tree
puts "Tree built in [expr {[clock seconds] - $start}] s"
report_worst_slack -max
report_tns -max

# Repair setup at the slow corner
# SLVT is offered as in the repair after placement. The repair is bounded to keep the stage
# near half an hour.
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
foreach pattern $::env(DONT_USE_CELLS) {
  set_dont_use [get_lib_cells $pattern]
}
set repair_start [clock seconds]
repair_timing -setup -repair_tns 10 -max_passes 10 -skip_last_gasp
puts "Setup repair took [expr {[clock seconds] - $repair_start}] s"

# Legalize
detailed_placement
check_placement -verbose
check_macros

# Report timing and density at the slow corner
estimate_parasitics -placement
dense_bins 8 0.75
report_tree
report_worst_slack -max
report_tns -max
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout}
report_vt_share
report_design_area
puts "Stage took [expr {[clock seconds] - $start}] s"
save_stage 4_1_cts

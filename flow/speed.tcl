# Giske-TAS threshold speed-up on a routed database
#
# The repairs before a route time the nets that they create on estimates, so a buffer can land
# on a long net that it cannot drive, and after the route the slow corner misses setup and slew
# on such nets. This stage lowers the threshold of the cells on each failing setup path and of
# the drivers of each net over the slew limit, to SLVT. A threshold swap keeps the footprint,
# the pins and every wire, so the route and its SPEF stay valid and nothing is routed again.
# Swaps that make a hold endpoint at either corner end below its starting slack or zero,
# whichever is lower, are undone. Hold misses that remain then get cells on their paths raised
# by one threshold step where setup allows, and those with no data cell to raise get a step on
# a clock cell that only one side of the path passes (flow/hold_steps.tcl). Last, threshold
# steps on clock cells trim the spread of clk. No step touches the clock cells of the register
# that the port budgets are read at; the budgets are read again, and hold mended on them, in the
# next stage (flow/hold_fix.tcl). It runs after the routed repair's second route (5_4_speed) and
# after the kit-update ECO's (7_kit_eco_speed).
#
# Environment: SPEED_FROM (stage read), SPEED_SPEF (its SPEF), SPEED_TO (stage written) and
# BANNED_CELLS (masters that must not appear; "none" before the kit update, which bans none).
source flow/stage.tcl
source flow/corners.tcl
source flow/eco_lib.tcl
source flow/vt_recover.tcl
source flow/clock_repair.tcl
source flow/hold_steps.tcl
source flow/budgets.tcl
set stage_start [clock seconds]
open_routed_stage SPEED
lassign [banned_masters] banned barred
report_slacks "Before the speed-up"

# Setup margin, as in the threshold recovery that follows
set margin 10.0

set clock [clock_cells]
set original [dict create]

# Swap one cell to SLVT, unless it carries a clock, is a macro or a clock gate, or its SLVT
# master is barred. Returns 1 on a swap.
proc speed_cell {name} {
  global clock original barred
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [dict exists $clock $name] || [$inst isDoNotTouch]} {
    return 0
  }
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE" || [string match ICG* $master] ||
      ![regexp {^(.+_ASAP7_75t_)(R|L)$} $master -> base]} {
    return 0
  }
  set faster ${base}SL
  if {[dict exists $barred $faster] || [[ord::get_db] findMaster $faster] eq "NULL"} {
    return 0
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $faster]} {
      return 0
    }
  }
  if {![dict exists $original $name]} {
    dict set original $name $master
  }
  swap_master $name $faster
  return 1
}

# Return the cells on the worst path of each endpoint found by find_timing_paths
proc path_cells {args} {
  set cells [dict create]
  foreach end [find_timing_paths {*}$args -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  return [dict keys $cells]
}

# Return the drivers of the nets whose pins are over the slew limit at the slow corner
proc slew_drivers {} {
  set drivers [dict create]
  foreach name [dict keys [slew_violators]] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  return [dict keys $drivers]
}

set hold_before [dict create]
foreach corner {slow fast} {
  dict set hold_before $corner [endpoint_slacks min $corner 50.0]
}
set slew_before [sta::max_slew_violation_count]

# Speed up in rounds until no failing path or slew driver has a cell left to change
for {set round 1} {$round <= 10} {incr round} {
  set swapped 0
  foreach name [concat [path_cells -path_delay max -scenes slow -slack_max $margin] [slew_drivers]] {
    incr swapped [speed_cell $name]
  }
  puts [format "Speed-up round %d: %d cells to SLVT, setup %.1f ps at the slow corner, %d slew violations" \
    $round $swapped [corner_slack max slow] [sta::max_slew_violation_count]]
  if {!$swapped} break
}

# Return the cells of each hold path at a corner that ends below its start or zero
# The cells are listed before any swap, because a path found before a swap is stale after it
# and reading its points stopped the stage (signal 11).
proc worse_path_cells {corner starts} {
  set lists {}
  foreach end [find_timing_paths -path_delay min -scenes $corner -slack_max 50.0 -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_full_name [[$end vertex] pin]]
    set slack [sta::time_sta_ui [$end slack]]
    set start [expr {[dict exists $starts $pin] ? min(0.0, [dict get $starts $pin]) : 0.0}]
    if {$slack >= $start - 0.01} continue
    lappend lists [path_point_cells $end]
  }
  return $lists
}

# Undo the swaps on hold paths that end worse than they started
for {set round 1} {$round <= 5} {incr round} {
  set undone 0
  foreach corner {slow fast} {
    set starts [dict get $hold_before $corner]
    foreach cells [worse_path_cells $corner $starts] {
      foreach name $cells {
        set inst [[ord::get_db_block] findInst $name]
        if {[dict exists $original $name] && [[$inst getMaster] getName] ne [dict get $original $name]} {
          swap_master $name [dict get $original $name]
          incr undone
        }
      }
    }
  }
  puts "Hold round $round: $undone swaps undone"
  if {!$undone} break
}

# Hold misses left: data cells one threshold step slower, then clock cells one step
set slowed [dict create]
set clock_stepped [dict create]
set reference_cells [reference_clock_cells]
set arrivals [sink_arrivals]
raise_hold_paths
step_clock_for_hold

# Trim the skew of clk by threshold steps on clock cells
# Each route of the same tree moved the arrival of some gates by 20 to 40 ps, so the tree is
# trimmed on the wires that it ends with. The latest sink's clock cells are tried one step
# faster and the earliest sink's one step slower, nearest the sink first. A step stays only if
# it moves its own sinks toward the middle (the latest of them earlier, or the earliest later),
# the spread of all flop and macro arrivals at the slow corner does not grow, and the guards of
# the step above hold: setup keeps its margin, no new hold miss, no driven pin newly over 55 ps.
# Where two groups share the latest arrival, the first step leaves the spread as it was and the
# second shrinks it.
proc try_skew_step {name step arrivals} {
  global margin barred skew_refusal reference_cells
  if {[dict exists $reference_cells $name]} {
    set skew_refusal "$name: clock cell of a port budget's reference register"
    return ""
  }
  set inst [[ord::get_db_block] findInst $name]
  set master [[$inst getMaster] getName]
  if {![regexp {^((?:BUF|INV|HB|ICG)\w+_ASAP7_75t_)(SL|L|R)$} $master -> base threshold] ||
      ![dict exists $step $threshold]} {
    set skew_refusal "$name: no step from $master"
    return ""
  }
  set other $base[dict get $step $threshold]
  if {[[ord::get_db] findMaster $other] eq "NULL" || [dict exists $barred $other]} {
    set skew_refusal "$name: no master $other"
    return ""
  }
  lassign [arrival_range $arrivals] low high
  lassign [hold_misses] sum_before ends_before
  set setup_before [corner_slack max slow]
  set slews_before [driven_slews $name]
  set cone [cone_sinks $name]
  set cone_before [cone_range $arrivals $cone]
  swap_master $name $other
  set trial [stepped_arrivals $arrivals $cone]
  lassign [arrival_range $trial] new_low new_high
  set cone_after [cone_range $trial $cone]
  lassign [hold_misses] sum_after ends_after
  set faster [expr {[lindex $cone_after 1] < [lindex $cone_before 1] - 0.1}]
  set slower [expr {[lindex $cone_after 0] > [lindex $cone_before 0] + 0.1}]
  set refusal ""
  if {!(($step eq $::faster_step && $faster) || ($step eq $::clock_slower_step && $slower))} {
    set refusal "its sinks do not move toward the middle"
  } elseif {$new_high - $new_low > $high - $low + 0.01} {
    set refusal [format "spread %.1f to %.1f ps" [expr {$high - $low}] [expr {$new_high - $new_low}]]
  } elseif {[corner_slack max slow] < min($margin, $setup_before) - 0.01} {
    set refusal [format "setup %.1f ps" [corner_slack max slow]]
  }
  foreach key [dict keys $ends_after] {
    if {$refusal eq "" && ![dict exists $ends_before $key]} {
      set refusal "new hold miss at [lindex $key 1]"
    }
  }
  dict for {pin slew} [driven_slews $name] {
    set old [expr {[dict exists $slews_before $pin] ? [dict get $slews_before $pin] : 0.0}]
    if {$refusal eq "" && $slew > 55.0 && $slew > $old + 0.5} {
      set refusal [format "%s at %.1f ps of slew" $pin $slew]
    }
  }
  if {$refusal ne ""} {
    set skew_refusal "$name to $other: $refusal"
    swap_master $name $master
    return ""
  }
  puts [format "  %s %s to %s: spread %.1f to %.1f ps" $name $master $other [expr {$high - $low}] [expr {$new_high - $new_low}]]
  return $trial
}

set activity_gate [activity_gate]
set arrivals [sink_arrivals]
lassign [arrival_range $arrivals] low high
puts [format "Skew trim: %d sinks from %.1f to %.1f ps, spread %.1f ps" [dict size $arrivals] $low $high [expr {$high - $low}]]
set skew_stepped [dict create]
set skew_refusal ""
set tried [dict create]
for {set round 1} {$round <= 400} {incr round} {
  set stepped 0
  set order [lsort -real -index 1 [lmap {pin arrival} $arrivals {list $pin $arrival}]]
  foreach {side step} [list [lindex $order end 0] $faster_step [lindex $order 0 0] $clock_slower_step] {
    foreach cell [clock_chain $side] {
      if {$cell eq [$activity_gate getName] || [string match clk_port_buffer* $cell] ||
          [dict exists $tried [list $cell $step]]} continue
      set trial [try_skew_step $cell $step $arrivals]
      if {$trial eq ""} {
        dict set tried [list $cell $step] 1
        puts "  refused $skew_refusal"
        continue
      }
      set arrivals $trial
      if {![dict exists $skew_stepped $cell]} {
        dict set skew_stepped $cell [[[[ord::get_db_block] findInst $cell] getMaster] getName]
      }
      incr stepped
      break
    }
  }
  if {!$stepped} break
}
if {$round > 400} {
  puts "Skew trim stopped at its limit of 400 rounds"
}
set arrivals [sink_arrivals]
lassign [arrival_range $arrivals] low high
puts [format "Skew trim stepped %d clock cells in %d rounds: sinks from %.1f to %.1f ps, spread %.1f ps; hold %.1f ps slow and %.1f ps fast, setup %.1f ps" \
  [dict size $skew_stepped] [expr {min($round, 400)}] $low $high [expr {$high - $low}] [corner_slack min slow] [corner_slack min fast] [corner_slack max slow]]

set changed 0
dict for {name master} $original {
  if {[[[[ord::get_db_block] findInst $name] getMaster] getName] ne $master} {
    incr changed
  }
}
puts "Speed-up changed $changed cells to SLVT; slew violations at the slow corner $slew_before before, [sta::max_slew_violation_count] after"
report_slacks "After the speed-up"
report_worst_paths
check_banned_cells $banned
save_stage $::env(SPEED_TO)
report_vt_share
puts "Stage took [expr {[clock seconds] - $stage_start}] s"

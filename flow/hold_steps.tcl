# Threshold steps for hold on a routed database
# The caller sets margin, clock, barred, slowed, clock_stepped and arrivals (clk arrival of each
# sink at SS) as globals.

# Port budgets and clock changes
# The constraints place each port's budget at the clk arrival of one register, the one nearest
# the mean arrival when they are read (flow/budgets.tcl). A clock step on that register's clock
# cells moves every budget inside the session, while a new session, as the sign-off does, picks
# the register nearest the new mean. So the steps leave the reference registers' clock cells
# alone, and the next stage reads the budgets again and mends hold on them (flow/hold_fix.tcl).
proc reference_clock_cells {} {
  set cells [dict create]
  foreach key [array names ::clock_arrival::chosen] {
    set label [join [lrange [split $key ,] 1 end] ,]
    set chain [clock_chain $label]
    if {![llength $chain]} {
      error "No clock cells found ahead of the reference register pin $label"
    }
    puts "Port budgets at $label, whose clock cells stay as they are: [join $chain {, }]"
    foreach name $chain {
      dict set cells $name 1
    }
  }
  if {![dict size $cells]} {
    error "The constraints chose no reference register for the port budgets"
  }
  return $cells
}

# Return the cells of a path's points, ports left out
proc path_point_cells {end} {
  set cells {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    lappend cells [get_full_name [get_cells -of_objects $pin]]
  }
  return $cells
}

# Slow down cells on hold paths that miss
# A hold miss that the route leaves, such as a scan path from one flop's output to the next
# flop's scan input, is mended by raising the threshold of a cell on its data path by one step
# (SLVT to LVT, LVT to RVT). A cell is raised only where the worst setup path through it keeps
# the margin afterwards, and a raise that takes setup at the slow corner below the margin, or
# below its value before, is undone.
set slower_step {SL L L R}
proc setup_through {name} {
  set worst inf
  foreach pin [get_pins -quiet $name/* -filter "direction==output"] {
    foreach path [find_timing_paths -path_delay max -scenes slow -through $pin -group_path_count 1] {
      set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
    }
  }
  return $worst
}
proc slow_cell {name} {
  global clock slower_step slowed margin barred
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [dict exists $clock $name] || [$inst isDoNotTouch]} {
    return 0
  }
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE" || [string match ICG* $master] ||
      ![regexp {^(.+_ASAP7_75t_)(SL|L)$} $master -> base threshold]} {
    return 0
  }
  set slower $base[dict get $slower_step $threshold]
  if {[[ord::get_db] findMaster $slower] eq "NULL" || [dict exists $barred $slower] ||
      [setup_through $name] < 2.0 * $margin} {
    return 0
  }
  swap_master $name $slower
  if {[setup_through $name] < $margin} {
    swap_master $name $master
    return 0
  }
  if {![dict exists $slowed $name]} {
    dict set slowed $name $master
  }
  return 1
}
proc raise_hold_paths {} {
  global slowed margin
  set setup_before [corner_slack max slow]
  set raised_before $slowed
  for {set round 1} {$round <= 5} {incr round} {
    set raised 0
    set missed 0
    foreach corner {fast slow} {
      set lists [lmap end [find_timing_paths -path_delay min -scenes $corner -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1] {
        path_point_cells $end
      }]
      foreach cells $lists {
        incr missed
        foreach name $cells {
          if {[slow_cell $name]} {
            incr raised
            break
          }
        }
      }
    }
    puts [format "Hold step round %d: %d endpoints below zero, %d cells one threshold step up; hold %.1f ps slow and %.1f ps fast, setup %.1f ps" \
      $round $missed $raised [corner_slack min slow] [corner_slack min fast] [corner_slack max slow]]
    if {!$raised} break
  }
  if {[corner_slack max slow] < min($margin, $setup_before) - 0.01} {
    set undone 0
    dict for {name master} $slowed {
      if {![dict exists $raised_before $name]} {
        swap_master $name $master
        incr undone
      }
    }
    puts "Setup went below [format %.1f [expr {min($margin, $setup_before)}]] ps after the hold step: its $undone changes are undone"
    set slowed $raised_before
  }
  puts "Hold step raised the threshold of [expr {[dict size $slowed] - [dict size $raised_before]}] cells"
}

# Threshold step on clock cells for hold misses that the data side cannot mend
# A scan path from one flop's output straight to the next flop's scan input has no data cell to
# slow down, and it misses hold where the capturing flop's clock arrives later than the
# launching flop's. Such a miss is mended by a threshold step on a clock cell that only one side
# of the path passes: one step faster on the capturing side, one step slower on the launching
# side, nearest to the flops first. A step stays only if the sum of the hold misses at both
# corners shrinks, the worst miss at neither corner grows, setup at the slow corner keeps the
# lower of the margin and its value before the step, no pin that the cell drives gets over
# 55 ps of slew (the tree's target under the 60 ps limit at TT) beyond what it had, and the
# spread of the sinks' clk arrivals at SS stays within the larger of its value before and
# 79 ps (1 ps under the skew target). An endpoint may start to miss where the sum shrinks: a
# guard against any new miss left 17 misses at FF in a trial on the tree-repair run's routed
# repair, most of whose steps were refused for a new miss of a few ps elsewhere. Each step that
# stays shrinks the sum, so the rounds cannot cycle. A round steps at most one cell for each
# miss, and the rounds stop when none steps or after 15.
set faster_step {R L L SL}
set clock_slower_step {SL L L R}
set spread_cap 79.0
# Clock cells from the clock pin of a pin's flop back to the clock port, the flop's nearest
# first; the flop is found through the timer, since the database spells names with brackets
# without the timer's escapes
proc clock_chain {pin} {
  set chain {}
  set cells [get_cells -quiet -of_objects [get_pins -quiet $pin]]
  if {![llength $cells]} {
    return $chain
  }
  set inst [sta::sta_to_db_inst $cells]
  if {$inst eq "NULL"} {
    return $chain
  }
  set term [$inst findITerm CLK]
  if {$term eq "NULL"} {
    set term [$inst findITerm clk]
  }
  if {$term eq "NULL"} {
    return $chain
  }
  set net [$term getNet]
  while {$net ne "NULL" && [llength $chain] < 40} {
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
        break
      }
    }
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    lappend chain [$cell getName]
    set net NULL
    foreach term [$cell getITerms] {
      if {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK}} {
        set net [$term getNet]
        break
      }
    }
  }
  return $chain
}
# The failing hold endpoints at both corners and the sum of their slacks
proc hold_misses {} {
  set ends [dict create]
  set sum 0.0
  foreach corner {fast slow} {
    foreach end [find_timing_paths -path_delay min -scenes $corner -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1] {
      set slack [sta::time_sta_ui [$end slack]]
      set sum [expr {$sum + $slack}]
      dict set ends [list $corner [get_full_name [[$end vertex] pin]]] [list $slack [get_full_name [get_property $end startpoint]]]
    }
  }
  return [list $sum $ends]
}
proc driven_slews {name} {
  set slews [dict create]
  foreach output [get_pins -quiet $name/* -filter "direction==output"] {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction==input"] {
      set slew [get_property $pin slew_max]
      if {$slew ne ""} {
        dict set slews [get_full_name $pin] $slew
      }
    }
  }
  return $slews
}

# Return the flop and macro clock pins below a clock cell, by their database names
proc cone_sinks {name} {
  set inst [[ord::get_db_block] findInst $name]
  set sinks {}
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      lappend nets [$term getNet]
    }
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set master [[$term getInst] getMaster]
      if {[$master isBlock] || [string match SDFH* [$master getName]]} {
        lappend sinks [term_name $term]
      } elseif {[regexp {^(BUF|INV|HB|ICG)} [$master getName]]} {
        foreach output [[$term getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

proc arrival_range {arrivals} {
  set values [dict values $arrivals]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc cone_range {arrivals cone} {
  set values {}
  foreach sink $cone {
    if {[dict exists $arrivals $sink]} {
      lappend values [dict get $arrivals $sink]
    }
  }
  if {![llength $values]} {
    return {inf -inf}
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Return the sink arrivals after a clock step, with the cell's cone timed again
proc stepped_arrivals {arrivals cone} {
  sta::worst_slack_cmd max
  foreach sink $cone {
    set arrival [clock_arrival $sink]
    if {$arrival ne ""} {
      dict set arrivals $sink $arrival
    }
  }
  return $arrivals
}

# The worst slack of the hold misses at a corner, 0 where none misses
proc worst_miss {ends corner} {
  set worst 0.0
  dict for {key value} $ends {
    if {[lindex $key 0] eq $corner} {
      set worst [expr {min($worst, [lindex $value 0])}]
    }
  }
  return $worst
}

# A refused step leaves its reason in clock_refusal.
proc try_clock_step {name step} {
  global clock_stepped margin barred reference_cells arrivals spread_cap clock_refusal
  if {[dict exists $reference_cells $name]} {
    set clock_refusal "$name: reference register's clock cell"
    return 0
  }
  set inst [[ord::get_db_block] findInst $name]
  set master [[$inst getMaster] getName]
  if {![regexp {^((?:BUF|INV|HB|ICG)\w+_ASAP7_75t_)(SL|L|R)$} $master -> base threshold] ||
      ![dict exists $step $threshold]} {
    set clock_refusal "$name: no step from $master"
    return 0
  }
  set other $base[dict get $step $threshold]
  if {[[ord::get_db] findMaster $other] eq "NULL" || [dict exists $barred $other]} {
    set clock_refusal "$name: no master $other"
    return 0
  }
  lassign [hold_misses] sum_before ends_before
  set setup_before [corner_slack max slow]
  set slews_before [driven_slews $name]
  lassign [arrival_range $arrivals] low high
  swap_master $name $other
  set trial [stepped_arrivals $arrivals [cone_sinks $name]]
  lassign [arrival_range $trial] new_low new_high
  lassign [hold_misses] sum_after ends_after
  set refusal ""
  if {$sum_after <= $sum_before + 0.01} {
    set refusal [format "hold misses %.1f to %.1f ps in sum" $sum_before $sum_after]
  } elseif {[corner_slack max slow] < min($margin, $setup_before) - 0.01} {
    set refusal [format "setup %.1f ps" [corner_slack max slow]]
  } elseif {$new_high - $new_low > max($high - $low, $spread_cap) + 0.01} {
    set refusal [format "spread %.1f to %.1f ps" [expr {$high - $low}] [expr {$new_high - $new_low}]]
  }
  foreach corner {slow fast} {
    if {$refusal eq "" && [worst_miss $ends_after $corner] < [worst_miss $ends_before $corner] - 0.01} {
      set refusal [format "worst hold miss at %s %.1f to %.1f ps" $corner [worst_miss $ends_before $corner] [worst_miss $ends_after $corner]]
    }
  }
  dict for {pin slew} [driven_slews $name] {
    set old [expr {[dict exists $slews_before $pin] ? [dict get $slews_before $pin] : 0.0}]
    if {$refusal eq "" && $slew > 55.0 && $slew > $old + 0.5} {
      set refusal [format "%s at %.1f ps of slew" $pin $slew]
    }
  }
  if {$refusal ne ""} {
    set clock_refusal "$name to $other: $refusal"
    swap_master $name $master
    return 0
  }
  set arrivals $trial
  if {![dict exists $clock_stepped $name]} {
    dict set clock_stepped $name $master
  }
  puts [format "  %s %s to %s: hold misses %.1f to %.1f ps in sum, spread %.1f ps" $name $master $other \
    $sum_before $sum_after [expr {$new_high - $new_low}]]
  return 1
}

proc step_clock_for_hold {} {
  global clock_stepped faster_step clock_slower_step
  set stepped_before [dict size $clock_stepped]
  for {set round 1} {$round <= 15} {incr round} {
    set stepped 0
    set last_refusals [dict create]
    lassign [hold_misses] sum ends
    dict for {key value} $ends {
      lassign $key corner pin
      lassign $value slack start
      set capture [clock_chain $pin]
      set launch [clock_chain $start]
      set candidates {}
      set count [expr {max([llength $capture], [llength $launch])}]
      for {set i 0} {$i < $count} {incr i} {
        set cell [lindex $capture $i]
        if {$cell ne "" && $cell ni $launch} {
          lappend candidates $cell $faster_step
        }
        set cell [lindex $launch $i]
        if {$cell ne "" && $cell ni $capture} {
          lappend candidates $cell $clock_slower_step
        }
      }
      set refusals {}
      foreach {cell step} $candidates {
        if {[try_clock_step $cell $step]} {
          incr stepped
          set refusals {}
          break
        }
        lappend refusals $::clock_refusal
      }
      dict set last_refusals $key $refusals
    }
    lassign [hold_misses] sum ends
    puts [format "Clock step round %d: %d clock cells one threshold step, %d hold endpoints below zero, %.1f ps in sum; hold %.1f ps slow and %.1f ps fast, setup %.1f ps" \
      $round $stepped [dict size $ends] $sum [corner_slack min slow] [corner_slack min fast] [corner_slack max slow]]
    if {!$stepped} {
      dict for {key refusals} $last_refusals {
        if {[llength $refusals]} {
          puts "  [lindex $key 1] at [lindex $key 0], no step kept: [join $refusals {; }]"
        }
      }
      break
    }
  }
  puts "Clock step changed the threshold of [expr {[dict size $clock_stepped] - $stepped_before}] clock cells"
}

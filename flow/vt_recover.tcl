# Threshold recovery

# Return the names of the cells that carry a clock
# The walk starts at each clock's source port and passes buffers, inverters and clock gates,
# which takes in the delay and hang buffers that the tree stage adds on clock nets.
proc clock_cells {} {
  set block [ord::get_db_block]
  set found [dict create]
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[dict exists $found [$inst getName]] || ![regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]} continue
      dict set found [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# Return the master one threshold higher, or an empty string at RVT
proc higher_threshold {master} {
  if {[regexp {^(.+_ASAP7_75t_)(SL|L)$} $master -> base threshold]} {
    return $base[dict get {SL L L R} $threshold]
  }
  return ""
}

# Return the leakage a cell has now, from its leakage at its first master
# One threshold up leaks 0.13 to 0.16 times as much across the kit's cells at the slow corner.
proc present_leakage {first original current} {
  set order {SL L R}
  regexp {_(SL|L|R)$} $original -> from
  regexp {_(SL|L|R)$} $current -> to
  return [expr {$first * pow(0.15, [lsearch $order $to] - [lsearch $order $from])}]
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# Return the worst setup slack through a cell and its delay, both in ps
# The slack is the worst of both corners, which the slow corner sets. The delay is the latest
# arrival at an output less the latest at an input, which is close to the cell's own delay on
# its worst path.
proc cell_timing {name} {
  set slack 1e30
  set output ""
  set input ""
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set value [get_property $pin slack_max]
    if {[finite $value]} {
      set slack [expr {min($slack, $value)}]
    }
    set arrival ""
    foreach property {arrival_max_rise arrival_max_fall} {
      set value [get_property $pin $property]
      if {[finite $value] && ($arrival eq "" || $value > $arrival)} {
        set arrival $value
      }
    }
    if {$arrival eq ""} continue
    if {[get_property $pin direction] eq "output"} {
      if {$output eq "" || $arrival > $output} {
        set output $arrival
      }
    } elseif {$input eq "" || $arrival > $input} {
      set input $arrival
    }
  }
  set delay [expr {$output ne "" && $input ne "" ? max(0.0, $output - $input) : 0.0}]
  return [list $slack $delay]
}

proc cell_leakage {name} {
  return [lindex [sta::instance_power [get_cells $name] [sta::find_scene slow]] 2]
}

# Return the leakage of the design and of its standard cells at the slow corner, in W
proc design_leakage {} {
  utl::redirectStringBegin
  report_power -scene slow -digits 6
  set text [utl::redirectStringEnd]
  foreach group {Macro Pad Total} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> leakage($group)]} {
      error "No $group row in the power report"
    }
  }
  return [list $leakage(Total) [expr {$leakage(Total) - $leakage(Macro) - $leakage(Pad)}]]
}

# Return the slack of every endpoint below a limit, in ps, at one corner
proc endpoint_slacks {side corner limit} {
  set slacks [dict create]
  foreach end [find_timing_paths -path_delay $side -scenes $corner -slack_max $limit \
      -group_path_count 1000000 -endpoint_path_count 1] {
    dict set slacks [get_full_name [[$end vertex] pin]] [sta::time_sta_ui [$end slack]]
  }
  return $slacks
}

# Swap a cell to another master of the same footprint
proc swap_master {name master} {
  set inst [[ord::get_db_block] findInst $name]
  if {![$inst swapMaster [[ord::get_db] findMaster $master]]} {
    error "Cannot swap $name to $master"
  }
}

# Undo swaps on paths that end worse than they started
# An endpoint may not drop below its own starting slack or the margin, whichever is lower, at
# setup (slow corner) or hold (both corners). Every changed cell on its worst path goes back to
# its first master, and the check repeats until it passes. A path with no changed cell can still
# slow down, because the timer hands each pin the worst slew of all its arcs: then the changed
# cells that drive the other inputs of its cells go back. Slacks within 0.01 ps count as equal.
proc undo_worse_paths {original setup_margin hold_margin setup_ends hold_ends} {
  set block [ord::get_db_block]
  set total 0
  for {set round 0} {$round < 5} {incr round} {
    set undone 0
    set checks [list max slow $setup_margin $setup_ends]
    foreach corner {slow fast} {
      lappend checks min $corner $hold_margin [dict get $hold_ends $corner]
    }
    foreach {side corner margin starts} $checks {
      foreach end [find_timing_paths -path_delay $side -scenes $corner -slack_max $margin \
          -group_path_count 1000000 -endpoint_path_count 1] {
        set endpoint [get_full_name [[$end vertex] pin]]
        set limit [expr {[dict exists $starts $endpoint] ? min($margin, [dict get $starts $endpoint]) : $margin}]
        if {[sta::time_sta_ui [$end slack]] >= $limit - 0.01} continue
        set path_cells {}
        set side_cells {}
        foreach pin [[$end path] pins] {
          set inst [sta::sta_to_db_inst [$pin instance]]
          if {$inst eq "NULL"} continue
          lappend path_cells [$inst getName]
          foreach term [$inst getITerms] {
            if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
            set driver [[$term getNet] getFirstOutput]
            if {$driver ne "NULL"} {
              lappend side_cells [[$driver getInst] getName]
            }
          }
        }
        foreach cells [list $path_cells $side_cells] {
          set count 0
          foreach name [lsort -unique $cells] {
            if {[dict exists $original $name] && [[[$block findInst $name] getMaster] getName] ne [dict get $original $name]} {
              swap_master $name [dict get $original $name]
              incr count
            }
          }
          incr undone $count
          if {$count} break
        }
      }
    }
    if {!$undone} break
    puts "Undid $undone swaps on paths that ended worse than they started"
    incr total $undone
  }
  return $total
}

# Undo swaps near pins that the recovery took over their slew limit, or further over it
# A raised threshold slows its cell's output edge, and the edge that its loads see. For each pin
# over its limit that was not before, or whose slew grew by more than 0.1 ps, the swapped cell
# that drives its net goes back to its first master, and each further step goes one cell further
# back through the inputs, up to four cells. A slower edge passes down a chain of weak cells: in
# the mended RTL's layout a swap two or more cells ahead took an OR4x1 output to 388 ps. Returns
# the number of swaps undone.
proc undo_slew_swaps {original pins_before} {
  set block [ord::get_db_block]
  set total 0
  foreach depth {1 2 3 4} {
    set worse {}
    dict for {pin slew} [slew_violators] {
      if {![dict exists $pins_before $pin] || $slew > [dict get $pins_before $pin] + 0.1} {
        lappend worse $pin
      }
    }
    if {![llength $worse]} break
    set cells {}
    set level {}
    foreach pin $worse {
      set term [$block findITerm $pin]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
      set driver [[$term getNet] getFirstOutput]
      if {$driver ne "NULL"} {
        lappend level [$driver getInst]
      }
    }
    for {set step 1} {$step <= $depth} {incr step} {
      set next {}
      foreach inst $level {
        lappend cells [$inst getName]
        foreach input [$inst getITerms] {
          if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
          set upstream [[$input getNet] getFirstOutput]
          if {$upstream ne "NULL"} {
            lappend next [$upstream getInst]
          }
        }
      }
      set level [lsort -unique $next]
    }
    set undone 0
    foreach name [lsort -unique $cells] {
      if {[dict exists $original $name] && [[[$block findInst $name] getMaster] getName] ne [dict get $original $name]} {
        swap_master $name [dict get $original $name]
        incr undone
      }
    }
    puts "Undid $undone swaps that drive [llength $worse] pins newly or further over their slew limit"
    incr total $undone
  }
  return $total
}

# Recover leakage by raising thresholds where the slack allows
# Every L and SL cell off the clock network steps up one threshold (SL to L, L to R) while the
# worst setup path through it keeps setup_margin at the slow corner. Only masters change, and
# the three flavours share their layout, so the placement and wires stay valid.
proc recover_leakage {setup_margin hold_margin} {
  set start [clock seconds]
  set block [ord::get_db_block]

  # Stop on estimated wires
  # A master swap marks the estimate of its cell's nets invalid, and until the next estimate the
  # timer reads those nets with altered wires, which no undo restores. Wires read from a SPEF
  # stay with their nets.
  if {[est::have_estimated_parasitics]} {
    error "Threshold recovery needs the wires read from a SPEF, not estimated"
  }

  # Record the starting point
  lassign [design_leakage] total_before cells_before
  set setup_before [corner_slack max slow]
  set hold_before [dict create slow [corner_slack min slow] fast [corner_slack min fast]]
  set setup_ends [endpoint_slacks max slow $setup_margin]
  set hold_ends [dict create]
  foreach corner {slow fast} {
    dict set hold_ends $corner [endpoint_slacks min $corner $hold_margin]
  }
  set slew_before [sta::max_slew_violation_count]
  set slew_pins_before [slew_violators]
  set capacitance_before [sta::max_capacitance_violation_count]
  puts [format "Threshold recovery from leakage %.4f mW (cells %.4f mW), setup %.1f ps, hold %.1f ps slow and %.1f ps fast" \
    [expr {1e3 * $total_before}] [expr {1e3 * $cells_before}] $setup_before [dict get $hold_before slow] [dict get $hold_before fast]]

  # Find the cells that may change
  set clock [clock_cells]
  set original [dict create]
  set skipped [dict create clock 0 dont_touch 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [higher_threshold [$master getName]] eq ""} continue
    set name [$inst getName]
    if {[dict exists $clock $name] || [string match ICG* [$master getName]]} {
      dict incr skipped clock
    } elseif {[$inst isDoNotTouch]} {
      dict incr skipped dont_touch
    } else {
      dict set original $name [$master getName]
    }
  }
  puts "[dict size $original] L and SL cells may change, [dict get $skipped clock] on clock nets and [dict get $skipped dont_touch] dont_touch cells stay"

  # Read each cell's leakage once
  # The power of a changed netlist takes a new pass over the whole design's activity (about
  # 40 s), so later figures are scaled from these. A step saves 0.85 of what the cell leaks now.
  set leakage [dict create]
  dict for {name master} $original {
    dict set leakage $name [cell_leakage $name]
  }

  # Swap in passes against path budgets
  # Each endpoint's worst path gives its slack above the margin as a budget, and a swap costs
  # its cell's delay times the slow-down of the step, taken from the kit's tables with room for
  # the slower edge it hands on. A cell on no such path may use a quarter of its own slack.
  set slowdown {SL 0.30 L 0.40}
  set frozen [dict create]
  for {set pass 1} {$pass <= 3} {incr pass} {
    set pass_start [clock seconds]
    set costs [dict create]
    set savings {}
    dict for {name master} $original {
      set current [[[$block findInst $name] getMaster] getName]
      set next [higher_threshold $current]
      if {$next eq "" || [dict exists $frozen $name/$current]} continue
      lassign [cell_timing $name] slack delay
      regexp {_(SL|L)$} $current -> threshold
      set cost [expr {[dict get $slowdown $threshold] * $delay}]
      if {$slack - $setup_margin < $cost} continue
      dict set costs $name [list $slack $cost]
      lappend savings [list $name [present_leakage [dict get $leakage $name] $master $current]]
    }

    # Read each endpoint's worst path through the cells that could swap
    # Paths over 400 ps of slack are left out, since a quarter of that slack covers any step.
    set budgets {}
    set paths_of [dict create]
    foreach end [find_timing_paths -path_delay max -scenes slow -slack_max 400 -group_path_count 1000000 -endpoint_path_count 1] {
      set index [llength $budgets]
      lappend budgets [expr {[sta::time_sta_ui [$end slack]] - $setup_margin}]
      set seen [dict create]
      foreach pin [[$end path] pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL"} continue
        set name [$inst getName]
        if {[dict exists $costs $name] && ![dict exists $seen $name]} {
          dict set seen $name 1
          dict lappend paths_of $name $index
        }
      }
    }

    # Choose by leakage saved
    set chosen {}
    foreach entry [lsort -real -decreasing -index 1 $savings] {
      set name [lindex $entry 0]
      lassign [dict get $costs $name] slack cost
      if {[dict exists $paths_of $name]} {
        set fits 1
        foreach index [dict get $paths_of $name] {
          if {[lindex $budgets $index] < $cost} {
            set fits 0
            break
          }
        }
        if {!$fits} continue
        foreach index [dict get $paths_of $name] {
          lset budgets $index [expr {[lindex $budgets $index] - $cost}]
        }
      } elseif {$slack - $setup_margin < 4 * $cost} {
        continue
      }
      lappend chosen $name
    }
    if {![llength $chosen]} break
    set from [dict create]
    foreach name $chosen {
      set current [[[$block findInst $name] getMaster] getName]
      dict set from $name $current
      swap_master $name [higher_threshold $current]
    }

    # Swap back the cells whose worst path fell below the margin
    set reverted 0
    for {set round 0} {$round < 5} {incr round} {
      set failing {}
      foreach name $chosen {
        if {[dict exists $frozen $name/[dict get $from $name]]} continue
        if {[lindex [cell_timing $name] 0] < $setup_margin} {
          lappend failing $name
        }
      }
      if {![llength $failing]} break
      foreach name $failing {
        swap_master $name [dict get $from $name]
        dict set frozen $name/[dict get $from $name] 1
      }
      incr reverted [llength $failing]
    }
    puts [format "Pass %d: %d of %d timed cells swapped, %d of them back, %d s" $pass [llength $chosen] \
      [dict size $costs] $reverted [expr {[clock seconds] - $pass_start}]]
  }

  # Try the rest one at a time, by leakage saved
  # A single swap re-times in about 0.1 s, so this pass stops after 1,000 trials, about two
  # minutes. It stopped after two minutes by the clock before, which made the number of trials,
  # and so the database, depend on the machine's load (963 to 994 swaps kept in three runs on
  # one database). Cells that failed in a pass get another chance here, since their pass may have
  # failed them for a neighbour on the same path.
  set trial_start [clock seconds]
  set savings {}
  dict for {name master} $original {
    set current [[[$block findInst $name] getMaster] getName]
    if {[higher_threshold $current] eq ""} continue
    lappend savings [list $name [present_leakage [dict get $leakage $name] $master $current]]
  }
  set tried 0
  set kept 0
  foreach entry [lsort -real -decreasing -index 1 $savings] {
    if {$tried >= 1000} break
    set name [lindex $entry 0]
    set current [[[$block findInst $name] getMaster] getName]
    lassign [cell_timing $name] slack delay
    if {$slack - $setup_margin < 0.2 * $delay} continue
    incr tried
    swap_master $name [higher_threshold $current]
    if {[lindex [cell_timing $name] 0] < $setup_margin} {
      swap_master $name $current
    } else {
      incr kept
    }
  }
  puts "Single trials: $kept of $tried swaps kept from [llength $savings] cells left, [expr {[clock seconds] - $trial_start}] s"

  undo_worse_paths $original $setup_margin $hold_margin $setup_ends $hold_ends
  undo_slew_swaps $original $slew_pins_before

  # Undo every swap if the design is still worse
  set setup_after [corner_slack max slow]
  set worse {}
  if {$setup_after < min($setup_before, $setup_margin) - 0.01} {
    lappend worse [format "setup %.1f ps" $setup_after]
  }
  foreach corner {slow fast} {
    set hold [corner_slack min $corner]
    if {$hold < min([dict get $hold_before $corner], $hold_margin) - 0.01} {
      lappend worse [format "hold %.1f ps at the %s corner" $hold $corner]
    }
  }
  if {[sta::max_slew_violation_count] > $slew_before} {
    lappend worse "[sta::max_slew_violation_count] slew violations against $slew_before"
  }
  if {[sta::max_capacitance_violation_count] > $capacitance_before} {
    lappend worse "[sta::max_capacitance_violation_count] capacitance violations against $capacitance_before"
  }
  if {[llength $worse]} {
    puts "Threshold recovery left [join $worse {, }], so every swap is undone"
    dict for {name master} $original {
      if {[[[$block findInst $name] getMaster] getName] ne $master} {
        swap_master $name $master
      }
    }
  }

  # Report the swaps
  set counts [dict create]
  dict for {name master} $original {
    set current [[[$block findInst $name] getMaster] getName]
    if {$current eq $master} continue
    regexp {_(SL|L)$} $master -> from
    regexp {_(SL|L|R)$} $current -> to
    dict incr counts "$from to $to"
  }
  foreach step {{SL to L} {SL to R} {L to R}} {
    puts [format "%-8s %6d cells" $step [expr {[dict exists $counts $step] ? [dict get $counts $step] : 0}]]
  }
  set left 0.0
  set count 0
  dict for {name master} $original {
    set current [[[$block findInst $name] getMaster] getName]
    if {[higher_threshold $current] ne ""} {
      set left [expr {$left + [present_leakage [dict get $leakage $name] $master $current]}]
      incr count
    }
  }
  puts [format "%d L and SL cells off the clock network keep %.4f mW of leakage" $count [expr {1e3 * $left}]]
  lassign [design_leakage] total_after cells_after
  puts [format "Leakage at the slow corner: %.4f mW before, %.4f mW after (cells %.4f to %.4f mW, %.1f%% less)" \
    [expr {1e3 * $total_before}] [expr {1e3 * $total_after}] [expr {1e3 * $cells_before}] [expr {1e3 * $cells_after}] \
    [expr {100.0 * (1.0 - $cells_after / $cells_before)}]]
  puts [format "Setup %.1f to %.1f ps at the slow corner, hold %.1f to %.1f ps slow and %.1f to %.1f ps fast" \
    $setup_before [corner_slack max slow] [dict get $hold_before slow] [corner_slack min slow] \
    [dict get $hold_before fast] [corner_slack min fast]]
  puts "Threshold recovery took [expr {[clock seconds] - $start}] s"
}

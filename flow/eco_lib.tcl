# Repair on the routed database

# Time both corners on extracted wires
# extract_parasitics fills the database's own parasitics, which the timer does not read, so they
# go through a SPEF. Without that step the timer saw the pins' load alone: the routed stage read
# +77.9 ps of setup at the slow corner where the wires gave -115.7 ps. The rules file is the
# kit's one set, so both corners read the same SPEF.
proc read_extraction {name rules} {
  global build
  if {![file exists $rules]} {
    error "No extraction rules at $rules"
  }
  set spef $build/reports/$name.spef
  file delete -force $spef
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  if {![file exists $spef]} {
    error "No SPEF was written: the extraction found no wires"
  }
  read_spef_corners $spef
}

# Read a SPEF for both corners
proc read_spef_corners {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc report_slacks {when} {
  puts [format "%s: setup %.1f ps at the slow corner, hold %.1f ps slow and %.1f ps fast" $when \
    [corner_slack max slow] [corner_slack min slow] [corner_slack min fast]]
  report_tns -max
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Report the worst setup path and the worst hold endpoints
proc report_worst_paths {} {
  report_checks -path_delay max -scenes slow -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout}
  foreach corner {slow fast} {
    report_checks -path_delay min -scenes $corner -group_path_count 1 -format end
  }
}

# Record each signal net's pins and each cell's master and place
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc snapshot {} {
  set cells [dict create]
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] [net_pins $net]
  }
  return [list $cells $nets]
}

# Bar the kit's banned cells on top of the flow's own list
proc bar_banned_cells {banned} {
  if {[llength $banned]} {
    set_dont_use [get_lib_cells $banned]
  }
}

# Run a script with the repair's wire model on the resistance of the lower signal layers
# The repair sizes and buffers a net on its own per-um wire model (set_wire_rc), whose resistance
# is the mean of M2 to M7 in the platform's values. On the mended RTL's layout the repair left
# buffers at u_calendar_bank[0]'s read pins that drive 72 to 132 um of pins' box to u_ingress
# over jogs on M2 and M3: they read 347 to 372 ps of slew extracted and 330 to 415 ps on the
# global-route estimate, which prices each layer (runs/tree-repair.rst), and net32727 extracted at
# about 59 ohm per um of its box against the model's 24 ohm per um. So the repair's model takes
# 1.7 times the resistance, the mean of M2 and M3 over the mean of M2 to M7: a net that it builds
# is priced as if it ran on the lower layers. Capacitance, the clock's values and the timer's
# estimates of routed nets stay as they are.
set repair_resistance_scale 1.7
proc with_repair_wire_resistance {script} {
  global repair_resistance_scale
  set corner [sta::cmd_scene]
  set metre_per_um [sta::distance_ui_sta 1.0]
  set resistance [sta::resistance_sta_ui [expr {[est::wire_signal_resistance $corner] * $metre_per_um}]]
  set capacitance [sta::capacitance_sta_ui [expr {[est::wire_signal_capacitance $corner] * $metre_per_um}]]
  if {$resistance <= 0 || $capacitance <= 0} {
    error "No signal wire values to scale: $resistance kohm/um, $capacitance fF/um"
  }
  set_wire_rc -signal -resistance [expr {$resistance * $repair_resistance_scale}] -capacitance $capacitance
  puts [format "Repair wire model: %.4f kohm/um and %.4f fF/um" [expr {$resistance * $repair_resistance_scale}] $capacitance]
  catch {uplevel 1 $script} message options
  set_wire_rc -signal -resistance $resistance -capacitance $capacitance
  return -options $options $message
}

# Repair slew, capacitance, setup and hold
# Case analysis holds scan_en, and the repair passes over a constant net, so the enable is freed
# while its buffers go in: its slew at the clock gates' SE pins is judged in every mode. Setup is
# repaired at the slow corner with SLVT offered as after placement, and the margin covers the
# change from the estimate of new and moved nets to their extraction. SLVT is offered before the
# barred patterns are set again, so that the barred SLVT cells stay barred. Hold is repaired at
# both corners without SLVT.
# The margins cover what the routed repair of the spread-tree build lost from the global-route
# estimate of its changed nets to their extraction (runs/routed-repair.rst):
# - hold: a scan input reached +12.0 ps on the global-route estimate and -5.5 ps on the
#   extraction at FF, 17.5 ps lost on a new hold buffer's nets. The global router's estimate
#   runs from the centre of one routing cell to the next, which makes a short net longer and a
#   hold path slower than routed. The hold repair so times the nets that it changes on their
#   Steiner trees with the calibrated layer values instead (flow/layer_rc.tcl): routed wires
#   are no shorter than their Steiner tree, so that estimate errs on the safe side for hold. A
#   25 ps margin on the global-route estimate had found 12,482 endpoints, and since the global
#   router routes the changed nets again after every buffer, 111 endpoints took a minute; on
#   Steiner trees the changed nets are routed once, when the incremental route ends. The
#   margin is 20 ps;
# - slew 20%: the scan-enable net of gate_copy_7 to gate_copy_9 went from under 288 ps (the 10%
#   margin) to 331 ps, 15% up;
# - wire length 150 um: a u_ingress net that a BUFx6f drives over 188 um went to 344 ps at its
#   far loads; a net that long gets buffers by its length, whatever its estimate.
# The setup repair keeps its buffers (-skip_buffer_removal): with the incremental global route
# open, taking a buffer out merges the routes of two nets, which stopped the kit-update ECO's
# first round with GRT-0703 (runs/kit-update.rst).
proc repair_on_wires {{banned {}}} {
  bar_cells
  bar_banned_cells $banned
  free_scan_enable
  with_repair_wire_resistance {
    repair_design -slew_margin 20 -cap_margin 10 -max_wire_length 150
  }
  hold_scan_enable

  # Swap late clock gates to SLVT
  # The swap goes between two repairs. Made after an estimate and before the first repair, it
  # stopped the repair on the gates' nets (EST-0104).
  speed_up_late_gates 10

  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  foreach pattern $::env(DONT_USE_CELLS) {
    set_dont_use [get_lib_cells $pattern]
  }
  bar_banned_cells $banned
  repair_timing -setup -skip_buffer_removal -setup_margin 10 -repair_tns 100 -max_passes 20

  bar_cells
  bar_banned_cells $banned
  est::set_parasitics_src placement
  repair_timing -hold -hold_margin 20
}

# Return the pins over their slew limit, with their slew in ps, as the timer's violator report
# lists them
proc slew_violators {} {
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set text [utl::redirectStringEnd]
  set pins [dict create]
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> pin slew]} {
      dict set pins $pin $slew
    }
  }
  if {[dict size $pins] != [sta::max_slew_violation_count]} {
    error "The slew report lists [dict size $pins] pins, the timer counts [sta::max_slew_violation_count]"
  }
  return $pins
}

# Buffer the nets that the repair left over their slew limit on their global routes
# The repair builds a net on its per-um wire model, and beside the SRAMs the routes run longer
# than their pins' box and jog on M2 and M3: with the model's resistance raised 1.7 times, the
# mended RTL's layout still had 12 loads in u_ingress at 320 to 527 ps on the global-route
# estimate after the repair. On the earlier routed repair of that layout the global-route
# estimate read the twelve slowest loads of SRAM-fed nets 6% under to 14% over their extraction,
# and 1.011 times it on the mean over long nets (flow/slew_estimate.tcl, runs/tree-repair.rst),
# so it stands for the routed slew here. Each signal net with a load over its limit gets a
# buffer halfway from its driver to the centre of those loads, and the buffer takes every load
# nearer that centre than the driver, so the driver and the buffer each drive about half of the
# run. Returns the number of nets.
proc buffer_slow_nets {cell prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "No cell $cell"
  }
  set slow [dict create]
  dict for {pin slew} [slew_violators] {
    set term [sta::sta_to_db_pin [get_pins $pin]]
    if {$term eq "NULL" || $term eq ""} continue
    set net [$term getNet]
    if {[$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} continue
    dict lappend slow [$net getName] [list $slew {*}[term_centre $term]]
  }
  set index 0
  dict for {name over} $slow {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    lassign [term_centre $driver] driver_x driver_y
    set x [expr {int([mean [lmap load $over {lindex $load 1}]])}]
    set y [expr {int([mean [lmap load $over {lindex $load 2}]])}]
    set loads {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        lappend loads [list $term {*}[term_centre $term]]
      }
    }
    while {[$block findInst ${prefix}_$index] ne "NULL"} {
      incr index
    }
    set buffer_name ${prefix}_$index
    set buffer [odb::dbInst_create $block $master $buffer_name]
    odb::dbNet_create $block ${buffer_name}_net
    connect_pin ${buffer_name}_net [get_pins $buffer_name/Y]
    connect_pin [get_nets -of_objects [get_pins [term_name $driver]]] [get_pins $buffer_name/A]
    set moved 0
    foreach load $loads {
      lassign $load term load_x load_y
      if {abs($load_x - $x) + abs($load_y - $y) < abs($load_x - $driver_x) + abs($load_y - $driver_y)} {
        move_pin $term ${buffer_name}_net
        incr moved
      }
    }
    $buffer setLocation [expr {($driver_x + $x) / 2}] [expr {($driver_y + $y) / 2}]
    $buffer setPlacementStatus PLACED
    puts [format "  %s: %d loads over the limit, up to %.1f ps; %s halfway, with %d of %d loads" $name [llength $over] \
        [tcl::mathfunc::max {*}[lmap load $over {lindex $load 0}]] $buffer_name $moved [llength $loads]]
    incr index
  }
  puts "Buffered [dict size $slow] nets over their slew limit"
  return [dict size $slow]
}

# Buffer halfway the nets still over their slew limit on their global routes, in up to two
# rounds, each inside its own incremental global route; the slew after each round is listed
proc buffer_slow_rounds {prefix cells_before congestion_report} {
  foreach round {1 2} {
    global_route -start_incremental
    set buffered [buffer_slow_nets BUFx12f_ASAP7_75t_R $prefix]
    if {$buffered} {
      place_changed_cells $cells_before
    }
    global_route -end_incremental -congestion_report_file $congestion_report
    if {!$buffered} break
    puts "Slew after round $round of halfway buffers"
    report_check_types -max_slew -violators
  }
}

# Legalize the new and changed cells
# The others are locked, so that they keep their place and their wires. A buffer that the
# wire-length repair puts on a net over an SRAM can lie more than the legalizer's default reach
# (500 sites, 100 rows, about 27 um) from a free site, as 17 did with wires over 100 um
# buffered (DPL-0036), so the reach is 80 um.
proc place_changed_cells {cells_before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
    lassign [dict get $cells_before $name] master
    if {$master ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement -max_displacement {80 80}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Compare the design with a snapshot
# Returns the names of the added, removed, resized and moved cells, and under nets a dict of
# every net whose pins changed or whose cells changed or moved.
proc snapshot_changes {before} {
  set block [ord::get_db_block]
  lassign $before cells_before nets_before
  lassign [snapshot] cells_after nets_after
  set changes [dict create added {} removed {} resized {} moved {} nets [dict create]]
  dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
      dict lappend changes added $name
    } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
      dict lappend changes resized $name
    } elseif {[dict get $cells_before $name] ne $state} {
      dict lappend changes moved $name
    } else {
      continue
    }
    foreach term [[$block findInst $name] getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changes nets [$net getName] 1
      }
    }
  }
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set changes nets $name 1
    }
  }
  dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

# Take the wires off every signal net
# Supply nets keep theirs. Returns the number of nets that had wires.
proc take_off_signal_wires {} {
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "Wires taken off $destroyed signal nets"
  return $destroyed
}

# Route every signal net globally on a die without signal wires
# The global router, started on a routed database, takes every routed wire for a blockage,
# those of the nets that it is about to route again among them. Over the SRAMs, where M5 to M7
# are the only routing layers, that left no room, and in the spread-tree build's repair 14
# changed nets went round the SRAMs or down the core, their guides up to 121 um beyond their
# pins and their capacitance up to six times the routed one (runs/spread-tree.rst). The detailed
# route starts from guides in any case (reroute_from_guides), so the signal wires come off
# first, once the extraction has been read, and every net is routed on the global-route
# stage's layer adjustments, which the database keeps. The repair that follows then routes its
# changed nets incrementally over the routes of all the others.
proc route_globally {prefix} {
  global build
  set tech [ord::get_db_tech]
  set adjustments {}
  foreach layer {M2 M3 M4 M5 M6 M7} {
    lappend adjustments [format "%s %.2f" $layer [[$tech findLayer $layer] getLayerAdjustment]]
  }
  puts "Layer adjustments kept in the database: [join $adjustments {, }]"
  take_off_signal_wires
  set start [clock seconds]
  global_route -congestion_report_file $build/reports/${prefix}_congestion_full.rpt -verbose
  puts "Global route of every net took [expr {[clock seconds] - $start}] s"
}

# Report the named nets whose guides reach far beyond their pins
# A net counts when the half perimeter of its guides' box is over that of its pins' box by more
# than the limit, in um. Returns the number of such nets.
proc report_far_guides {names limit} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set rows {}
  set guided 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set guides [$net getGuides]
    if {![llength $guides]} continue
    incr guided
    set boxes {}
    foreach guide $guides {
      lappend boxes [$guide getBox]
    }
    set guide_span [box_half_perimeter $boxes]
    set boxes {}
    foreach term [$net getITerms] {
      lappend boxes [$term getBBox]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
      }
    }
    set pin_span [box_half_perimeter $boxes]
    set over [expr {double($guide_span - $pin_span) / $units}]
    if {$over > $limit} {
      lappend rows [list $over $name [expr {double($pin_span) / $units}] [expr {double($guide_span) / $units}]]
    }
  }
  puts "Of $guided changed nets with guides, [llength $rows] have guides over $limit um beyond their pins"
  foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 9] {
    lassign $row over name pins span
    puts [format "  %-40s pins %7.1f um, guides %7.1f um" $name $pins $span]
  }
  return [llength $rows]
}

# Half perimeter of the box round a list of dbBox or Rect objects, in database units
proc box_half_perimeter {boxes} {
  set first [lindex $boxes 0]
  set x0 [$first xMin]; set y0 [$first yMin]; set x1 [$first xMax]; set y1 [$first yMax]
  foreach box $boxes {
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  return [expr {$x1 - $x0 + $y1 - $y0}]
}

# Route every signal net again from its guides
# A router started in a new session on a routed database works over the whole die at the pace
# and memory of a route from nothing, whether the unchanged nets keep their guides or not
# (runs/eco.rst, runs/gated-route.rst). So every signal wire is off before the router starts
# from the guides: route_globally has given every net new ones, and the repair's incremental
# route those of the changed nets. Supply nets keep their wires.
# The router runs on 14 pinned threads as in the routing stage, so that a rerun repeats.
# The reports are named after the prefix, as prefix_drc.rpt and prefix_antennas.rpt.
proc reroute_from_guides {prefix {end_iteration 20}} {
  global build
  take_off_signal_wires
  set unguided {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
      lappend unguided [$net getName]
    }
  }
  if {[llength $unguided]} {
    error "[llength $unguided] nets with two or more pins have no guides: [join [lrange $unguided 0 9] {, }]"
  }
  set_thread_count 14
  set start [clock seconds]
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $build/reports/${prefix}_drc.rpt -drc_report_iter_step 5 -droute_end_iter $end_iteration -verbose 1
  } message]
  set text [utl::teeStringEnd]
  set seconds [expr {[clock seconds] - $start}]
  if {$failed} {
    error "Detailed routing stopped after $seconds s: $message"
  }
  puts "Detailed routing took $seconds s"
  puts [format "%-10s %10s %12s %12s" iteration violations elapsed "memory (MB)"]
  set iteration ""
  foreach line [split $text \n] {
    if {[regexp {Start (\d+)(?:st|nd|rd|th) .*iteration} $line -> number]} {
      set iteration $number
    } elseif {[regexp {Number of violations = (\d+)} $line -> count] && $iteration ne ""} {
      set violations($iteration) $count
    } elseif {[regexp {elapsed time = ([0-9:]+), memory = ([0-9.]+) \(MB\)} $line -> elapsed memory] && $iteration ne ""} {
      set times($iteration) [list $elapsed $memory]
    }
  }
  foreach iteration [lsort -integer [array names violations]] {
    lassign [expr {[info exists times($iteration)] ? $times($iteration) : {- -}}] elapsed memory
    puts [format "%-10s %10d %12s %12s" $iteration $violations($iteration) $elapsed $memory]
  }
  set left [detailed_route_num_drvs]
  puts "Routing violations left: $left, listed in $build/reports/${prefix}_drc.rpt"
  if {![design_is_routed]} {
    error "Some nets are not routed"
  }
  check_antennas -report_file $build/reports/${prefix}_antennas.rpt
}

# List the clock pins whose slew at a corner is over a limit, in ps
proc report_clock_pin_slew {limit {corner slow}} {
  set over {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit} {
      lappend over [list [get_full_name $pin] $slew]
    }
  }
  puts "Clock pins over $limit ps of slew: [llength $over]"
  foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 19] {
    puts [format "  %-60s %7.1f" {*}$entry]
  }
}

# Read the kit update's banned cells, one master a line
# Blank lines and lines starting with # are passed over. Every other line must name exactly
# one master of the kit's libraries, so that a misspelt name can't leave a cell allowed.
proc read_banned_cells {file} {
  if {![file exists $file]} {
    error "No list of banned cells at $file"
  }
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set db [ord::get_db]
  set banned {}
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {![regexp {^\S+$} $line] || [$db findMaster $line] eq "NULL" || ![llength [get_lib_cells -quiet $line]]} {
      error "$file line $number names no master of the kit's libraries: $line"
    }
    lappend banned $line
  }
  if {![llength $banned]} {
    error "$file names no banned cell"
  }
  puts "Read [llength $banned] banned masters from $file"
  return [lsort -unique $banned]
}

# Stop on any instance of a banned master
proc check_banned_cells {banned} {
  set barred [dict create]
  foreach name $banned {
    dict set barred $name 1
  }
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $barred [[$inst getMaster] getName]]} {
      lappend found "[$inst getName] ([[$inst getMaster] getName])"
    }
  }
  if {[llength $found]} {
    error "[llength $found] instances of banned masters remain: [join [lrange $found 0 9] {, }]"
  }
  puts "No instance of a banned master"
}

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

# Repair slew, capacitance, setup and hold
# Case analysis holds scan_en, and the repair passes over a constant net, so the enable is freed
# while its buffers go in: its slew at the clock gates' SE pins is judged in every mode. Setup is
# repaired at the slow corner with SLVT offered as after placement, and the margin covers the
# change from the estimate of new and moved nets to their extraction. SLVT is offered before the
# barred patterns are set again, so that the barred SLVT cells stay barred. Hold is repaired at
# both corners without SLVT.
proc repair_on_wires {{banned {}}} {
  bar_cells
  bar_banned_cells $banned
  free_scan_enable
  repair_design -slew_margin 5 -cap_margin 5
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
  repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 20

  bar_cells
  bar_banned_cells $banned
  repair_timing -hold -hold_margin 5
}

# Legalize the new and changed cells
# The others are locked, so that they keep their place and their wires.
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
  detailed_placement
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

# Take the wires off the named nets
proc destroy_wires {nets} {
  set block [ord::get_db_block]
  set destroyed 0
  dict for {name flag} $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "Wires taken off [dict size $nets] nets, $destroyed of which had wires"
}

# Keep the routed nets out of the router's work
# In a new session the router routes every net that has guides, wired or not: with all guides
# kept, it took every guide of the design into track assignment. Nets that keep their wires
# lose their guides, so that only the open nets are routed.
proc clear_routed_guides {} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      $net clearGuides
      incr cleared
    }
  }
  puts "Guides cleared on $cleared routed nets"
}

# Route the open nets and check them
# The reports are named after the prefix, as prefix_drc.rpt and prefix_antennas.rpt.
proc route_open_nets {prefix} {
  global build
  set start [clock seconds]
  detailed_route -output_drc $build/reports/${prefix}_drc.rpt -droute_end_iter 20 -verbose 1
  puts "Detailed routing took [expr {[clock seconds] - $start}] s"
  set left [detailed_route_num_drvs]
  puts "Routing violations left: $left, listed in $build/reports/${prefix}_drc.rpt"
  if {![design_is_routed]} {
    error "Some nets are not routed"
  }
  check_antennas -report_file $build/reports/${prefix}_antennas.rpt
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

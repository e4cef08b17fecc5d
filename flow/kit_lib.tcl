# Procedures of the kit-update ECO's repair round on extracted wires (flow/kit_fix.tcl)
#
# flow/kit_eco.tcl still holds the layer reading and the filler removal inline, and
# flow/layer_rc.tcl the same layer averaging: an edit to either file reruns its stages (the
# first round's route, or every stage), so they move onto these procedures with their next
# change.

# Estimate new wires on the kit update's layer values
# Reads the derived layer file: a via line is applied as it stands, and the file's wire averages
# are passed over, because the averages are built from the layers below. The update raises the
# wires' own capacitance, and the project's factors make up what the estimate misses against
# extraction of this design (signal_cap_scale, clock_cap_scale), so both apply: each signal layer
# gets the updated value times the signal factor, and the averages for unrouted nets get the
# signal and clock factors. M1 serves pin access only and keeps the updated value as it is.
# Fails on a line that is not a layer's or a via's values and on a missing layer.
proc set_kit_estimated_rc {file} {
  global platform signal_cap_scale clock_cap_scale
  source $platform/setRC.tcl
  set layers [dict create]
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach line [split $text \n] {
    if {[regexp {^\s*(#|$)} $line] || [regexp {^\s*set_wire_rc\s+-(signal|clock)\s} $line]} continue
    if {[regexp {^\s*set_layer_rc\s+-via\s+\S+\s+-resistance\s+\S+\s*$} $line]} {
      set_layer_rc {*}[lrange $line 1 end]
      continue
    }
    if {![regexp {^\s*set_layer_rc((?:\s+-\w+\s+\S+)+)\s*$} $line -> words] || [catch {dict create {*}$words} options] ||
        ![dict exists $options -layer] || ![dict exists $options -resistance] ||
        ![dict exists $options -capacitance] ||
        ![string is double -strict [dict get $options -resistance]] ||
        ![string is double -strict [dict get $options -capacitance]]} {
      error "$file has a line that is not a layer's or a via's values: $line"
    }
    dict set layers [dict get $options -layer] [list [dict get $options -resistance] [dict get $options -capacitance]]
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $layers $layer]} {
      error "No values for $layer in $file"
    }
  }
  dict for {layer values} $layers {
    lassign $values resistance capacitance
    if {$layer in {M2 M3 M4 M5 M6 M7}} {
      set capacitance [expr {$capacitance * $signal_cap_scale}]
    }
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  foreach {kind names scale} [list signal {M2 M3 M4 M5 M6 M7} $signal_cap_scale clock {M5 M6 M7} $clock_cap_scale] {
    set resistance 0.0
    set capacitance 0.0
    foreach layer $names {
      lassign [dict get $layers $layer] r c
      set resistance [expr {$resistance + $r / [llength $names]}]
      set capacitance [expr {$capacitance + $c * $scale / [llength $names]}]
    }
    set_wire_rc -$kind -resistance $resistance -capacitance $capacitance
    puts [format "Estimating %s wires at %.4f kohm/um and %.4f fF/um" $kind $resistance $capacitance]
  }
}

# Take the fillers out and return their masters with counts
# The legalizer needs the gaps, and the rows are filled again afterwards with the same masters.
proc take_out_fillers {} {
  set block [ord::get_db_block]
  set fillers [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      dict incr fillers [[$inst getMaster] getName]
    }
  }
  if {[dict size $fillers]} {
    remove_fillers
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      error "Filler [$inst getName] was not taken out"
    }
  }
  puts "Took out [tcl::mathop::+ 0 {*}[dict values $fillers]] fillers"
  return $fillers
}

# Set the margins of the repairs that repair_on_wires runs (flow/eco_lib.tcl)
# repair_design and repair_timing are wrapped once: a margin option that the caller gives is
# replaced by the round's value, in percent of the limit for slew and capacitance and in ps for
# setup and hold. The setup repair also gets -skip_buffer_removal, because with the incremental
# global route open, taking a buffer out merges the routes of two nets and stopped the first
# round with GRT-0703.
proc set_repair_margins {slew capacitance setup hold} {
  global repair_margins
  set repair_margins [dict create -slew_margin $slew -cap_margin $capacitance -setup_margin $setup -hold_margin $hold]
  if {[llength [info commands stock_repair_design]]} return
  rename repair_design stock_repair_design
  rename repair_timing stock_repair_timing
  proc repair_design {args} {
    return [stock_repair_design {*}[with_margins $args]]
  }
  proc repair_timing {args} {
    set args [with_margins $args]
    if {"-setup" in $args} {
      set args [linsert $args 0 -skip_buffer_removal]
    }
    return [stock_repair_timing {*}$args]
  }
}

proc with_margins {arguments} {
  global repair_margins
  set result {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    lappend result $word
    if {[dict exists $repair_margins $word]} {
      incr index
      lappend result [dict get $repair_margins $word]
    }
  }
  return $result
}

# Split the nets whose load pins are over the slew limit on their extracted wires
# repair_design buffers a net on its own estimate of the wire, and on the first round's routed
# database it passed over the two nets that drive the u_ingress select pins beside the SRAM pins:
# each spans about 36 by 14 um, is estimated at 22 to 23 fF and 44 ps of slew, but was routed
# over 310 and 372 um up to M7, to 70 and 74 fF and 857 ps at its far pins (runs/kit-update.rst).
# So every such net with four loads or more gets its loads grouped by place, by halving the
# group along its longer side until it holds at most eight loads within 20 um, and a buffer at
# the centre of each group drives that group; the old driver then drives the buffers. The new
# and shortened nets are timed on the placement estimate, and the repairs that follow size them.
# Only a net whose worst pin is over the limit by more than the given factor is split. A net just
# over it has one far cluster at the end of a long wire, and a buffer at that cluster sees the
# same wire on its own input; grouping also changes the route of the whole net. In the third and
# fourth forms the scan-enable nets (worst pins 321 to 345 ps) were so split into 45 groups, and
# one of them has 26 clock-gate loads in the densest box of u_window. Neither route converged
# there, nor did the fifth form's without this split, though its count at iteration 5 was a
# quarter lower (runs/kit-update.rst).
# Returns the number of nets split and of buffers added.
proc split_slow_nets {buffer_cell factor} {
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set text [utl::redirectStringEnd]
  set nets [dict create]
  set lines 0
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name limit slew]} continue
    incr lines
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "The slew report names a pin that the timer does not find: $name"
    }
    set net [get_nets -of_objects $pin]
    set ratio [expr {$slew / $limit}]
    set key [get_full_name $net]
    if {![dict exists $nets $key] || [lindex [dict get $nets $key] 1] < $ratio} {
      dict set nets $key [list $net $ratio]
    }
  }
  set passed 0
  dict for {key entry} $nets {
    lassign $entry net ratio
    if {$ratio > $factor} continue
    puts [format "Not split: %s, worst pin %.2f times the limit" $key $ratio]
    dict unset nets $key
    incr passed
  }
  set split 0
  set added 0
  set block [ord::get_db_block]
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  dict for {name entry} $nets {
    set net [lindex $entry 0]
    set dbnet [$block findNet $name]
    if {$dbnet eq "NULL" || [$dbnet getSigType] ni {SIGNAL}} continue
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "No place for pin [get_full_name $pin]"
      }
      lappend loads [list [expr {double($x) / $micron}] [expr {double($y) / $micron}] $pin]
    }
    if {[llength $loads] < 4} continue
    set groups [group_loads $loads 8 20.0]
    if {[llength $groups] < 2} continue

    # A load alone in its group stays on the net
    # A buffer in front of one pin leaves that pin's share of the long wire on its own input,
    # and in the third form such buffers went into the densest spot of u_window.
    set kept {}
    foreach group $groups {
      if {[llength $group] > 1} {
        lappend kept $group
      }
    }
    set groups $kept
    if {![llength $groups]} continue
    foreach group $groups {
      set xs [lmap load $group {lindex $load 0}]
      set ys [lmap load $group {lindex $load 1}]
      insert_buffer -buffer_cell $buffer_cell -net $name -load_pins [lmap load $group {lindex $load 2}] \
        -location [list [mean $xs] [mean $ys]] -buffer_name kit_fix_split
      incr added
    }
    incr split
    puts [format "Split %s (%d loads): %d groups buffered" $name [llength $loads] [llength $groups]]
  }
  puts "Slew report: $lines pins over the limit on [expr {[dict size $nets] + $passed}] nets, $passed of them within $factor times the limit; $split nets split with $added buffers"
  return [list $split $added]
}

# Halve a list of loads {x y pin} along the longer side until each part is small enough
proc group_loads {loads most span} {
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $most && $dx <= $span && $dy <= $span} {
    return [list $loads]
  }
  set sorted [lsort -real -index [expr {$dx >= $dy ? 0 : 1}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [group_loads [lrange $sorted 0 [expr {$half - 1}]] $most $span] \
    [group_loads [lrange $sorted $half end] $most $span]]
}

# Keep the cells that the legalizer moves out of the given boxes
# detailed_placement is wrapped once: each call puts a placement blockage on every box, runs the
# stock command and takes the blockages off again, also when it fails, so that the cells left
# inside the boxes pass check_placement afterwards. A cell that was in a box before the round
# (cells_before, from snapshot) and keeps its footprint, such as one swapped to another
# threshold, is locked for the call, so that only new cells and cells that grew move. The boxes
# are in database units.
proc keep_cells_out {boxes cells_before} {
  global keep_out_boxes keep_out_before
  set keep_out_boxes $boxes
  set keep_out_before $cells_before
  if {[llength [info commands stock_detailed_placement]]} return
  rename detailed_placement stock_detailed_placement
  proc detailed_placement {args} {
    global keep_out_boxes keep_out_before
    set block [ord::get_db_block]
    set db [ord::get_db]
    set held {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $keep_out_before [$inst getName]]} continue
      set old [$db findMaster [lindex [dict get $keep_out_before [$inst getName]] 0]]
      set master [$inst getMaster]
      if {$old eq "NULL" || [$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} continue
      lassign [$inst getLocation] x y
      foreach box $keep_out_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          $inst setPlacementStatus LOCKED
          lappend held $inst
          break
        }
      }
    }
    set made [lmap box $keep_out_boxes {odb::dbBlockage_create $block {*}$box}]
    set failed [catch {stock_detailed_placement {*}$args} message options]
    foreach blockage $made {
      odb::dbBlockage_destroy $blockage
    }
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    puts "Kept cells out of [llength $keep_out_boxes] boxes, [llength $held] unlocked cells held in them"
    return -options $options $message
  }
}

# Count the instances and nets that a round changed inside the given boxes
proc changes_in_boxes {changes boxes} {
  set block [ord::get_db_block]
  set inside [dict create]
  foreach kind {added resized moved} {
    dict set inside $kind 0
    foreach name [dict get $changes $kind] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      lassign [$inst getLocation] x y
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          dict incr inside $kind
          break
        }
      }
    }
  }
  set nets 0
  dict for {name flag} [dict get $changes nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set hit 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} continue
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          set hit 1
          break
        }
      }
      if {$hit} break
    }
    incr nets $hit
  }
  puts [format "In the dense bins: %d added, %d resized and %d moved instances; %d changed nets with a pin there" \
    [dict get $inside added] [dict get $inside resized] [dict get $inside moved] $nets]
}

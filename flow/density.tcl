# Cell density on a grid of square bins

# Add a box's area to the bins that it covers
# The box is in um; the area goes into the global array density_area, keyed by column and row.
proc density_add {x0 y0 x1 y1 size {sign 1}} {
  global density_area
  for {set i [expr {int(floor($x0 / $size))}]} {$i * $size < $x1} {incr i} {
    for {set j [expr {int(floor($y0 / $size))}]} {$j * $size < $y1} {incr j} {
      set dx [expr {min($x1, ($i + 1) * $size) - max($x0, $i * $size)}]
      set dy [expr {min($y1, ($j + 1) * $size) - max($y0, $j * $size)}]
      if {$dx > 0 && $dy > 0} {
        set area [expr {[info exists density_area($i,$j)] ? $density_area($i,$j) : 0.0}]
        set density_area($i,$j) [expr {$area + $sign * $dx * $dy}]
      }
    }
  }
}

proc box_um {box} {
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($micron)}}]
}

# Measure the standard-cell area of every bin
# Fillers, macros and blockages are left out.
proc density_grid {size} {
  global density_area
  array unset density_area
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [$master isBlock]} continue
    density_add {*}[box_um [$inst getBBox]] $size
  }
}

# Measure the room of every bin
# A bin's room is its area inside the core less the placement blockages over it, the hard ones
# over the macro halos and the soft ones at the macro pin edges alike, so that nothing is moved
# into a macro's channel mouth. The result is in the global array density_room.
proc density_room {size} {
  global density_area density_room
  array unset density_room
  set saved [array get density_area]
  array unset density_area
  set block [ord::get_db_block]
  lassign [box_um [$block getCoreArea]] cx0 cy0 cx1 cy1
  density_add $cx0 $cy0 $cx1 $cy1 $size
  foreach blockage [$block getBlockages] {
    lassign [box_um [$blockage getBBox]] x0 y0 x1 y1
    density_add [expr {max($x0, $cx0)}] [expr {max($y0, $cy0)}] [expr {min($x1, $cx1)}] \
      [expr {min($y1, $cy1)}] $size -1
  }
  array set density_room [array get density_area]
  array unset density_area
  array set density_area $saved
}

# Find the densest bins of the core
# Bins of the given size in um whose standard cells (fillers left out) cover more than the given
# share of the bin. Returns the bins as boxes in database units {x0 y0 x1 y1}.
proc dense_bins {size limit} {
  global density_area
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  density_grid $size
  set bins {}
  foreach key [lsort [array names density_area]] {
    set share [expr {$density_area($key) / ($size * $size)}]
    if {$share <= $limit} continue
    lassign [split $key ,] i j
    lappend bins [lmap value [list $i $j [expr {$i + 1}] [expr {$j + 1}]] {expr {round($value * $size * $micron)}}]
    puts [format "Dense bin x %.0f to %.0f um, y %.0f to %.0f um: %.0f%% cells" \
      [expr {$i * $size}] [expr {($i + 1) * $size}] [expr {$j * $size}] [expr {($j + 1) * $size}] [expr {100 * $share}]]
  }
  puts "[llength $bins] bins of $size um over [expr {round(100 * $limit)}]% cells"
  return $bins
}

# Move cells out of bins that are over a share of their room
# Each listed instance whose centre lies in a bin over the limit goes to the nearest bin within
# reach (in um, measured between bin centres) that stays at or under the limit with it, at the
# point of that bin nearest to where it was, 1 um in from the bin's edge. The cells in the
# densest bins go first, and the grid follows each move. The instances are left PLACED for the
# legalizer. Returns the number moved and the number left for want of room.
proc spread_cells {insts size limit reach} {
  global density_area density_room
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  density_grid $size
  density_room $size
  foreach key [array names density_room] {
    if {![info exists density_area($key)]} {
      set density_area($key) 0.0
    }
  }
  set cells {}
  foreach inst $insts {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set key [expr {int(floor($x / $size))}],[expr {int(floor($y / $size))}]
    if {![info exists density_room($key)] || $density_room($key) <= 0} continue
    lappend cells [list [expr {$density_area($key) / $density_room($key)}] $inst $x $y \
      [expr {($x1 - $x0) * ($y1 - $y0)}] [expr {$x - $x0}] [expr {$y - $y0}]]
  }
  set moved 0
  set stuck 0
  set rings [expr {int(ceil($reach / double($size)))}]
  foreach cell [lsort -real -decreasing -index 0 $cells] {
    lassign $cell share inst x y area half_x half_y
    set i [expr {int(floor($x / $size))}]
    set j [expr {int(floor($y / $size))}]
    if {$density_area($i,$j) <= $limit * $density_room($i,$j)} continue
    set best ""
    set best_distance inf
    for {set di -$rings} {$di <= $rings} {incr di} {
      for {set dj -$rings} {$dj <= $rings} {incr dj} {
        set distance [expr {(abs($di) + abs($dj)) * $size}]
        if {$distance == 0 || $distance > $reach || $distance > $best_distance} continue
        set key [expr {$i + $di}],[expr {$j + $dj}]
        if {![info exists density_room($key)] || $density_room($key) < 0.5 * $size * $size} continue
        if {$density_area($key) + $area > $limit * $density_room($key)} continue
        if {$distance < $best_distance || $density_area($key) < $density_area($best)} {
          set best $key
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      incr stuck
      continue
    }
    lassign [split $best ,] bi bj
    set new_x [expr {min(max($x, $bi * $size + 1), ($bi + 1) * $size - 1)}]
    set new_y [expr {min(max($y, $bj * $size + 1), ($bj + 1) * $size - 1)}]
    $inst setLocation [expr {round(($new_x - $half_x) * $micron)}] [expr {round(($new_y - $half_y) * $micron)}]
    $inst setPlacementStatus PLACED
    set density_area($i,$j) [expr {$density_area($i,$j) - $area}]
    set density_area($best) [expr {$density_area($best) + $area}]
    incr moved
  }
  return [list $moved $stuck]
}

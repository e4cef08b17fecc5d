# Frozen macros and power grid

set frozen_layers {M1 M2 M3 M4 M5 M6 M7}

proc stop {message} {
  puts "FAIL frozen_layout: $message"
  exit 1
}

# Read both databases side by side
set databases [dict create]
foreach {role variable} {start START_DB check CHECK_DB} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    stop "cannot read the $role database [expr {[info exists ::env($variable)] ? $::env($variable) : "($variable not set)"}]"
  }
  puts "frozen_layout: reading $::env($variable)"
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $::env($variable)} message]} {
    stop "cannot read $::env($variable): $message"
  }
  if {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
    stop "$::env($variable) holds no block"
  }
  dict set databases $role [[$db getChip] getBlock]
}

# Return each macro's master, location and orientation by instance name
proc macros {block} {
  set found [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $found
}

# Return the supply shapes on the frozen layers, one line each
# A via is kept when either of its metal layers is frozen.
proc supply_shapes {block} {
  global frozen_layers
  set shapes {}
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          if {[[$via getBottomLayer] getName] ni $frozen_layers && [[$via getTopLayer] getName] ni $frozen_layers} continue
          lappend shapes "[$net getName] via [$via getName] [$box getViaXY]"
        } else {
          set layer [[$box getTechLayer] getName]
          if {$layer ni $frozen_layers} continue
          lappend shapes "[$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]"
        }
      }
    }
  }
  return [lsort $shapes]
}

# Print up to five examples of a difference
proc show {label items} {
  foreach item [lrange $items 0 4] {
    puts "frozen_layout:   $label $item"
  }
  if {[llength $items] > 5} {
    puts "frozen_layout:   and [expr {[llength $items] - 5}] more"
  }
}

set failures {}

# Compare the macros
set before [macros [dict get $databases start]]
set after [macros [dict get $databases check]]
if {![dict size $before]} {
  stop "$::env(START_DB) holds no macros"
}
set moved {}
set missing {}
dict for {name place} $before {
  if {![dict exists $after $name]} {
    lappend missing $name
  } elseif {[dict get $after $name] ne $place} {
    lappend moved "$name from {$place} to {[dict get $after $name]}"
  }
}
set added {}
foreach name [dict keys $after] {
  if {![dict exists $before $name]} {
    lappend added $name
  }
}
set macro_count [dict size $before]
puts "frozen_layout: [dict size $before] macros before, [dict size $after] after, [llength $moved] moved or changed, [llength $missing] missing, [llength $added] added"
show moved $moved
show missing $missing
show added $added
if {[llength $moved] || [llength $missing] || [llength $added]} {
  lappend failures "[expr {[llength $moved] + [llength $missing] + [llength $added]}] macros differ"
}

# Compare the supply shapes as two sorted lists
set before [supply_shapes [dict get $databases start]]
set after [supply_shapes [dict get $databases check]]
if {![llength $before]} {
  stop "$::env(START_DB) holds no supply shapes on [join $frozen_layers {, }]"
}
set counts [dict create]
foreach shape $before {
  dict incr counts $shape
}
set extra {}
foreach shape $after {
  if {[dict exists $counts $shape] && [dict get $counts $shape] > 0} {
    dict incr counts $shape -1
  } else {
    lappend extra $shape
  }
}
set lost {}
dict for {shape count} $counts {
  for {set index 0} {$index < $count} {incr index} {
    lappend lost $shape
  }
}
set vias [llength [lsearch -all $before {* via *}]]
puts "frozen_layout: [llength $before] supply shapes before ([expr {[llength $before] - $vias}] wires, $vias vias on [join $frozen_layers {, }]), [llength $after] after, [llength $lost] lost, [llength $extra] new"
show lost $lost
show new $extra
if {[llength $lost] || [llength $extra]} {
  lappend failures "[expr {[llength $lost] + [llength $extra]}] supply shapes differ"
}

if {[llength $failures]} {
  puts "FAIL frozen_layout: [join $failures {, }] between $::env(START_DB) and $::env(CHECK_DB)"
  exit 1
}
puts "PASS frozen_layout: $macro_count macros and [llength $before] supply shapes unchanged between $::env(START_DB) and $::env(CHECK_DB)"

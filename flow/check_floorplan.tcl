# Floorplan and scan check

source flow/stage.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/3_3_detail_place.odb"}]
puts "Checking $database"
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Count each result
set passed 0
set failed 0
proc verdict {ok text} {
  global passed failed
  if {$ok} {
    incr passed
    puts "pass  $text"
  } else {
    incr failed
    puts "FAIL  $text"
  }
}

# Read a recorded floorplan figure
proc recorded {name} {
  set property [odb::dbDoubleProperty_find [ord::get_db_block] $name]
  if {$property eq "NULL"} {
    return ""
  }
  return [$property getValue]
}

# Read the routing targets from the locked limits
set limits [read [open signoff/giske_tas.limits.toml]]
set top_layer ""
set top_supply_layer ""
regexp -line {^top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer
verdict [expr {$top_layer ne "" && $top_supply_layer ne ""}] \
  "limits give signal layers up to $top_layer and supply layers up to $top_supply_layer"

# Outline
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set core_area [expr {$core_width * $core_height}]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set die_area [expr {[$die dx] * [$die dy] / $dbu / $dbu}]
verdict [expr {[$die dx] == round(313.146 * $dbu) && [$die dy] == round(184.680 * $dbu)}] \
  [format "die %.3f x %.3f um (%.1f um2), against the frozen 313.146 x 184.680 um" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] $die_area]
verdict [expr {[$core dx] == round(310.986 * $dbu) && [$core dy] == round(182.520 * $dbu)}] \
  "core against the frozen 310.986 x 182.520 um"
set aspect [expr {$core_width / $core_height}]
verdict [expr {abs($aspect - 1.7) <= 0.034}] [format "core %.3f x %.3f um, aspect %.3f against 1.7" $core_width $core_height $aspect]
set start [recorded start_utilization_pct]
set synthesized [recorded synthesized_cell_area_um2]
if {$start eq "" || $synthesized eq ""} {
  verdict 0 "floorplan records its starting utilization and synthesized area"
} else {
  set start_measured [expr {100 * ($synthesized + $macro_area) / $core_area}]
  verdict [expr {$start == 52.0 && $start_measured <= 52.5}] \
    [format "starting utilization %.2f%% from %.1f um2 of synthesized cells, at most 52%% within 0.5 points" $start_measured $synthesized]
}
set placed [expr {100 * ($cell_area + $macro_area) / $core_area}]
verdict [expr {$placed <= 62.0}] [format "placed utilization %.2f%%, at most 10 points over the start" $placed]

# Macros by row
set north_row {u_outright_bank[0].u_sram u_outright_bank[1].u_sram u_tas_bank[0].u_sram u_calendar_bank[0].u_sram u_synthetic_book}
set south_row {u_outright_bank[2].u_sram u_outright_bank[3].u_sram u_tas_bank[1].u_sram u_calendar_bank[1].u_sram u_implied_book}
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {\\ {}} [$inst getName]] $inst
  }
}
verdict [expr {[dict size $macros] == 10}] "[dict size $macros] macros, against 10"

# Find the edge that holds a macro's signal pins and where its read data sits on that edge
proc pin_edge {inst} {
  set box [$inst getBBox]
  set west 0
  set east 0
  set read_y 0.0
  set read_count 0
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$term getBBox]
    if {[$pin xMin] == [$box xMin]} {
      incr west
    } elseif {[$pin xMax] == [$box xMax]} {
      incr east
    }
    if {[string match rd_out* [[$term getMTerm] getName]]} {
      set read_y [expr {$read_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
      incr read_count
    }
  }
  set side [expr {$west && !$east ? "west" : ($east && !$west ? "east" : "mixed")}]
  return [list $side [expr {$read_count ? $read_y / $read_count : 0}]]
}

set rows [dict create north $north_row south $south_row]
set edges [dict create]
dict for {row names} $rows {
  set last_x ""
  set ordered 1
  foreach name $names {
    set name $name.u_macro
    if {![dict exists $macros $name]} {
      verdict 0 "$name is placed in the $row row"
      continue
    }
    set inst [dict get $macros $name]
    set box [$inst getBBox]
    set orientation [$inst getOrient]
    lassign [pin_edge $inst] side read_y
    dict set edges $name [list $row $side $box]
    if {$row eq "north"} {
      verdict [expr {[$box yMax] == [$core yMax]}] "$name flush with the north core edge"
      verdict [expr {$orientation in {R0 MY}}] "$name in $orientation, north row takes R0 or MY"
      verdict [expr {$read_y < ([$box yMin] + [$box yMax]) / 2.0}] "$name read data faces south to the logic band"
    } else {
      verdict [expr {[$box yMin] == [$core yMin]}] "$name flush with the south core edge"
      verdict [expr {$orientation in {MX R180}}] "$name in $orientation, south row takes MX or R180"
      verdict [expr {$read_y > ([$box yMin] + [$box yMax]) / 2.0}] "$name read data faces north to the logic band"
    }
    verdict [expr {$side ne "mixed"}] "$name has its signal pins on the $side edge"
    if {$last_x ne "" && [$box xMin] < $last_x} {
      set ordered 0
    }
    set last_x [$box xMin]
  }
  verdict $ordered "$row row in data-flow order from west to east"
}

# Channels in front of the pin edges
# Each pin edge that faces a channel needs 20 um of it, so a shared channel needs 40.
dict for {name edge} $edges {
  lassign $edge row side box
  if {$side eq "mixed"} continue
  set near [expr {$side eq "west" ? [$core xMin] : [$core xMax]}]
  set facing 1
  dict for {other other_edge} $edges {
    lassign $other_edge other_row other_side other_box
    if {$other eq $name || $other_row ne $row} continue
    if {$side eq "west" && [$other_box xMax] <= [$box xMin] && [$other_box xMax] > $near} {
      set near [$other_box xMax]
      set facing [expr {$other_side eq "east" ? 2 : 1}]
    } elseif {$side eq "east" && [$other_box xMin] >= [$box xMax] && [$other_box xMin] < $near} {
      set near [$other_box xMin]
      set facing [expr {$other_side eq "west" ? 2 : 1}]
    }
  }
  set channel [expr {abs($near - ($side eq "west" ? [$box xMin] : [$box xMax])) / $dbu}]
  verdict [expr {$channel >= 20.0 * $facing}] [format "%s pin edge faces a %.2f um channel, needs %d" $name $channel [expr {20 * $facing}]]
}

# Keep-outs
set halo [recorded macro_halo_um]
verdict [expr {$halo ne "" && $halo > 0}] "macro halo recorded as $halo um"
if {$halo ne ""} {
  set margin [expr {round($halo * $dbu)}]
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cell [$inst getBBox]
    dict for {name edge} $edges {
      set box [lindex $edge 2]
      if {[$cell xMax] > [$box xMin] - $margin && [$cell xMin] < [$box xMax] + $margin &&
          [$cell yMax] > [$box yMin] - $margin && [$cell yMin] < [$box yMax] + $margin} {
        incr intruders
        if {$intruders <= 5} {
          puts "      [$inst getName] lies within the halo of $name"
        }
      }
    }
  }
  verdict [expr {$intruders == 0}] "no cell within $halo um of a macro ($intruders found)"
}
dict for {name edge} $edges {
  lassign $edge row side box
  set guarded 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] || [$area yMin] > [$box yMin] || [$area yMax] < [$box yMax]} continue
    if {($side eq "west" && [$area xMax] == [$box xMin]) || ($side eq "east" && [$area xMin] == [$box xMax])} {
      set guarded 1
    }
  }
  verdict $guarded "$name has a soft keep-out along its pin edge"
}

# Pin sides
set sides {west {delta_*} east {upd_*} south {H* scan_* clk rst_n}}
set misplaced {}
set unplaced {}
set pin_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    lappend unplaced $name
    continue
  }
  set pin [lindex $boxes 0]
  dict set pin_layers [[$pin getTechLayer] getRoutingLevel] 1
  set expected ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  set actual [expr {[$pin xMin] == [$die xMin] ? "west" : ([$pin xMax] == [$die xMax] ? "east" :
    ([$pin yMin] == [$die yMin] ? "south" : "north"))}]
  if {$actual ne $expected} {
    lappend misplaced "$name on $actual"
  }
  if {$name eq "clk"} {
    set offset [expr {abs(([$pin xMin] + [$pin xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / $dbu}]
    verdict [expr {$offset <= 1.0}] [format "clk pin %.2f um from the centre of the south edge" $offset]
  }
}
verdict [expr {![llength $unplaced]}] "every signal pin is placed ([llength $unplaced] unplaced)"
verdict [expr {![llength $misplaced]}] "every signal pin on its edge: [lrange $misplaced 0 4]"

# Routing layers
set top_level [expr {$top_layer eq "" ? 0 : [[$tech findLayer $top_layer] getRoutingLevel]}]
set supply_level [expr {$top_supply_layer eq "" ? 0 : [[$tech findLayer $top_supply_layer] getRoutingLevel]}]
set max_level [$block getMaxRoutingLayer]
verdict [expr {$max_level == $top_level}] "routing stops at level $max_level, $top_layer is level $top_level"
verdict [expr {[tcl::mathfunc::max {*}[dict keys $pin_layers]] <= $top_level}] \
  "signal pins on levels [lsort -integer [dict keys $pin_layers]]"
set high_signals 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      incr high_signals
    }
  }
}
verdict [expr {$high_signals == 0}] "no signal wire above $top_layer ($high_signals found)"
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set layers {}
  set pins {}
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          dict set layers [[$shape getTechLayer] getName] 1
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict set pins [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  verdict [expr {"M8" in [dict keys $layers] && $top_supply_layer in [dict keys $layers]}] \
    "$supply straps on [lsort [dict keys $layers]]"
  verdict [expr {[dict keys $pins] eq [list $top_supply_layer]}] "$supply pins on [dict keys $pins]"
}

# Scan chains
set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_flops $inst 0
  } elseif {[string match DFF* $master]} {
    incr plain_flops
  }
}
verdict [expr {$plain_flops == 0}] "every flop is a scan flop ($plain_flops plain flops)"

# Collect the nets of the scan enable's buffer tree
set enable_nets [dict create]
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  dict set enable_nets $net 1
  foreach term [$net getITerms] {
    set cell [$term getInst]
    if {[$term isInputSignal] && [string match BUF* [[$cell getMaster] getName]]} {
      set output [$cell findITerm Y]
      if {[$output getNet] ne "NULL" && ![dict exists $enable_nets [$output getNet]]} {
        lappend pending [$output getNet]
      }
    }
  }
}
set free_enables 0
dict for {inst seen} $scan_flops {
  if {![dict exists $enable_nets [[$inst findITerm SE] getNet]]} {
    incr free_enables
  }
}
verdict [expr {$free_enables == 0}] "every scan enable on scan_en ($free_enables elsewhere)"

# Follow a chain from its scan input
# Repair may have put buffers on the scan nets, so each step searches the buffer tree that
# a net drives for the one scan input and the scan output it reaches.
proc trace_chain {chain} {
  upvar scan_flops scan_flops
  set block [ord::get_db_block]
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set flops {}
  while {$net ne "NULL"} {
    set next ""
    set ends {}
    set nets [list $net]
    while {[llength $nets]} {
      set nets [lassign $nets branch]
      lappend ends {*}[lmap bterm [$branch getBTerms] {$bterm getName}]
      foreach term [$branch getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {[[$term getMTerm] getName] eq "SI" && [dict exists $scan_flops $inst]} {
          if {$next ne ""} {
            error "net [$net getName] feeds two scan inputs"
          }
          set next $inst
        } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
    if {$next eq ""} {
      if {"scan_out\[$chain\]" ni $ends} {
        error "chain $chain stops at [$net getName] without reaching scan_out\[$chain\]"
      }
      return $flops
    }
    if {[dict get $scan_flops $next]} {
      error "chain $chain passes [$next getName] twice"
    }
    dict set scan_flops $next 1
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  error "chain $chain ends in an open output"
}

set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  if {[catch {trace_chain $chain} flops]} {
    verdict 0 "chain $chain: $flops"
    continue
  }
  set ports [lsort -unique [lmap inst $flops {clock_port [$inst findITerm CLK]}]]
  set expected [expr {$chain == 15 ? "HCLK" : "clk"}]
  verdict [expr {$ports eq [list $expected]}] "chain $chain: [llength $flops] flops on $ports, against $expected"
  set last [lindex $flops end]
  verdict [expr {$last ne "" && ![string match *first_stage* [$last getName]]}] \
    "chain $chain ends on [expr {$last eq "" ? "nothing" : [$last getName]}], not a first synchronizer stage"
  if {$chain < 15} {
    lappend lengths [llength $flops]
  }
}
set missing [llength [lsearch -all [dict values $scan_flops] 0]]
verdict [expr {$missing == 0}] "every scan flop is on a chain ($missing left out)"
if {[llength $lengths]} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  verdict [expr {$longest - $shortest <= max(2, 0.02 * $longest)}] "clk chains from $shortest to $longest flops"
}

puts "floorplan check: $passed passed, $failed failed"
if {$failed} {
  exit 1
}

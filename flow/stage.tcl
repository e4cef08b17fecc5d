# Stage setup

set platform $::env(FLOW_HOME)/platforms/asap7
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/giske_tas"}]
set_thread_count 8

# Read the slow corner
# The cells come first, so that the session works in their units of ps and fF.
proc read_slow_corner {} {
  global platform
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
    }
  }
  read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
}

# Read the technology and the cells
proc read_kit_lefs {} {
  global platform
  read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef -library $platform/lef/fakeram7_64x256.lef
}

# Open the previous stage's database
proc open_stage {name} {
  global build
  puts "Reading $build/$name.odb"
  read_db $build/$name.odb
}

# Bar cells from mapping and repair
# SLVT waits for the repair after placement, where it is allowed on critical paths only.
proc bar_cells {} {
  foreach pattern [concat $::env(DONT_USE_CELLS) {*_ASAP7_75t_SL}] {
    set_dont_use [get_lib_cells $pattern]
  }
}

# Free the scan enable for buffering
# Case analysis holds scan_en at one value in each mode, and the repair leaves a constant net
# alone, which kept 17,000 scan flop and clock gate loads on one unbuffered net. The net is freed
# only while its buffers go in, and held low again afterwards, because its buffer chain takes
# about 2.4 ns and only has to meet the 10 ns shift period.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}

proc hold_scan_enable {} {
  set_case_analysis 0 [get_ports scan_en]
}

# Buffer every port
# A port is to meet buffers or inverters only, and the clock ports get the tree's. A port whose net
# reaches any other cell gets a buffer placed at the port, on the core side: an input's buffer
# takes over the whole net, and an output's drives the port alone. buffer_ports passes over
# scan_en under case analysis, so each buffer goes in by insert_buffer.
proc unbuffered_ports {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk HCLK}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach term [$net getITerms] {
      if {![string match {BUF*} [[[$term getInst] getMaster] getName]] &&
          ![string match {INV*} [[[$term getInst] getMaster] getName]]} {
        lappend found $bterm
        break
      }
    }
  }
  return $found
}

proc buffer_every_port {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set ports [unbuffered_ports]
  puts "[llength $ports] ports meet logic with no buffer: [lmap bterm [lrange $ports 0 9] {$bterm getName}]"
  set count 0
  foreach bterm $ports {
    incr count
    set box [$bterm getBBox]
    set inset [expr {2 * $units}]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
    set location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
    if {[$bterm getIoType] eq "INPUT"} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [[$bterm getNet] getName]] \
        -buffer_name port_buffer_$count -net_name port_net_$count -location $location
    } else {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_ports [$bterm getName]] \
        -buffer_name port_buffer_$count -net_name port_net_$count -location $location
    }
  }
  set left [llength [unbuffered_ports]]
  if {$left} {
    error "$left ports still meet logic with no buffer"
  }
}

# Count cells by threshold voltage
proc report_vt_share {} {
  set counts [dict create R 0 L 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
      incr total
    }
  }
  dict for {vt count} $counts {
    puts [format "%-3s cells %7d  %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
  }
}

# Read constraints and stop on any warning
# A name that matches nothing is only a warning in OpenSTA, so the text of the read is checked.
proc read_constraints {file} {
  puts "Reading $file"
  utl::teeStringBegin
  set failed [catch {read_sdc $file} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    error "$file: $message"
  }
  set warnings [regexp -all -inline -line -nocase {^.*warning.*$} $text]
  if {[llength $warnings]} {
    error "$file gave [llength $warnings] warnings:\n[join $warnings \n]"
  }
}

# Stop on unconstrained endpoints and other gaps in the constraints
# check_setup passes an output without an output delay, so each output is traced as well.
proc check_constraints {} {
  puts "Checking constraints"
  if {![check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -generated_clocks -loops]} {
    error "check_setup found gaps in the constraints"
  }
  set open {}
  foreach port [all_outputs] {
    foreach end [find_timing_paths -to $port -unconstrained -group_path_count 1] {
      if {[$end is_unconstrained]} {
        lappend open [get_full_name $port]
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] outputs are unconstrained: [lrange $open 0 9]"
  }
}

# Stop on an instance without supply
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      set type [[$term getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      if {[$term getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "Unconnected supply pin [$inst getName]/[[$term getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    error "$open supply pins are unconnected"
  }
  puts "Every supply pin is connected"
}

# Stop on a macro outside the core, off the grid or over another
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
      error "Macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "Macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "Macro $name is off the manufacturing grid"
    }
    foreach {other_name other} $placed {
      set overlap_x [expr {min([$box xMax], [$other xMax]) - max([$box xMin], [$other xMin])}]
      set overlap_y [expr {min([$box yMax], [$other yMax]) - max([$box yMin], [$other yMin])}]
      if {$overlap_x > 0 && $overlap_y > 0} {
        error "Macro $name overlaps $other_name"
      }
    }
    lappend placed $name $box
  }
  puts "Placement of [expr {[llength $placed] / 2}] macros is legal"
}

# Find the clock port behind a clock pin
# The walk passes clock gates and the buffers of the tree.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      error "Clock net [$net getName] has no driver"
    }
    set inputs {}
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      error "Clock net [$net getName] is driven by [$driver getName], which is neither a gate nor a buffer"
    }
  }
  error "Clock of [[$iterm getInst] getName] is more than 32 cells from a port"
}

# Write the stage's database
proc save_stage {name} {
  global build
  write_db $build/$name.odb
  puts "Wrote $build/$name.odb"
}

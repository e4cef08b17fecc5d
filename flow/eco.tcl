# Giske-TAS repair on the routed database
#
# Timing, slew and port buffers are repaired on extracted wires, and the router's leftover
# violations are routed again. Only new, resized and moved cells change place, and only their
# nets and the nets that the router left in violation lose their wires.

source flow/stage.tcl
source flow/corners.tcl
read_corners {slow fast}
open_stage 5_2_detail_route
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source flow/layer_rc.tcl
set_estimated_rc
file mkdir $build/reports
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set stage_start [clock seconds]

# The router runs on 4 pinned threads, so that a rerun repeats exactly. Its memory grows with
# the thread count, and at 8 threads a first attempt ran out of the machine's 48 GB.
set_thread_count 4
set_routing_layers -signal M2-M7 -clock M4-M7

# Time both corners on extracted wires
# extract_parasitics fills the database's own parasitics, which the timer does not read, so they
# go through a SPEF. Without that step the timer saw the pins' load alone: the routed stage read
# +77.9 ps of setup at the slow corner where the wires gave -115.7 ps. The extraction rules are
# the kit's one set, so both corners read the same file.
proc read_extraction {name} {
  global platform build
  set spef $build/reports/$name.spef
  file delete -force $spef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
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

read_extraction 5_3_before
report_slacks "Before repair"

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

lassign [snapshot] cells_before nets_before

# Buffer the ports
global_route -start_incremental
buffer_every_port

# Repair slew and capacitance
# Case analysis holds scan_en, and the repair passes over a constant net, so the enable is freed
# while its buffers go in: its slew at the clock gates' SE pins is judged in every mode.
bar_cells
free_scan_enable
repair_design -slew_margin 5 -cap_margin 5
hold_scan_enable

# Repair setup at the slow corner, with SLVT offered as after placement
# The margin covers the change from the estimate of new and moved nets to their extraction.
foreach pattern $::env(DONT_USE_CELLS) {
  set_dont_use [get_lib_cells $pattern]
}
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 20

# Repair hold at both corners, without SLVT
bar_cells
repair_timing -hold -hold_margin 5

# Legalize the new and changed cells
# The others are locked, so that they keep their place and their wires.
set locked {}
foreach inst [$block getInsts] {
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

# Take the wires off every net whose pins changed or whose cells changed or moved
lassign [snapshot] cells_after nets_after
set changed_cells 0
set rerouted [dict create]
dict for {name state} $cells_after {
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} continue
  incr changed_cells
  foreach term [[$block findInst $name] getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set rerouted [$net getName] 1
    }
  }
}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set rerouted $name 1
  }
}
set removed_cells [llength [lmap name [dict keys $cells_before] {
  if {[dict exists $cells_after $name]} continue
  set name
}]]
puts "Repair changed or added $changed_cells cells and removed $removed_cells"

# Route again the nets in the router's leftover violations
# Their names come from the routed stage's report; supply nets keep their wires.
set violation_nets 0
set report [open $build/reports/5_2_drc.rpt]
foreach line [split [read $report] \n] {
  if {![regexp {^\s*srcs:} $line]} continue
  foreach source [regexp -all -inline {net:\S+} $line] {
    # The report escapes brackets in hierarchical names, as the database does for some nets.
    set name [string range $source 4 end]
    if {[$block findNet $name] eq "NULL"} {
      set name [string map {\\ {}} $name]
    }
    if {$name in {VDD VSS}} continue
    if {[$block findNet $name] eq "NULL"} {
      error "The routing report names net $name, which the database does not hold"
    }
    if {![dict exists $rerouted $name]} {
      incr violation_nets
    }
    dict set rerouted $name 1
  }
}
close $report
puts "Nets in the router's leftover violations: $violation_nets more to route again"

set destroyed 0
dict for {name flag} $rerouted {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "Wires taken off [dict size $rerouted] nets, $destroyed of which had wires"
global_route -end_incremental -congestion_report_file $build/reports/5_3_congestion.rpt

# Keep the routed nets out of the router's work
# In a new session the router routes every net that has guides, wired or not: with all guides
# kept, it took every guide of the design into track assignment. Nets that keep their wires
# lose their guides, so that only the open nets are routed.
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    $net clearGuides
    incr cleared
  }
}
puts "Guides cleared on $cleared routed nets"

# Route the open nets
set start [clock seconds]
detailed_route -output_drc $build/reports/5_3_drc.rpt -droute_end_iter 20 -verbose 1
puts "Detailed routing took [expr {[clock seconds] - $start}] s"
set left [detailed_route_num_drvs]
puts "Routing violations left: $left, listed in $build/reports/5_3_drc.rpt"
if {![design_is_routed]} {
  error "Some nets are not routed"
}
check_antennas -report_file $build/reports/5_3_antennas.rpt
global_connect
check_supplies
save_stage 5_3_eco

# Report timing on the new wires
read_extraction 5_3_after
report_slacks "After repair"
report_checks -path_delay max -scenes slow -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout}
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -group_path_count 1 -format end
}
foreach corner {slow fast} {
  report_tree $corner
}
report_vt_share
report_design_area
puts "Peak memory [lindex [exec grep VmHWM /proc/[pid]/status] 1] kB"
puts "Stage took [expr {[clock seconds] - $stage_start}] s"

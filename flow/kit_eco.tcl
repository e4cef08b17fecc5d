# Giske-TAS kit-update ECO

source flow/stage.tcl
source flow/corners.tcl
source flow/layer_rc.tcl
source flow/eco_lib.tcl
source flow/clock_repair.tcl
source flow/route_markers.tcl
read_corners {slow fast}
set start_stage [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "6_final"}]
open_stage $start_stage
set ::clock_tree_built 1
read_constraints constraints/func.sdc
file mkdir $build/reports
set block [ord::get_db_block]
set db [ord::get_db]
set stage_start [clock seconds]

# Repair and route on 14 threads
# The router routes every signal net again from its guides and takes about 48 GB whatever its
# thread count, as the full route did at 8, 12 and 14 threads, so the stage needs swap beside
# the machine's 47 GB and gains from every thread.
set_thread_count 14
set_routing_layers -signal M2-M7 -clock M4-M7

# Test switch for a start database that is only globally routed
# ECO_SKIP_DETAIL_ROUTE=1 stops the routing after the global route and times on its estimate,
# because extraction needs detailed wires. The database saved in this mode is not routed.
set detail_route [expr {!([info exists ::env(ECO_SKIP_DETAIL_ROUTE)] && $::env(ECO_SKIP_DETAIL_ROUTE))}]
if {!$detail_route && ![grt::have_routes]} {
  error "$start_stage holds no global routes"
}

# Read the kit update
set kit_update [expr {[info exists ::env(KIT_UPDATE)] ? $::env(KIT_UPDATE) : "$build/kit_update"}]
set rules $kit_update/rcx_patterns.rules
if {![file exists $rules]} {
  error "No extraction rules at $rules"
}
set banned [read_banned_cells $kit_update/dont_use.txt]
set banned_set [dict create]
foreach name $banned {
  dict set banned_set $name 1
}
bar_cells
bar_banned_cells $banned

# Read the updated layer values
# A via line is applied as it stands. The file's wire averages are passed over, because the
# averages are built from the layers below, as for every other stage.
source $platform/setRC.tcl
set layers [dict create]
set channel [open $kit_update/layer_rc.tcl]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(#|$)} $line] || [regexp {^\s*set_wire_rc\s+-(signal|clock)\s} $line]} continue
  if {[regexp {^\s*set_layer_rc\s+-via\s+\S+\s+-resistance\s+\S+\s*$} $line]} {
    set_layer_rc {*}[lrange $line 1 end]
    continue
  }
  if {![regexp {^\s*set_layer_rc((?:\s+-\w+\s+\S+)+)\s*$} $line -> words] || [catch {dict create {*}$words} options] ||
      ![dict exists $options -layer] || ![dict exists $options -resistance] || ![dict exists $options -capacitance] ||
      ![string is double -strict [dict get $options -resistance]] ||
      ![string is double -strict [dict get $options -capacitance]]} {
    error "$kit_update/layer_rc.tcl has a line that is not a layer's or a via's values: $line"
  }
  dict set layers [dict get $options -layer] $options
}
close $channel
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $layers $layer]} {
    error "No values for $layer in $kit_update/layer_rc.tcl"
  }
}

# Estimate new wires on the updated values
# The update raises the wires' own capacitance, and the project's factors make up what the
# estimate misses against extraction of this design (signal_cap_scale, clock_cap_scale), so
# both apply: each signal layer gets the updated value times the signal factor, and the averages
# for unrouted nets get the signal and clock factors. M1 serves pin access only and keeps the
# updated value as it is.
dict for {layer options} $layers {
  set capacitance [dict get $options -capacitance]
  if {$layer in {M2 M3 M4 M5 M6 M7}} {
    set capacitance [expr {$capacitance * $signal_cap_scale}]
  }
  set_layer_rc -layer $layer -resistance [dict get $options -resistance] -capacitance $capacitance
}
proc layer_mean {layers names option} {
  return [mean [lmap name $names {dict get $layers $name $option}]]
}
set signal_layers {M2 M3 M4 M5 M6 M7}
set clock_layers {M5 M6 M7}
set signal_rc [list [layer_mean $layers $signal_layers -resistance] \
  [expr {[layer_mean $layers $signal_layers -capacitance] * $signal_cap_scale}]]
set clock_rc [list [layer_mean $layers $clock_layers -resistance] \
  [expr {[layer_mean $layers $clock_layers -capacitance] * $clock_cap_scale}]]
set_wire_rc -signal -resistance [lindex $signal_rc 0] -capacitance [lindex $signal_rc 1]
set_wire_rc -clock -resistance [lindex $clock_rc 0] -capacitance [lindex $clock_rc 1]
puts [format "Estimating signal wires at %.4f kohm/um and %.4f fF/um, clock wires at %.4f and %.4f" \
  {*}$signal_rc {*}$clock_rc]

# Time both corners on extracted wires before the change
# The estimate of the test mode is made after the swap instead, because after an estimate the
# resizer stops on nets that were edited outside it (EST-0104).
if {$detail_route} {
  read_extraction 7_kit_eco_before $rules
  report_slacks "Before the kit ECO"
}

# Take out the fillers
# The legalizer needs the gaps, and the rows are filled again afterwards with the same masters.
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

set before [snapshot]

# Split long leaf nets and move late gates ahead of their delay buffers, as in the routed repair
if {$detail_route} {
  split_leaf_nets 45 kit_leaf_split
  remove_late_delays 25
}
route_globally 7_kit_eco
global_route -start_incremental

# Return a cell's threshold and its drive from the name, such as 0.33 for xp33 and 1.5 for x1p5
proc cell_threshold {name} {
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $name -> threshold]} {
    return ""
  }
  return $threshold
}

proc cell_drive {name} {
  if {![regexp {x(\d*)(?:p(\d+))?f?_ASAP7_75t_[A-Z]+$} $name -> whole fraction]} {
    return ""
  }
  return [expr {($whole eq "" ? 0 : $whole) + ($fraction eq "" ? 0.0 : "0.$fraction")}]
}

# Tell whether a master may stand in for a banned cell of the given threshold
# A cell on SLVT may stay there, since the setup repair chose it, and SLVT stays barred for the rest.
proc replacement_allowed {name threshold} {
  global banned_set
  if {[dict exists $banned_set $name] || [[ord::get_db] findMaster $name] eq "NULL"} {
    return 0
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  set own [cell_threshold $name]
  return [expr {$own in {R L} || ($own eq "SL" && $threshold eq "SL")}]
}

# Collect the Liberty cells of the slow corner, which is read first
set library_cells [dict create]
foreach cell [get_lib_cells */*] {
  if {![dict exists $library_cells [$cell name]]} {
    dict set library_cells [$cell name] $cell
  }
}

# Find the like cell of a banned master
# A like cell has the same ports, functions and arcs. The same threshold comes first, then the
# nearest drive at or above the old one, then the narrower cell. An empty result means that no
# allowed cell is alike.
proc like_cell {name} {
  global library_cells
  set old [dict get $library_cells $name]
  set threshold [cell_threshold $name]
  set order [dict get {R {R L} L {L R} SL {SL L R}} $threshold]
  set drive [cell_drive $name]
  set ranked {}
  dict for {other cell} $library_cells {
    if {![replacement_allowed $other $threshold] || ![sta::equiv_cells $old $cell]} continue
    set other_drive [cell_drive $other]
    if {$other_drive eq ""} continue
    lappend ranked [list $other [lsearch $order [cell_threshold $other]] [expr {$other_drive < $drive}] \
      [expr {abs($other_drive - $drive)}] [[[ord::get_db] findMaster $other] getWidth]]
  }
  foreach index {4 3 2 1} type {integer real integer integer} {
    set ranked [lsort -$type -index $index $ranked]
  }
  return [lindex $ranked 0 0]
}

# Plan a replacement for every banned instance before changing any
set plans [dict create]
set banned_insts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $banned_set $master]} continue
  lappend banned_insts $inst
  if {[dict exists $plans $master]} continue
  if {[regexp {^(FA|HA)x} $master]} {
    dict set plans $master group
  } elseif {[cell_drive $master] ne "" && [cell_threshold $master] in {R L SL}} {
    dict set plans $master [like_cell $master]
  } else {
    dict set plans $master ""
  }
}
set unplanned [dict keys [dict filter $plans value {}]]
if {[llength $unplanned]} {
  error "No allowed like cell for [join $unplanned {, }]"
}
puts "[llength $banned_insts] instances of banned masters in $start_stage"

# Add a gate or a net of a group under a free name
proc free_name {prefix kind} {
  global name_count
  set block [ord::get_db_block]
  while 1 {
    set name ${prefix}_[incr name_count($prefix)]
    if {$kind eq "inst"} {
      set found [$block findInst $name]
    } else {
      set found [$block findNet $name]
    }
    if {$found eq "NULL"} {
      return $name
    }
  }
}

proc add_net {} {
  return [odb::dbNet_create [ord::get_db_block] [free_name kit_eco_net net]]
}

# The gate goes at the place given as x, y and orientation, and the place just beyond it is returned.
proc add_gate {stem threshold place pins} {
  set master [[ord::get_db] findMaster ${stem}_ASAP7_75t_$threshold]
  if {$master eq "NULL" || ![replacement_allowed [$master getName] $threshold]} {
    error "Gate ${stem}_ASAP7_75t_$threshold is not an allowed cell"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master [free_name kit_eco_gate inst]]
  lassign $place x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  return [list [expr {$x + [$master getWidth]}] $y $orient]
}

# Tell whether an output net reaches anything besides its driver
proc output_loaded {net driver} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach term [$net getITerms] {
    if {[$term getInst] ne $driver} {
      return 1
    }
  }
  return 0
}

# Replace an adder by a group of gates
# The kit's adders have inverted outputs: CON is the complement of the carry and SN of the sum.
# A half adder becomes NAND2 and XNOR2, a full adder MAJ and an inverter for CON and XOR2 into
# XNOR2 for SN, each on the adder's threshold and from its spot along the row. An output that
# drives nothing gets no gates. Returns the gates' masters.
proc replace_adder {inst} {
  set master [[$inst getMaster] getName]
  set threshold [cell_threshold $master]
  set full [string match FA* $master]
  set inputs [expr {$full ? {A B CI} : {A B}}]
  set nets [dict create]
  foreach pin [concat $inputs {CON SN}] {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  foreach pin $inputs {
    if {[dict get $nets $pin] eq "NULL"} {
      error "Input $pin of [$inst getName] is open"
    }
  }
  set carry [output_loaded [dict get $nets CON] $inst]
  set sum [output_loaded [dict get $nets SN] $inst]
  set place [list {*}[$inst getLocation] [$inst getOrient]]
  odb::dbInst_destroy $inst
  foreach pin {CON SN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }

  dict with nets {
    set gates {}
    if {$full && $carry} {
      set majority [add_net]
      set place [add_gate MAJx2 $threshold $place [dict create A $A B $B C $CI Y $majority]]
      set place [add_gate INVx1 $threshold $place [dict create A $majority Y $CON]]
      lappend gates MAJx2 INVx1
    } elseif {$carry} {
      set place [add_gate NAND2x1 $threshold $place [dict create A $A B $B Y $CON]]
      lappend gates NAND2x1
    }
    if {$full && $sum} {
      set partial [add_net]
      set place [add_gate XOR2x1 $threshold $place [dict create A $A B $B Y $partial]]
      set place [add_gate XNOR2x1 $threshold $place [dict create A $partial B $CI Y $SN]]
      lappend gates XOR2x1 XNOR2x1
    } elseif {$sum} {
      set place [add_gate XNOR2x1 $threshold $place [dict create A $A B $B Y $SN]]
      lappend gates XNOR2x1
    }
  }
  return $gates
}

# Swap the banned cells for like cells and the adders for gate groups
set swaps [dict create]
set groups [dict create]
foreach inst $banned_insts {
  set master [[$inst getMaster] getName]
  set plan [dict get $plans $master]
  if {$plan eq "group"} {
    set gates [replace_adder $inst]
    dict incr groups "$master -> [expr {[llength $gates] ? [join $gates {, }] : {nothing, no output was used}}]"
  } else {
    if {![$inst swapMaster [$db findMaster $plan]]} {
      error "[$inst getName] could not take the master $plan"
    }
    dict incr swaps "$master -> $plan"
  }
}
puts "Swapped [tcl::mathop::+ 0 {*}[dict values $swaps]] instances for like cells:"
dict for {pair count} $swaps {
  puts [format "  %-50s %5d" $pair $count]
}
puts "Replaced [tcl::mathop::+ 0 {*}[dict values $groups]] adders by gate groups:"
dict for {pair count} $groups {
  puts [format "  %-50s %5d" $pair $count]
}
check_banned_cells $banned

if {!$detail_route} {
  estimate_parasitics -global_routing
  report_slacks "After the swap, before repair"
}

# Estimate the wires of the nets that the repair changes
# The extraction times the nets that keep their wires. A net that the repair creates or changes
# has no wire until it is routed, and with the extraction alone the timer saw its pins only
# (EST-0027): a slew buffer then went on a net of 51.5 fF of wire that it could not drive, and
# after the route setup at SS was -134.8 ps (runs/kit-update.rst). So every net first gets the
# estimate of its global route on the updated layer values and the project's factors, and the
# extraction is read over it; the resizer estimates each net again, on its incremental global
# route, as it changes it. The placement estimate, used here before, fell short of the routed
# wires of the repair's nets by 2 to 3 times (runs/kit-update.rst, second form). The estimate is
# made after the swap, because after an estimate the resizer stops on nets that were edited
# outside it (EST-0104).
if {$detail_route} {
  estimate_parasitics -global_routing
  foreach corner {slow fast} {
    read_spef -corner $corner $build/reports/7_kit_eco_before.spef
  }
  report_slacks "After the swap, on the extraction"
}

# Repair on the new capacitance
repair_on_wires $banned
if {$detail_route} {
  report_slacks "After the repair, on the extraction and on estimates for the changed nets"
}

# Legalize, and route the changed nets globally again
place_changed_cells [lindex $before 0]
global_route -end_incremental -congestion_report_file $build/reports/7_kit_eco_congestion.rpt

# Buffer halfway the nets still over their slew limit on their global routes, as the routed
# repair does (flow/eco.tcl)
if {$detail_route} {
  buffer_slow_rounds kit_slew_half [lindex $before 0] $build/reports/7_kit_eco_congestion.rpt
}
set changes [snapshot_changes $before]
report_far_guides [dict keys [dict get $changes nets]] 40

# Fill the rows again
if {[dict size $fillers]} {
  filler_placement [dict keys $fillers]
}

# Route every signal net in detail from its guides, then route the nets of any violations left
# again in the same session (flow/route_markers.tcl), as the routed repair does
if {$detail_route} {
  reroute_from_guides 7_kit_eco
  if {[detailed_route_num_drvs] > 0} {
    save_stage 7_kit_eco_route_first
    reroute_marker_nets $build/reports/7_kit_eco_drc.rpt 7_kit_eco_second
  }
} else {
  puts "Detailed routing left out (ECO_SKIP_DETAIL_ROUTE)"
}
global_connect
check_supplies
check_banned_cells $banned
save_stage 7_kit_eco_route

# Report timing after the change
if {$detail_route} {
  read_extraction 7_kit_eco_after $rules
} else {
  estimate_parasitics -global_routing
}
report_slacks "After the kit ECO"

# The extraction rewrote the wires in memory, so the database is not saved again. The
# threshold recovery reads the saved stage with the SPEF just written (flow/recover.tcl),
# and writes the post-ECO database, DEF and netlist.
report_worst_paths
foreach corner {slow fast} {
  report_tree $corner
}
report_vt_share
report_design_area
puts [format "Instances added %d, removed %d, resized %d, moved %d; nets rerouted %d" \
  [llength [dict get $changes added]] [llength [dict get $changes removed]] \
  [llength [dict get $changes resized]] [llength [dict get $changes moved]] [dict size [dict get $changes nets]]]
puts "Peak memory [lindex [exec grep VmHWM /proc/[pid]/status] 1] kB"
puts "Stage took [expr {[clock seconds] - $stage_start}] s"

# Giske-TAS floorplan

source flow/stage.tcl
read_slow_corner

# Read the netlist
read_kit_lefs
puts "Reading $::env(NETLIST)"
read_verilog $::env(NETLIST)
link_design giske_tas
read_constraints constraints/func.sdc

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Count cells by unit
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set unit top
  regexp {^([^/]+)/} [$inst getName] -> unit
  if {![info exists unit_cells($unit)]} {
    set unit_cells($unit) 0
    set unit_flops($unit) 0
    set unit_gates($unit) 0
    set unit_area($unit) 0.0
  }
  incr unit_cells($unit)
  set unit_area($unit) [expr {$unit_area($unit) + $area}]
  if {[string match DFF* [$master getName]]} {
    incr unit_flops($unit)
  } elseif {[string match ICG* [$master getName]]} {
    incr unit_gates($unit)
  }
}
puts [format "%-14s %8s %8s %8s %10s" unit cells flops gates area_um2]
foreach unit [lsort [array names unit_cells]] {
  puts [format "%-14s %8d %8d %8d %10.1f" $unit $unit_cells($unit) $unit_flops($unit) $unit_gates($unit) $unit_area($unit)]
}
set totals {}
foreach count {unit_cells unit_flops unit_gates} {
  lappend totals [tcl::mathop::+ {*}[lmap unit [array names $count] {set ${count}($unit)}]]
}
puts [format "%-14s %8d %8d %8d %10.1f" total {*}$totals $cell_area]

# Build the frozen outline
# The core and die were fixed at RTL freeze from 13,956 um2 of cells and 15,561 um2 of macros at
# 52% utilization. Rows come in multiples of eight plus four, and the core sits 1.08 um inside
# the die, so that macro pins on M4 land on tracks in both row orientations.
set start_utilization 0.52
set start_tolerance 0.005
set site_width 0.054
set margin 1.08
set core_width 310.986
set core_height 182.520
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "Core %.3f x %.3f um, die %.3f x %.3f um, aspect %.3f, utilization %.2f%%" \
  $core_width $core_height $die_width $die_height [expr {$core_width / $core_height}] [expr {100 * $utilization}]]

# Stop when the cells no longer fit the outline
if {$utilization > $start_utilization + $start_tolerance} {
  error [format "Cells need %.2f%% of the frozen core, over the starting %.0f%%" \
    [expr {100 * $utilization}] [expr {100 * $start_utilization}]]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Record the starting point for the floorplan check
odb::dbDoubleProperty_create $block start_utilization_pct [expr {100 * $start_utilization}]
odb::dbDoubleProperty_create $block synthesized_cell_area_um2 $cell_area

# Find the macros
# The database keeps the escapes of bracketed names, so they are dropped for the lookup.
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {\\ {}} [$inst getName]] $inst
  }
}
puts "Found [dict size $macros] macros"

# Order the macros by the data flow
# Each column has its pin edge on one side, and each side that pins face gets a 20 um channel.
# Two pairs stand back to back, so the five columns need four channels, and the one that two
# pin edges share is 40 um wide.
set north_row {u_outright_bank[0].u_sram u_outright_bank[1].u_sram u_tas_bank[0].u_sram u_calendar_bank[0].u_sram u_synthetic_book}
set south_row {u_outright_bank[2].u_sram u_outright_bank[3].u_sram u_tas_bank[1].u_sram u_calendar_bank[1].u_sram u_implied_book}
set pin_sides {west west east west east}
set channel_width 20.0
set columns [llength $pin_sides]
set sample [dict get $macros [lindex $north_row 0].u_macro]
set macro_width [expr {double([[$sample getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[$sample getMaster] getHeight]) / $dbu}]

# Size the channels
set needs {}
for {set gap 0} {$gap <= $columns} {incr gap} {
  set facing 0
  if {$gap > 0 && [lindex $pin_sides $gap-1] eq "east"} {
    incr facing
  }
  if {$gap < $columns && [lindex $pin_sides $gap] eq "west"} {
    incr facing
  }
  lappend needs [expr {$facing * $channel_width}]
}
set needed [tcl::mathop::+ {*}$needs]
set spare [expr {$core_width - $columns * $macro_width - $needed}]
if {$spare < 0} {
  error [format "Core width %.3f um leaves no room for 20 um channels (%.3f um short)" $core_width [expr {-$spare}]]
}
set stretch [expr {1 + $spare / $needed}]

# Place both rows, column by column
set core_lx $margin
set core_ly $margin
set core_uy [expr {$margin + $core_height}]
set orientations {north {west R0 east MY} south {west MX east R180}}
set x $core_lx
set channels {}
for {set column 0} {$column < $columns} {incr column} {
  set gap [expr {[lindex $needs $column] * $stretch}]
  if {$gap > 0} {
    set left $x
    set x [expr {$core_lx + ceil(($x + $gap - $core_lx) / $site_width - 1e-6) * $site_width}]
    lappend channels [list $left $x]
  }
  set side [lindex $pin_sides $column]
  foreach row {north south} names [list $north_row $south_row] y [list [expr {$core_uy - $macro_height}] $core_ly] {
    set name [lindex $names $column].u_macro
    if {![dict exists $macros $name]} {
      error "Macro $name not found"
    }
    set inst [dict get $macros $name]
    set orientation [dict get $orientations $row $side]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    dict unset macros $name
    puts [format "Placed %-36s at %8.3f %8.3f %-4s pins %s" $name $x $y $orientation $side]
  }
  set x [expr {$x + $macro_width}]
}
set last [lindex $needs end]
if {$last > 0} {
  lappend channels [list $x [expr {$core_lx + $core_width}]]
}
if {[dict size $macros]} {
  error "Macros with no place in the rows: [dict keys $macros]"
}
foreach channel $channels {
  puts [format "Channel %8.3f to %8.3f um, %.3f um wide" {*}$channel [expr {[lindex $channel 1] - [lindex $channel 0]}]]
}

# Check the macro placement
check_macros

# Keep placement away from the pin edges
# A soft blockage stops global placement from filling the channel mouths, and still lets
# repair put buffers next to the pins.
set pin_keepout 6.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set lx [expr {double([$box xMin]) / $dbu}]
  set ux [expr {double([$box xMax]) / $dbu}]
  set ly [expr {double([$box yMin]) / $dbu}]
  set uy [expr {double([$box yMax]) / $dbu}]
  if {[$inst getOrient] in {R0 MX}} {
    set region [list [expr {$lx - $pin_keepout}] $ly $lx $uy]
  } else {
    set region [list $ux $ly [expr {$ux + $pin_keepout}] $uy]
  }
  create_blockage -region $region -soft
}

# Keep cells out of the macro halo
# Cut rows stop the legalizer there, and a hard blockage stops global placement as well.
set halo 2.0
odb::dbDoubleProperty_create $block macro_halo_um $halo
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max([$box xMin] / $dbu - $halo, [$core xMin] / $dbu)}] \
    [expr {max([$box yMin] / $dbu - $halo, [$core yMin] / $dbu)}] \
    [expr {min([$box xMax] / $dbu + $halo, [$core xMax] / $dbu)}] \
    [expr {min([$box yMax] / $dbu + $halo, [$core yMax] / $dbu)}]]
}

# Insert taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Place the clock pin at the centre of the south edge
# It is on M7 so that it can run north over a macro, which the M5 straps would block.
set die_centre [expr {$die_width / 2}]
set clk_x [expr {0.016 + round(($die_centre - 0.016) / 0.064) * 0.064}]
place_pin -pin_name clk -layer M7 -location [list $clk_x 0] -pin_size {0.032 0.128} -force_to_die_boundary

# Constrain the other pins by edge
# The west and east pins stay within the logic band, clear of the macro rows.
set band_ly [expr {$core_ly + $macro_height + $halo}]
set band_uy [expr {$core_uy - $macro_height - $halo}]
set delta_pins [list delta_valid delta_ready]
set update_pins [list upd_valid upd_ready]
for {set bit 0} {$bit < 128} {incr bit} {
  lappend delta_pins delta_data\[$bit\]
  lappend update_pins upd_data\[$bit\]
}
set_io_pin_constraint -region [format "left:%.3f-%.3f" $band_ly $band_uy] -pin_names $delta_pins -group -order
set_io_pin_constraint -region [format "right:%.3f-%.3f" $band_ly $band_uy] -pin_names $update_pins -group -order

# Put the AHB pins in the wide channel by the register file, the rest in the second channel
lassign [lindex $channels 2] ahb_lx ahb_ux
lassign [lindex $channels 1] test_lx test_ux
set ahb_pins [list HCLK HRESETn HSEL HWRITE HREADY HREADYOUT HRESP]
foreach {bus width} {HADDR 12 HTRANS 2 HSIZE 3 HWDATA 32 HRDATA 32} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend ahb_pins $bus\[$bit\]
  }
}
set test_pins [list rst_n scan_en]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend test_pins scan_in\[$chain\] scan_out\[$chain\]
}
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$ahb_lx + $halo}] [expr {$ahb_ux - $halo}]] -pin_names $ahb_pins
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$test_lx + $halo}] [expr {$test_ux - $halo}]] -pin_names $test_pins
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 0 -min_distance 2 -min_distance_in_tracks

# Set the routing layers
# Signals stay on M7 and below, and M8 and M9 carry only power.
set_routing_layers -signal M2-M7 -clock M5-M6

# Report the floorplan
report_design_area
save_stage 2_1_floorplan

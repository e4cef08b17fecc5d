# Giske-TAS hand-off views

source flow/stage.tcl
source flow/corners.tcl
set_thread_count 4
set start [expr {[info exists ::env(VIEWS_START)] ? $::env(VIEWS_START) : "7_kit_eco"}]
set views $build/views
set model_sdc $build/views_model.sdc
set open_ports $build/views_open_ports.txt
set step [expr {[info exists ::env(VIEWS_STEP)] ? $::env(VIEWS_STEP) : ""}]

# List the ports that the constraints leave open
# An input without an input delay, an output without an output delay and an output whose
# every path is unconstrained count as open.
proc open_ports {} {
  utl::teeStringBegin
  check_setup -verbose -no_input_delay -no_output_delay
  set text [utl::teeStringEnd]
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^  (\S+)$} $line -> name]} {
      lappend found $name
    }
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    if {$name in $found} continue
    foreach end [find_timing_paths -to $port -unconstrained -group_path_count 1] {
      if {[$end is_unconstrained]} {
        lappend found $name
      }
    }
  }
  return [lsort -unique $found]
}

# Read back the written constraints
# A plain OpenSTA session with the netlist and the kit's cells stands in for the top's tools.
if {$step eq "readback"} {
  read_slow_corner
  read_kit_lefs
  read_verilog $views/giske_tas.v
  link_design giske_tas
  read_constraints $views/giske_tas.sdc
  report_checks -path_delay min_max -format end
  suppress_message STA 1010
  set open [open_ports]
  set file [open $open_ports]
  set expected [read -nonewline $file]
  close $file
  if {$open ne $expected} {
    error "$views/giske_tas.sdc leaves [llength $open] ports open ([lrange $open 0 9]), constraints/func.sdc [llength $expected] ([lrange $expected 0 9])"
  }
  puts "$views/giske_tas.sdc reads back with [llength $open] open ports, as constraints/func.sdc"
  exit
}

# Write one corner's timing model
# Each corner runs in a session of its own: with several corners loaded, the fast model
# takes the slow clock-to-output.
if {$step in {ss tt ff}} {
  read_corners [dict get {ss slow tt typical ff fast} $step]
  open_stage $start
  read_spef $views/giske_tas.spef
  read_constraints $model_sdc
  set begin [clock seconds]
  set model $views/giske_tas_$step.lib
  write_timing_model -library_name giske_tas_$step -cell_name giske_tas $model

  # Make the supply ports supply pins
  # The model writes the block's VDD and VSS as data inputs, which the netlist does not have.
  set file [open $model]
  set text [read $file]
  close $file
  if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+);$} $text line voltage]} {
    error "$model gives no nominal voltage"
  }
  set text [string map [list $line "$line\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);"] $text]
  foreach {pin type} {VDD primary_power VSS primary_ground} {
    if {![regsub "pin\\(\"$pin\"\\) \\{\[^\{\}\]*\\}" $text "pg_pin(\"$pin\") {\n      voltage_name : $pin;\n      pg_type : $type;\n    }" text]} {
      error "$model has no $pin port"
    }
  }
  set file [open $model w]
  puts -nonewline $file $text
  close $file
  puts "Wrote $model in [expr {[clock seconds] - $begin}] s"
  exit
}

# Clear the old views and open the database
if {![file exists $build/$start.odb]} {
  error "No database $build/$start.odb to write the views from"
}
file mkdir $views
foreach name {giske_tas.gds giske_tas.v giske_tas.lef giske_tas.spef giske_tas.sdc giske_tas_ss.lib giske_tas_tt.lib giske_tas_ff.lib} {
  file delete -force $views/$name
}
read_corners {slow typical fast}
open_stage $start
suppress_message STA 1010

# Copy the layout
# VIEWS_SKIP_GDS leaves the layout out, for trials on a database that no stage has streamed.
if {[info exists ::env(VIEWS_SKIP_GDS)] && $::env(VIEWS_SKIP_GDS)} {
  puts "VIEWS_SKIP_GDS is set: no layout in $views"
} elseif {![file exists $build/$start.gds]} {
  error "No layout $build/$start.gds to copy"
} else {
  file copy -force $build/$start.gds $views/giske_tas.gds
}

# Write the abstract and the netlist
# The netlist leaves out fillers and taps, which have no function.
write_abstract_lef -bloat_occupied_layers $views/giske_tas.lef
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/giske_tas.v
puts "Wrote $views/giske_tas.lef and $views/giske_tas.v"

# Write the wires
# Rules derived for the updated kit come first. VIEWS_ESTIMATE_WIRES writes the global route's
# estimate instead, scaled as in the flow, for trials on a database without detailed routes.
# Such a SPEF and the models timed on it are no hand-off views.
set begin [clock seconds]
if {[info exists ::env(VIEWS_ESTIMATE_WIRES)] && $::env(VIEWS_ESTIMATE_WIRES)} {
  puts "VIEWS_ESTIMATE_WIRES is set: the SPEF holds the global route's estimate, not extracted wires"
  source flow/layer_rc.tcl
  set_estimated_rc
  estimate_parasitics -global_routing -spef_file $views/giske_tas.spef

  # Keep one of the corners' SPEF files
  # With several corners the estimate goes to one file per corner, named after it, and the
  # files are the same because the layer values do not change with the corner.
  file rename -force $views/giske_tas_slow.spef $views/giske_tas.spef
  file delete $views/giske_tas_typical.spef $views/giske_tas_fast.spef
} else {
  if {![design_is_routed]} {
    error "$build/$start.odb has nets without detailed routes, which the extraction does not see"
  }
  set rules $build/kit_update/rcx_patterns.rules
  if {![file exists $rules]} {
    set rules $platform/rcx_patterns.rules
  }
  puts "Extracting with $rules"
  extract_parasitics -ext_model_file $rules
  write_spef $views/giske_tas.spef
  if {![file exists $views/giske_tas.spef]} {
    error "No SPEF was written: the extraction found no wires"
  }
  foreach corner {slow typical fast} {
    read_spef -corner $corner $views/giske_tas.spef
  }
}
puts "Wrote $views/giske_tas.spef in [expr {[clock seconds] - $begin}] s"

# Write the constraints with the budgets made plain
# The budgets are read after the wires and with every corner of the models, so that the
# register nearest the mean clock arrival is chosen on them. write_sdc then gives each budget
# as a set_input_delay or set_output_delay with that register's clock pin as its reference pin.
set ::clock_tree_built 1
read_constraints constraints/func.sdc
write_sdc -no_timestamp $views/giske_tas.sdc

# Stop on any line that is not a plain SDC command
set file [open $views/giske_tas.sdc]
set text [read $file]
close $file
set budgets 0
foreach line [split [string map [list \\\n { }] $text] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  set bare [regsub -all {\{[^{}]*\}} $line {}]
  set command [lindex [split [string trim $line]] 0]
  if {![regexp {^(current_design|create_clock|set_[a-z_]+)$} $command] ||
      [string first {$} $bare] >= 0 || [regexp {\[(?!get_|all_)} $bare] || [string match */opt/signoff* $line]} {
    error "$views/giske_tas.sdc is not plain SDC at: $line"
  }
  if {[regexp {^set_(input|output)_delay .*-reference_pin} $line]} {
    incr budgets
  }
}
if {!$budgets} {
  error "$views/giske_tas.sdc has no budget on a reference pin"
}
puts "Wrote $views/giske_tas.sdc with $budgets budgets on the mean clock arrival"

# Report the reference of the budgets
foreach clock {clk HCLK} {
  set reference [get_full_name [lindex [at_mean_arrival $clock] 3]]
  set means [lmap corner {slow typical fast} {format "%s %.1f" $corner [mean_clock_arrival $clock $corner]}]
  puts "Budgets on $clock count from $reference, mean clock arrival [join $means {, }] ps"
}

# Note the ports that func.sdc leaves open
set file [open $open_ports w]
puts $file [open_ports]
close $file

# Drop the port drivers and derates for the timing models
# write_timing_model counts an input's driving cell into every arc from that input, the
# clock's too, so a top would read the block's hold about 25 ps better than it is. The top
# applies its own derates, so the models carry none.
set lines [split $text \n]
set kept [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_timing_derate)\M}]
if {[llength $kept] == [llength $lines]} {
  error "$views/giske_tas.sdc has no set_driving_cell to drop"
}
set file [open $model_sdc w]
puts $file [join $kept \n]
close $file

# Run the read-back and the timing models
foreach step {readback ss tt ff} {
  set begin [clock seconds]
  set ::env(VIEWS_STEP) $step
  exec openroad -no_init -exit flow/views.tcl >@ stdout 2>@ stderr
  puts "Views step $step done in [expr {[clock seconds] - $begin}] s"
}
unset ::env(VIEWS_STEP)
puts "Wrote the views in $views"

# Giske-TAS hand-off views

source flow/stage.tcl
source flow/corners.tcl
set views $build/views
set undriven $build/func_undriven.sdc

# Write one corner's timing model
# Each corner runs in a session of its own: with several corners loaded, the fast model
# takes the slow clock-to-output.
if {[info exists ::env(VIEWS_CORNER)]} {
  set corner $::env(VIEWS_CORNER)
  read_corners [dict get {ss slow tt typical ff fast} $corner]
  open_stage 6_final
  set ::clock_tree_built 1
  read_constraints $undriven
  read_spef $views/giske_tas.spef
  write_timing_model -library_name giske_tas_$corner -cell_name giske_tas $views/giske_tas_$corner.lib
  puts "Wrote $views/giske_tas_$corner.lib"
  exit
}

file mkdir $views
read_slow_corner
open_stage 6_final
set ::clock_tree_built 1
read_constraints constraints/func.sdc

# Write the abstract, the netlist and the layout
write_abstract_lef -bloat_occupied_layers $views/giske_tas.lef
file copy -force $build/6_final.v $views/giske_tas.v
file copy -force $build/6_final.gds $views/giske_tas.gds
puts "Wrote the abstract, the netlist and the layout in $views"

# Write the constraints and the extracted wires
write_sdc -no_timestamp $views/giske_tas.sdc
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file delete -force $views/giske_tas.spef
write_spef $views/giske_tas.spef
if {![file exists $views/giske_tas.spef]} {
  error "No SPEF was written: the extraction found no wires"
}
puts "Wrote $views/giske_tas.sdc and $views/giske_tas.spef"

# Drop the port drivers and derates for the timing models
# write_timing_model counts an input's driving cell into every arc from that input, the
# clock's too, so a top would read the block's hold about 25 ps better than it is. The top
# applies its own derates, so the models carry none.
set text [read [set file [open constraints/func.sdc]]]
close $file
set kept [lsearch -all -inline -not -regexp [split $text \n] {^\s*(set_driving_cell|set_timing_derate)\M}]
if {[llength $kept] == [llength [split $text \n]]} {
  error "constraints/func.sdc has no set_driving_cell to drop"
}
set file [open $undriven w]
puts $file [join $kept \n]
close $file

# Write the timing models
foreach corner {ss tt ff} {
  set ::env(VIEWS_CORNER) $corner
  puts "Writing the $corner timing model"
  exec openroad -no_init -exit flow/views.tcl >@ stdout 2>@ stderr
}
unset ::env(VIEWS_CORNER)

# Giske-TAS final stage

source flow/stage.tcl
read_slow_corner
open_stage 5_4_recover
file mkdir $build/reports

# Fill the rows
# The placer matches each gap's threshold voltage, so fillers of every flavour are offered. They
# are plain fillers, because decap cells placed after routing can break spacing to the wires.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]] && [$master getType] eq "CORE_SPACER"} {
      lappend fillers [$master getName]
    }
  }
}
set start [clock seconds]
filler_placement $fillers
puts "Fill took [expr {[clock seconds] - $start}] s"

# Connect the supplies
global_connect
check_supplies

# Check placement, macros, routing and antennas
check_placement -verbose
check_macros
if {![design_is_routed]} {
  error "Some nets are not routed"
}
if {[check_antennas -report_file $build/reports/6_antennas.rpt]} {
  error "Antenna violations remain, listed in $build/reports/6_antennas.rpt"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Write the database, the DEF and the netlist
# The netlist leaves out fillers and taps, which have no function.
save_stage 6_final
write_def $build/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/6_final.v
puts "Wrote $build/6_final.def and $build/6_final.v"

puts "Peak memory [lindex [exec grep VmHWM /proc/[pid]/status] 1] kB"

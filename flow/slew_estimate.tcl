# Slew of SRAM-fed nets on the global-route estimate against the extraction
#
# Diagnostic, outside the build chain and CI. For every net driven by a cell that an SRAM read
# pin feeds, it times the loads at SS first on the global-route estimate (the layer values of
# flow/layer_rc.tcl) and then on a SPEF of the same database, and prints the 40 slowest loads
# with both figures and the mean ratio over nets whose pins' box exceeds 50 um (half perimeter).
#   CHECK_DB=<routed database with its global routes> CHECK_SPEF=<its extraction>
#   BUILD=<build folder> DONT_USE_CELLS=<as in the Makefile> openroad -no_init -exit flow/slew_estimate.tcl

source flow/stage.tcl
source flow/corners.tcl
set_thread_count 4
read_corners slow
foreach name {CHECK_DB CHECK_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "$name must name an existing file"
  }
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source flow/layer_rc.tcl
set_estimated_rc
if {![grt::have_routes]} {
  error "$::env(CHECK_DB) holds no global routes to estimate from"
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Nets driven by the cells that SRAM read pins feed
set nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach read_pin [$inst getITerms] {
    if {![$read_pin isOutputSignal] || [$read_pin getNet] eq "NULL"} continue
    foreach load [[$read_pin getNet] getITerms] {
      if {![$load isInputSignal]} continue
      foreach output [[$load getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          dict set nets [[$output getNet] getName] [$output getNet]
        }
      }
    }
  }
}
if {![dict size $nets]} {
  error "No SRAM-fed nets found"
}

proc net_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend loads "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
  }
  return $loads
}

estimate_parasitics -global_routing
set estimated [dict create]
dict for {name net} $nets {
  foreach pin [net_loads $net] {
    dict set estimated $pin [get_property [get_pins $pin] slew_max_rise]
  }
}
read_spef $::env(CHECK_SPEF)
set rows {}
dict for {name net} $nets {
  set box [$net getTermBBox]
  set span [expr {([$box dx] + [$box dy]) / double($units)}]
  foreach pin [net_loads $net] {
    lappend rows [list [get_property [get_pins $pin] slew_max_rise] [dict get $estimated $pin] $span $pin $name]
  }
}
set rows [lsort -real -decreasing -index 0 $rows]
puts "[dict size $nets] SRAM-fed nets, [llength $rows] loads; slew at SS in ps"
foreach row [lrange $rows 0 39] {
  lassign $row extracted estimate span pin name
  puts [format "extracted %7.1f  estimate %7.1f  box %6.1f um  %s on %s" $extracted $estimate $span $pin $name]
}
set sum 0.0
set count 0
foreach row $rows {
  lassign $row extracted estimate span
  if {$span > 50 && $extracted > 0} {
    set sum [expr {$sum + $estimate / $extracted}]
    incr count
  }
}
if {!$count} {
  error "No load on a net over 50 um"
}
puts [format "Estimate over extraction on %d loads of nets over 50 um: %.3f on the mean" $count [expr {$sum / $count}]]

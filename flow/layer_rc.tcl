# Wire estimates scaled to extraction

# Scale the platform's layer values to the routed design's extraction
# On the first routed database, extraction read 1.29 to 1.39 times the global-route estimate's
# wire capacitance on signal nets and 1.19 to 1.23 times on clock nets (runs/eco.rst), so every
# stage that estimates wires scales the capacitance by these factors. Resistance and vias keep
# the platform's values. Per-layer estimates serve signal and clock nets alike, so the global
# route reads clock wires about 12% heavy, which errs toward a slow tree.
set signal_cap_scale 1.35
set clock_cap_scale 1.21

proc set_estimated_rc {} {
  global platform signal_cap_scale clock_cap_scale
  source $platform/setRC.tcl

  # Read the platform's layer values
  set file [open $platform/setRC.tcl]
  set text [read $file]
  close $file
  set layers [dict create]
  foreach {line layer resistance capacitance} [regexp -all -inline -line \
      {^set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)} $text] {
    dict set layers $layer [list $resistance $capacitance]
  }
  foreach layer {M2 M3 M4 M5 M6 M7} {
    if {![dict exists $layers $layer]} {
      error "No layer values for $layer in $platform/setRC.tcl"
    }
  }

  # Scale the signal layers
  foreach layer {M2 M3 M4 M5 M6 M7} {
    lassign [dict get $layers $layer] resistance capacitance
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $signal_cap_scale}]
  }

  # Average the layers that each kind of net uses
  # Placement estimates signals over M2 to M7 and the clock over M5 to M7.
  foreach {kind names scale} [list signal {M2 M3 M4 M5 M6 M7} $signal_cap_scale clock {M5 M6 M7} $clock_cap_scale] {
    set resistance 0.0
    set capacitance 0.0
    foreach layer $names {
      lassign [dict get $layers $layer] r c
      set resistance [expr {$resistance + $r / [llength $names]}]
      set capacitance [expr {$capacitance + $c * $scale / [llength $names]}]
    }
    set_wire_rc -$kind -resistance $resistance -capacitance $capacitance
    puts [format "Estimating %s wires at %.4f kohm/um and %.4f fF/um" $kind $resistance $capacitance]
  }
}

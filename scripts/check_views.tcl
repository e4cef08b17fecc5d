# Hand-off views check

source flow/stage.tcl
source flow/corners.tcl
set_thread_count 4
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/giske_tas/7_kit_eco.odb"}]
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "[file dirname $database]/views"}]
set folder [expr {[info exists ::env(OWN_BUILD)] ? $::env(OWN_BUILD) : "build/own_checks"}]/views_check
set step [expr {[info exists ::env(VIEWS_CHECK_STEP)] ? $::env(VIEWS_CHECK_STEP) : ""}]

# Allow 3 ps between the models and the block
# At the same load the models' output tables read each clock-to-output figure up to about 0.5 ps
# below the block's own timing, and the setup and hold figures agree exactly.
set tolerance 3.0

# Compare these ports at each corner, each with its clock
set compared_inputs {delta_valid clk delta_data[40] clk HWDATA[3] HCLK HADDR[2] HCLK}
set compared_outputs {delta_ready clk upd_data[40] clk HRDATA[3] HCLK HREADYOUT HCLK}

# Return the worst path end of a search, or stop when there is none
proc worst_end {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "no path for find_timing_paths $args"
  }
  return [lindex $ends 0]
}

# Return a port's setup or hold figure as a timing model gives it
# Setup is the data delay less the capture clock's latency plus the setup time, and hold is the
# latency less the data delay plus the hold time, both counted from the arrival at the port.
proc port_check {port clock side edge} {
  set end [worst_end -${edge}_from [get_ports $port] -to [get_clocks $clock] \
    -path_delay [dict get {setup max hold min} $side]]
  set start [get_property [lindex [get_property $end points] 0] arrival]
  set data [expr {[sta::time_sta_ui [$end data_arrival_time]] - $start}]
  set latency [sta::time_sta_ui [$end target_clk_delay]]
  set margin [sta::time_sta_ui [$end margin]]
  if {$side eq "setup"} {
    return [expr {$data - $latency + $margin}]
  }
  return [expr {$latency - $data + $margin}]
}

# Return the latest or earliest clock-to-output delay of a port
proc port_output {port clock side edge} {
  set end [worst_end -from [get_clocks $clock] -${edge}_to [get_ports $port] \
    -path_delay [dict get {latest max earliest min} $side]]
  return [sta::time_sta_ui [$end data_arrival_time]]
}

# Write the figures of every compared port
proc write_figures {file_name {earliest 0}} {
  global compared_inputs compared_outputs
  set file [open $file_name w]
  foreach {port clock} $compared_inputs {
    foreach side {setup hold} {
      foreach edge {rise fall} {
        puts $file [list $side $port $clock $edge [port_check $port $clock $side $edge]]
      }
    }
  }
  foreach {port clock} $compared_outputs {
    foreach side [expr {$earliest ? {latest earliest} : {latest}}] {
      foreach edge {rise fall} {
        puts $file [list $side $port $clock $edge [port_output $port $clock $side $edge]]
      }
    }
  }
  close $file
}

# Time the block at one corner
# The database is timed on the views' SPEF with the hand-off constraints, less the port drivers
# and derates that the models leave out.
if {[string match own_* $step]} {
  set corner [string range $step 4 end]
  read_corners [dict get {ss slow tt typical ff fast} $corner]
  read_db $database
  read_spef $views/giske_tas.spef
  read_constraints $folder/model.sdc
  suppress_message STA 1010
  write_figures $folder/own_$corner.txt 1
  puts "check_views: timed the block at $corner"
  exit
}

# Time the model at one corner
# A top of one instance of the abstract, with no wires, gives each arc as the model's table holds
# it at the port's load. Its clocks are propagated, because with ideal clocks OpenSTA takes the
# model's clock tree path off every arc.
if {[string match model_* $step]} {
  set corner [string range $step 6 end]
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef -library $views/giske_tas.lef
  read_liberty $views/giske_tas_$corner.lib
  read_verilog $folder/top.v
  link_design views_top
  create_clock -name clk -period 1111 [get_ports clk]
  create_clock -name HCLK -period 4000 [get_ports HCLK]
  set_propagated_clock [all_clocks]
  set_input_transition 0 [all_inputs]
  foreach {port clock} $compared_inputs {
    set_input_delay 0 -clock $clock [get_ports $port]
  }
  set file [open $folder/loads.txt]
  foreach {port load} [read $file] {
    set_load $load [get_ports $port]
  }
  close $file
  foreach {port clock} $compared_outputs {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
  suppress_message STA 1010
  write_figures $folder/model_$corner.txt
  puts "check_views: timed the model at $corner"
  exit
}

# Count each result
set passed 0
set failed 0
proc verdict {ok text} {
  global passed failed
  if {$ok} {
    incr passed
    puts "check_views: pass  $text"
  } else {
    incr failed
    puts "check_views: FAIL  $text"
  }
}

# End with the verdict
proc finish {} {
  global passed failed
  if {$failed || !$passed} {
    puts "check_views: FAIL, $failed of [expr {$passed + $failed}] checks fail"
    exit 1
  }
  puts "check_views: PASS, $passed checks"
  exit 0
}

# Find every view
set missing {}
foreach name {giske_tas.v giske_tas.lef giske_tas.spef giske_tas.sdc giske_tas_ss.lib giske_tas_tt.lib giske_tas_ff.lib} {
  if {![file readable $views/$name]} {
    lappend missing $views/$name
  }
}
if {![file readable $database]} {
  lappend missing $database
}
verdict [expr {![llength $missing]}] "views and database readable[expr {[llength $missing] ? ", missing [join $missing {, }]" : ""}]"
if {[llength $missing]} {
  finish
}
puts "check_views: $views against $database, tolerance $tolerance ps"
file delete -force $folder
file mkdir $folder

# Read the netlist's ports
suppress_message ORD 2011
read_kit_lefs
read_verilog $views/giske_tas.v
link_design giske_tas
set ports [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
}
puts "check_views: the netlist has [dict size $ports] ports"

# Compare a set of pins with the netlist's ports
proc compare_pins {label pins} {
  global ports
  set extra {}
  set turned {}
  dict for {name direction} $pins {
    if {![dict exists $ports $name]} {
      lappend extra $name
    } elseif {[dict get $ports $name] ne $direction} {
      lappend turned "$name ($direction)"
    }
  }
  set absent {}
  foreach name [dict keys $ports] {
    if {![dict exists $pins $name]} {
      lappend absent $name
    }
  }
  set text "$label: [dict size $pins] pins"
  foreach {list words} [list $absent "netlist ports missing" $extra "pins not in the netlist" $turned "pins of another direction"] {
    if {[llength $list]} {
      append text ", [llength $list] $words ([lrange $list 0 4])"
    }
  }
  verdict [expr {![llength $absent] && ![llength $extra] && ![llength $turned]}] $text
}

# Compare the abstract's pins
read_lef -library $views/giske_tas.lef
set master [[ord::get_db] findMaster giske_tas]
set pins [dict create]
set supplies {}
if {$master ne "NULL"} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies "[$mterm getName] [$mterm getSigType]"
    } else {
      dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
    }
  }
}
compare_pins "LEF abstract" $pins
verdict [expr {[lsort $supplies] eq {{VDD POWER} {VSS GROUND}}}] "LEF abstract supply pins: [lsort $supplies]"

# Compare each model's pins, with buses taken bit by bit
foreach corner {ss tt ff} {
  set pins [dict create]
  set supplies {}
  if {[catch {read_liberty $views/giske_tas_$corner.lib} message]} {
    verdict 0 "giske_tas_$corner.lib does not read: $message"
    continue
  }
  set library [sta::find_liberty giske_tas_$corner]
  set cell [expr {$library eq "NULL" ? "NULL" : [$library find_liberty_cell giske_tas]}]
  if {$cell ne "NULL"} {
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
      set port [$iterator next]
      if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
          set bit [$members next]
          dict set pins [get_name $bit] [get_property $bit direction]
        }
        $members finish
      } elseif {[$port is_pwr_gnd]} {
        lappend supplies "[get_name $port] [get_property $port direction]"
      } else {
        dict set pins [get_name $port] [get_property $port direction]
      }
    }
    $iterator finish
  }
  compare_pins "giske_tas_$corner.lib" $pins
  verdict [expr {[lsort $supplies] eq {{VDD power} {VSS ground}}}] "giske_tas_$corner.lib supply pins: [lsort $supplies]"
}

# Write the top of one model instance
set buses [dict create]
foreach name [dict keys $ports] {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus $bit
  } else {
    dict set buses $name {}
  }
}
set file [open $folder/top.v w]
puts $file "module views_top ([join [dict keys $buses] {, }]);"
dict for {name bits} $buses {
  set direction [dict get $ports [expr {[llength $bits] ? "$name\[[lindex $bits 0]\]" : $name}]]
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  puts $file "  $direction $range$name;"
}
puts $file "  giske_tas u_block ([join [lmap name [dict keys $buses] {string cat ".$name" "($name)"}] {, }]);"
puts $file "endmodule"
close $file

# Take the loads and the model constraints from the hand-off SDC
set file [open $views/giske_tas.sdc]
set text [read $file]
close $file
set lines [split $text \n]
set port_loads [dict create]
foreach line $lines {
  if {[regexp {^set_load -pin_load (\S+) \[get_ports \{([^\}]*)\}\]$} $line -> load port]} {
    dict set port_loads $port $load
  }
}
set loads {}
foreach {port clock} $compared_outputs {
  if {![dict exists $port_loads $port]} {
    verdict 0 "$port has no set_load in giske_tas.sdc"
    finish
  }
  lappend loads $port [dict get $port_loads $port]
}
set file [open $folder/loads.txt w]
puts $file $loads
close $file
set file [open $folder/model.sdc w]
puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_timing_derate)\M}] \n]
close $file

# Time the block and the model at each corner
# Each session reads one corner only, as each model was written.
proc read_figures {file_name} {
  set figures [dict create]
  set file [open $file_name]
  foreach line [split [string trim [read $file]] \n] {
    dict set figures [lrange $line 0 3] [lindex $line 4]
  }
  close $file
  return $figures
}

foreach corner {ss tt ff} {
  set model {}
  set own {}
  foreach kind {model own} {
    set ::env(VIEWS_CHECK_STEP) ${kind}_$corner
    set begin [clock seconds]
    if {[catch {exec openroad -no_init -exit scripts/check_views.tcl >@ stdout 2>@ stderr} message] ||
        ![file exists $folder/${kind}_$corner.txt]} {
      verdict 0 "$corner: the $kind timing did not run ($message)"
      continue
    }
    set $kind [read_figures $folder/${kind}_$corner.txt]
    puts "check_views: $kind timing at $corner took [expr {[clock seconds] - $begin}] s"
  }
  unset ::env(VIEWS_CHECK_STEP)
  if {![llength $model] || ![llength $own]} continue

  # Compare each figure
  puts [format "check_views: %-2s %-8s %-15s %-5s %-4s %9s %9s %7s" $corner check port clock edge liberty own diff]
  set over 0
  dict for {key value} $own {
    lassign $key side port clock edge
    if {$side eq "earliest"} continue
    if {![dict exists $model $key]} {
      puts "check_views: $corner $side $port $clock $edge has no figure in the model"
      incr over
      continue
    }
    set difference [expr {[dict get $model $key] - $value}]
    set ok [expr {abs($difference) <= $tolerance}]
    if {!$ok} {
      incr over
    }
    puts [format "check_views: %-2s %-8s %-15s %-5s %-4s %9.2f %9.2f %7.2f%s" $corner $side $port $clock $edge \
      [dict get $model $key] $value $difference [expr {$ok ? "" : "  over"}]]
  }
  verdict [expr {!$over}] "$corner: $over of [dict size $model] figures differ from the block's timing by more than $tolerance ps"

  # Show the earliest clock-to-output, which the models do not hold
  foreach {port clock} $compared_outputs {
    foreach edge {rise fall} {
      if {![dict exists $model [list latest $port $clock $edge]]} continue
      puts [format "check_views: %-2s %-8s %-15s %-5s %-4s %9.2f %9.2f   not compared, the model holds the latest only" \
        $corner earliest $port $clock $edge [dict get $model [list latest $port $clock $edge]] [dict get $own [list earliest $port $clock $edge]]]
    }
  }
}

# Read the insertion delay that each model carries
foreach corner {ss tt ff} {
  set file [open $views/giske_tas_$corner.lib]
  set text [read $file]
  close $file
  foreach clock {clk HCLK} {
    set begin [string first "pin(\"$clock\")" $text]
    set body [string range $text $begin [string first "    pin(" $text [expr {$begin + 1}]]]
    set found {}
    foreach side {min max} {
      set at [string first "timing_type : ${side}_clock_tree_path;" $body]
      if {$begin >= 0 && $at >= 0 && [regexp -start $at {values\("([^"]+)"\)} $body -> value]} {
        lappend found [format "%s %.1f" $side $value]
      }
    }
    verdict [expr {[llength $found] == 2}] "$corner: $clock insertion delay of the rising edge in the model, [expr {[llength $found] ? [join $found {, }] : "none"}] ps"
  }
}

finish

# Cells that the kit update bans

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Route the changed nets globally when the input is globally routed, so that it stays so
set routed [grt::have_routes]
if {$routed} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  global_route -start_incremental
}

# Return the driver of a net, or an empty string
proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc input_nets {inst pins} {
  return [lsort [lmap pin $pins {[$inst findITerm $pin] getNet}]]
}

# Tell whether a cell sits on the clock tree
proc on_clock {inst} {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return [regexp {(^|/)(clk|hang|balance|trunk|port_buffer)} [$inst getName]]
}

# Swap every fiftieth logic cell of a master to a banned master, up to a count
# The new master keeps the function and the pins, so the netlist stays correct.
proc swap_cells {from to count} {
  global block db
  set seen 0
  set swapped 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $from || [on_clock $inst]} continue
    if {[incr seen] % 50} continue
    if {![$inst swapMaster [$db findMaster $to]]} {
      error "[$inst getName] did not take $to"
    }
    puts "Swapped [$inst getName] from $from to $to"
    if {[incr swapped] == $count} {
      return
    }
  }
  error "Only $swapped cells of $from found for $to"
}

swap_cells INVx1_ASAP7_75t_R INVxp33_ASAP7_75t_R 3
swap_cells INVx1_ASAP7_75t_L INVxp67_ASAP7_75t_L 2
swap_cells INVx1_ASAP7_75t_R INVxp67_ASAP7_75t_R 2
swap_cells BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R 4
swap_cells BUFx3_ASAP7_75t_R HB2xp67_ASAP7_75t_R 1
swap_cells BUFx3_ASAP7_75t_R HB3xp67_ASAP7_75t_R 1
swap_cells NAND2x1_ASAP7_75t_R NAND2xp33_ASAP7_75t_R 1
swap_cells NOR2x1_ASAP7_75t_R NOR2xp33_ASAP7_75t_R 1
swap_cells AOI22x1_ASAP7_75t_R AOI22xp33_ASAP7_75t_R 1

# Find half adders in the netlist
# An XNOR2 and a NAND2 on the same two inputs are the sum and carry of a half adder, with the
# kit's inverted outputs.
set half_adders {}
set used [dict create]
foreach inst [$block getInsts] {
  if {![string match XNOR2x*_R [[$inst getMaster] getName]] || [llength $half_adders] == 2} continue
  set inputs [input_nets $inst {A B}]
  foreach term [[lindex $inputs 0] getITerms] {
    set other [$term getInst]
    if {[string match NAND2x*_R [[$other getMaster] getName]] && [input_nets $other {A B}] eq $inputs} {
      lappend half_adders [list $inst $other]
      dict set used $inst 1
      dict set used $other 1
      break
    }
  }
}

# Find full adders in the netlist
# XNOR2 of an XOR2, or XOR2 of an XNOR2, gives the inverted sum, and a MAJ on the same three
# inputs gives the carry.
set full_adders {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(XOR2|XNOR2)x\d+_ASAP7_75t_R$} $master -> outer] || [llength $full_adders] == 2 ||
      [dict exists $used $inst]} continue
  set inner_kind [expr {$outer eq "XOR2" ? "XNOR2" : "XOR2"}]
  foreach pin {A B} other_pin {B A} {
    set inner_net [[$inst findITerm $pin] getNet]
    set inner [driver $inner_net]
    if {$inner eq "" || [dict exists $used $inner] || ![string match ${inner_kind}x* [[$inner getMaster] getName]] ||
        [loads $inner_net] != 1} continue
    set a [[$inner findITerm A] getNet]
    set b [[$inner findITerm B] getNet]
    set c [[$inst findITerm $other_pin] getNet]
    set inputs [lsort [list $a $b $c]]
    foreach term [$a getITerms] {
      set majority [$term getInst]
      if {[string match MAJx*_R [[$majority getMaster] getName]] && [input_nets $majority {A B C}] eq $inputs} {
        lappend full_adders [list $inner $inst $majority $a $b $c]
        foreach cell [list $inner $inst $majority] {
          dict set used $cell 1
        }
        break
      }
    }
    break
  }
}
if {[llength $half_adders] != 2 || [llength $full_adders] != 2} {
  error "Found [llength $half_adders] half and [llength $full_adders] full adders, not two of each"
}

# Build the half adders
set index 0
foreach pair $half_adders {
  lassign $pair xnor nand
  set adder [odb::dbInst_create $block [$db findMaster HAxp5_ASAP7_75t_R] banned_half_adder_[incr index]]
  $adder setOrient [$xnor getOrient]
  $adder setLocation {*}[$xnor getLocation]
  $adder setPlacementStatus PLACED
  set nets [dict create A [[$xnor findITerm A] getNet] B [[$xnor findITerm B] getNet] \
    SN [[$xnor findITerm Y] getNet] CON [[$nand findITerm Y] getNet]]
  puts "Half adder [$adder getName] in place of [$xnor getName] and [$nand getName]"
  odb::dbInst_destroy $xnor
  odb::dbInst_destroy $nand
  dict for {pin net} $nets {
    [$adder findITerm $pin] connect $net
  }
}

# Build the full adders
# The MAJ's loads read the carry through an inverter, since CON is inverted.
set index 0
foreach group $full_adders {
  lassign $group inner outer majority a b c
  incr index
  set adder [odb::dbInst_create $block [$db findMaster FAx1_ASAP7_75t_R] banned_full_adder_$index]
  $adder setOrient [$inner getOrient]
  $adder setLocation {*}[$inner getLocation]
  $adder setPlacementStatus PLACED
  set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] banned_full_adder_${index}_carry]
  $inverter setOrient [$majority getOrient]
  $inverter setLocation {*}[$majority getLocation]
  $inverter setPlacementStatus PLACED
  set carry [odb::dbNet_create $block banned_full_adder_${index}_con]
  set inner_net [[$inner findITerm Y] getNet]
  set nets [dict create A $a B $b CI $c SN [[$outer findITerm Y] getNet] CON $carry]
  set majority_net [[$majority findITerm Y] getNet]
  puts "Full adder [$adder getName] in place of [$inner getName], [$outer getName] and [$majority getName]"
  foreach old [list $inner $outer $majority] {
    odb::dbInst_destroy $old
  }
  odb::dbNet_destroy $inner_net
  dict for {pin net} $nets {
    [$adder findITerm $pin] connect $net
  }
  [$inverter findITerm A] connect $carry
  [$inverter findITerm Y] connect $majority_net
}

# Connect the supplies and legalize the new cells
global_connect
detailed_placement
check_placement
if {$routed} {
  global_route -end_incremental
}

# Count the banned instances
set count 0
foreach inst [$block getInsts] {
  if {[regexp {^(INVxp|HB\dxp|FAx|HAxp)|xp33_} [[$inst getMaster] getName]]} {
    incr count
  }
}
puts "The database holds $count instances of banned masters"

write_db $::env(CASE_OUT)
puts "Wrote $::env(CASE_OUT)"

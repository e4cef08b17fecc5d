# Idle and load power at one corner

source flow/stage.tcl
set_thread_count 2
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/giske_tas/6_final.odb"}]
set corner $::env(POWER_CORNER)
set tables $::env(ACTIVITY_DIR)

# Read the corner's cells
if {$corner eq "SS"} {
  read_slow_corner
} elseif {$corner eq "TT"} {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*]
    }
  }
  read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
} else {
  puts "idle_power: $corner FAIL, no corner $corner"
  exit 1
}
puts "idle_power: $corner reading $database"
read_db $database
set block [ord::get_db_block]

# Propagate the clocks once a tree is built
set tree 0
foreach term [[[$block findBTerm clk] getNet] getITerms] {
  if {[regexp {^(BUF|INV|HB)} [[[$term getInst] getMaster] getName]]} {
    set tree 1
  }
}
set ::clock_tree_built $tree
read_constraints constraints/func.sdc

# Load the wires
source scripts/parasitics.tcl
set wires [load_parasitics $database]
puts "idle_power: $corner clock tree [expr {$tree ? "propagated" : "ideal"}], wires $wires"

# Read the activity tables
foreach window {load idle} {
  set handle [open $tables/activity_$window.txt]
  foreach line [split [read $handle] \n] {
    if {$line eq ""} continue
    if {[llength $line] != 4} {
      puts "idle_power: $corner FAIL, unparsed line in activity_$window.txt: $line"
      exit 1
    }
    lassign $line kind key activity duty
    dict set activities $window $kind $key [list $activity $duty]
  }
  close $handle
}

# Find the net behind an enable's repair buffers
proc enable_root {inst} {
  set net [[$inst findITerm ENA] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# Pair each register and clock gate with its RTL name
# Synthesis keeps the RTL register names, with the unit as a prefix and the cell type as a suffix.
# The clock-tree stage copies the gates of widely spread groups, and a copy takes the name of the
# gate that shares its enable.
set copied_gates [dict create]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set plain [string map {\\ {} / .} [$inst getName]]
    if {[regexp {\.g_x\d+\.u_icg$} $plain]} {
      dict set copied_gates [enable_root $inst] [regsub {\.g_x\d+\.u_icg$} $plain {}]
    }
  }
}
set pins {}
set missing [dict create flop {} gate {} port {}]
set counts [dict create flop 0 gate 0 port 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set plain [string map {\\ {} / .} $name]
  if {[string match SDFH* $master]} {
    set kind flop
    set key [regsub {\$.*$} $plain {}]
    set pin "$name/QN"
    set table signal
  } elseif {[string match ICG* $master]} {
    set kind gate
    set key [regsub {\.g_x\d+\.u_icg$} $plain {}]
    if {$key eq $plain && [dict exists $copied_gates [enable_root $inst]]} {
      set key [dict get $copied_gates [enable_root $inst]]
    }
    set pin "$name/GCLK"
    set table gate
  } else {
    continue
  }
  dict incr counts $kind
  if {![dict exists $activities load $table $key]} {
    dict lappend missing $kind $plain
    continue
  }
  lappend pins [list [get_pins $pin] $table $key]
}
foreach port [get_ports -quiet *] {
  set name [get_full_name $port]
  if {[get_property $port direction] ne "input" || $name in {clk HCLK scan_en}} continue
  dict incr counts port
  if {![dict exists $activities load signal $name]} {
    dict lappend missing port $name
    continue
  }
  lappend pins [list $port signal $name]
}
set unmatched 0
foreach kind {flop gate port} {
  set lost [dict get $missing $kind]
  incr unmatched [llength $lost]
  puts "idle_power: $corner [dict get $counts $kind] ${kind}s, [llength $lost] without RTL activity [lrange $lost 0 2]"
}
if {$unmatched || [dict get $counts flop] == 0 || [dict get $counts gate] == 0} {
  puts "idle_power: $corner FAIL, $unmatched registers, gates or ports have no activity"
  exit 1
}

# Sort the clock cells and flops by the part of the tree that clocks them
# The walk starts at each clock port. On clk, cells ahead of the activity gate form the ungated
# part with the free-running group, and the gate and everything behind it the gated tree.
proc walk_tree {port} {
  set block [ord::get_db_block]
  set parts [dict create]
  set nets [list [list [[$block findBTerm $port] getNet] ahead]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net part
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master] && [[$term getMTerm] getName] eq "CLK"} {
        set next [expr {$port eq "clk" ? "behind" : $part}]
        dict lappend parts ${next}_cells $inst
        lappend nets [list [[$inst findITerm GCLK] getNet] $next]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        dict lappend parts ${part}_cells $inst
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets [list $output $part]
        }
      } elseif {[string match SDFH* $master] && [[$term getMTerm] getName] eq "CLK"} {
        dict lappend parts ${part}_flops $inst
      }
    }
  }
  return $parts
}

set clk_parts [walk_tree clk]
set hclk_parts [walk_tree HCLK]
set split_groups [dict create \
  gated_tree [concat [dict get $clk_parts behind_cells]] \
  ungated_tree [concat [dict get $clk_parts ahead_cells] [expr {[dict exists $clk_parts ahead_flops] ? [dict get $clk_parts ahead_flops] : {}}]] \
  hclk [concat [dict get $hclk_parts ahead_cells] [dict get $hclk_parts ahead_flops]]]
dict for {group insts} $split_groups {
  puts "idle_power: $corner $group holds [llength $insts] cells"
}

# Sum the dynamic power of a group of cells at the session's corner
proc group_dynamic {insts} {
  set scene [lindex [sta::scenes] 0]
  set sum 0.0
  foreach inst $insts {
    lassign [sta::instance_power [get_cells [$inst getName]] $scene] internal switching leakage total
    set sum [expr {$sum + $internal + $switching}]
  }
  return $sum
}

# Annotate a window and report its power
# A clock gate's output carries the clock only in the cycles its enable is high, so each
# gate output gets its own activity. The timer carries it on through the tree below the gate.
foreach window {load idle} {
  foreach entry $pins {
    lassign $entry object table key
    lassign [dict get $activities $window $table $key] activity duty
    if {$table eq "signal" && [get_property -quiet $object direction] eq "input"} {
      set_power_activity -input_ports $object -activity $activity -duty $duty -clock clk
    } else {
      set_power_activity -pins $object -activity $activity -duty $duty -clock clk
    }
  }
  # Hold scan_en low, since the timer reads no case analysis into its activities
  set_power_activity -input_ports [get_ports scan_en] -activity 0 -duty 0 -clock clk
  utl::teeStringBegin
  report_power -digits 6
  set text [utl::teeStringEnd]
  set rows [dict create]
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
      puts "idle_power: $corner FAIL, no $group row in the power report"
      exit 1
    }
    dict set rows $group [list $internal $switching $leakage $total]
  }
  set cell_total [expr {[lindex [dict get $rows Total] 3] - [lindex [dict get $rows Macro] 3] - [lindex [dict get $rows Pad] 3]}]
  set cell_leakage [expr {[lindex [dict get $rows Total] 2] - [lindex [dict get $rows Macro] 2] - [lindex [dict get $rows Pad] 2]}]
  puts [format "idle_power: %s %s window: sequential %.3f, combinational %.3f, clock %.3f, macros %.3f mW" $corner $window \
    [expr {1e3 * [lindex [dict get $rows Sequential] 3]}] [expr {1e3 * [lindex [dict get $rows Combinational] 3]}] \
    [expr {1e3 * [lindex [dict get $rows Clock] 3]}] [expr {1e3 * [lindex [dict get $rows Macro] 3]}]]
  set split [list leakage $cell_leakage]
  dict for {group insts} $split_groups {
    lappend split $group [group_dynamic $insts]
  }
  puts [format "idle_power: %s %s split: leakage %.3f, gated tree %.3f, ungated tree with the free-running group %.3f, HCLK %.3f, rest %.3f mW" \
    $corner $window [expr {1e3 * [dict get $split leakage]}] [expr {1e3 * [dict get $split gated_tree]}] \
    [expr {1e3 * [dict get $split ungated_tree]}] [expr {1e3 * [dict get $split hclk]}] \
    [expr {1e3 * ($cell_total - [tcl::mathop::+ {*}[dict values $split]])}]]
  puts [format "idle_power: %s result %s_total %.9g" $corner $window $cell_total]
  puts [format "idle_power: %s result %s_leakage %.9g" $corner $window $cell_leakage]
}

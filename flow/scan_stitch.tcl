# Scan chain stitching

source flow/stage.tcl
read_slow_corner
open_stage 3_1_global_place

set block [ord::get_db_block]
set clk_chains 15
set hclk_chain 15

# Find the flop that a net feeds through buffers and inverters
proc next_flop {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set loads {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        lappend loads $term
      }
    }
    if {[llength $loads] != 1} {
      return ""
    }
    set inst [[lindex $loads 0] getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
    set output ""
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} {
        set output $term
      }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} {
      return ""
    }
    set net [$output getNet]
  }
  return ""
}

# Sort the scan flops by clock
set clk_flops {}
set hclk_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  switch $port {
    clk {lappend clk_flops [list $inst $x $y]}
    HCLK {lappend hclk_flops [list $inst $x $y]}
    default {error "[$inst getName] is clocked from $port"}
  }
}
puts "Found [llength $clk_flops] flops on clk and [llength $hclk_flops] on HCLK"
if {[llength $clk_flops] < $clk_chains || [llength $hclk_flops] == 0} {
  error "Too few flops for 15 chains on clk and one on HCLK"
}

# Order a group of flops up its west half and down its east half
# Both ends then lie at the south edge, near the scan pins.
proc order_group {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap flop [concat $up $down] {lindex $flop 0}]
}

# Cut the clk flops into strips of equal count from west to east
set chains {}
set by_x [lsort -integer -index 1 $clk_flops]
set count [llength $by_x]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $count / $clk_chains}]
  set last [expr {($chain + 1) * $count / $clk_chains - 1}]
  lappend chains [order_group [lrange $by_x $first $last]]
}
lappend chains [order_group $hclk_flops]

# Follow each first synchronizer stage by its second stage
# A first stage must feed nothing but the next flop, so its own second stage takes its scan
# output, and no chain can end on it.
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  foreach inst [lindex $chains $chain] {
    if {![string match *first_stage* [$inst getName]]} continue
    set second [next_flop [[$inst findITerm QN] getNet]]
    if {$second eq ""} {
      error "No second stage found after [$inst getName]"
    }
    set chains [lmap flops $chains {lsearch -all -inline -not -exact $flops $second}]
    set flops [lindex $chains $chain]
    set position [lsearch -exact $flops $inst]
    lset chains $chain [linsert $flops [expr {$position + 1}] $second]
    puts "Chain $chain: [$second getName] follows [$inst getName]"
  }
}

# Connect a port to a net, creating the net if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "Port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Return a flop's output net, creating it if the output is open
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Remove the buffers and tie that held a scan output low
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set input "NULL"
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        return
      }
      set driver [$term getInst]
    }
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} {
        set input [$term getNet]
      }
    }
    puts "Removing [$driver getName], which drives nothing"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# Stitch the chains
set chain 0
foreach flops $chains {
  set net [port_net scan_in\[$chain\]]
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }
  set scan_out [$block findBTerm scan_out\[$chain\]]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  remove_dead_drivers $tied
  puts [format "Chain %2d: %5d flops on %-4s from %s to %s" $chain [llength $flops] \
    [expr {$chain == $hclk_chain ? "HCLK" : "clk"}] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr chain
}

# Check the constraints on the stitched design
read_constraints constraints/func.sdc
check_constraints
save_stage 3_2_scan_stitch

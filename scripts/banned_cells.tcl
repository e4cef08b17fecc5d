# Banned cells of the kit update

set design [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/giske_tas/6_final.odb"}]
set count_only [expr {[info exists ::env(COUNT_ONLY)] && $::env(COUNT_ONLY) ni {"" 0}}]

proc stop {message} {
  puts "FAIL banned_cells: $message"
  exit 1
}

# Read the list of banned masters
if {![info exists ::env(BANNED)] || ![file readable $::env(BANNED)]} {
  stop "cannot read the banned cell list [expr {[info exists ::env(BANNED)] ? $::env(BANNED) : {(BANNED not set)}}]"
}
set file [open $::env(BANNED)]
set banned [dict create]
foreach line [split [read $file] \n] {
  set name [string trim $line]
  if {$name eq "" || [string index $name 0] eq "#"} continue
  if {![regexp {^\S+_ASAP7_75t_(R|L|SL)$} $name -> threshold]} {
    close $file
    stop "unparsed line in $::env(BANNED): $line"
  }
  dict set banned $name $threshold
}
close $file
if {![dict size $banned]} {
  stop "$::env(BANNED) lists no cells"
}
puts "banned_cells: [dict size $banned] banned masters in $::env(BANNED)"

# Read the database, or a netlist over the kit's LEF
if {![file readable $design]} {
  stop "cannot read $design"
}
if {[string match *.v $design] || [string match *.v.gz $design]} {
  source flow/stage.tcl
  set_thread_count 4
  suppress_message ORD 2011
  read_kit_lefs
  puts "banned_cells: reading the netlist $design"
  read_verilog $design
  link_design [expr {[info exists ::env(TOP)] ? $::env(TOP) : "giske_tas"}]
} else {
  set_thread_count 4
  puts "banned_cells: reading $design"
  read_db $design
}
set db [ord::get_db]
set block [ord::get_db_block]

# Stop on a listed master that the libraries do not hold
# Such a name would never match an instance, so the count would pass it unseen.
set unknown {}
foreach name [dict keys $banned] {
  if {[$db findMaster $name] eq "NULL"} {
    lappend unknown $name
  }
}
if {[llength $unknown]} {
  stop "[llength $unknown] listed masters are not in the libraries of $design, such as [lrange $unknown 0 4]"
}

# Count instances by master
set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  incr total
  set name [[$inst getMaster] getName]
  if {[dict exists $banned $name]} {
    dict incr counts $name
  }
}
if {!$total} {
  stop "$design holds no instances"
}

# Print the table by threshold and master
set by_threshold [dict create R 0 L 0 SL 0]
set found 0
puts [format "banned_cells: %-28s %-9s %9s" master threshold instances]
foreach threshold {R L SL} {
  foreach name [lsort [dict keys $counts]] {
    if {[dict get $banned $name] ne $threshold} continue
    set count [dict get $counts $name]
    puts [format "banned_cells: %-28s %-9s %9d" $name $threshold $count]
    dict incr by_threshold $threshold $count
    incr found $count
  }
}
puts [format "banned_cells: by threshold R %d, L %d, SL %d, of %d instances" \
  [dict get $by_threshold R] [dict get $by_threshold L] [dict get $by_threshold SL] $total]

set summary "$found instances of [dict size $counts] banned masters among $total instances of $design"
if {$count_only} {
  puts "COUNT banned_cells: $summary"
  exit 0
}
if {$found} {
  puts "FAIL banned_cells: $summary"
  exit 1
}
puts "PASS banned_cells: no instance of the [dict size $banned] banned masters among $total instances of $design"

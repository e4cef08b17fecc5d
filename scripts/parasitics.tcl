# Wire parasitics for the own checks

# Load the best parasitics the database allows
# A SPEF beside the database comes first, then extraction of routed wires, then the estimate
# from placement that the flow uses before routing.
proc load_parasitics {database} {
  global platform
  set spef "[file rootname $database].spef"
  if {[file readable $spef]} {
    read_spef $spef
    return "read from $spef"
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      # The extraction fills the database's parasitics, which the timer does not read: they
      # reach it through a SPEF. Read directly, the timer saw the pins' load alone.
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $platform/rcx_patterns.rules
      set folder [expr {[info exists ::env(OWN_BUILD)] ? $::env(OWN_BUILD) : "build/own_checks"}]
      file mkdir $folder
      set spef $folder/extracted_[pid].spef
      write_spef $spef
      if {![file exists $spef]} {
        error "No SPEF was written: the extraction found no wires"
      }
      read_spef $spef
      file delete $spef
      return "extracted from the routed wires"
    }
  }
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  return "estimated from placement"
}

# Port budgets on the extracted wires
# at_mean_arrival picks the register nearest the mean clk arrival when the constraints are read.
# Read before the SPEF, the pick has no wires and is not the sign-off's: on one routed database
# that moved hold at FF from -7.7 to -15.7 ps, on inputs. The SPEF goes in again afterwards,
# since a load set after it is timed wrongly until it is read again.
proc read_constraints_on_spef {sdc spef} {
  if {![file exists $spef]} {
    error "No SPEF at $spef"
  }
  foreach pass {1 2} {
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
    if {$pass == 1} {
      read_constraints $sdc
    }
  }
}

# Open a routed stage on 4 pinned threads, with its SPEF and the port budgets on it
# The stage and its SPEF come from PREFIX_FROM and PREFIX_SPEF; PREFIX_TO must be set as well.
proc open_routed_stage {prefix} {
  foreach name [list ${prefix}_FROM ${prefix}_SPEF ${prefix}_TO] {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  read_corners {slow fast}
  open_stage $::env(${prefix}_FROM)
  set ::clock_tree_built 1
  set_thread_count 4
  read_constraints_on_spef constraints/func.sdc $::env(${prefix}_SPEF)
}

# The masters that BANNED_CELLS bars ("none" before the kit update), as a list and as a dict
proc banned_masters {} {
  if {![info exists ::env(BANNED_CELLS)] || $::env(BANNED_CELLS) eq ""} {
    error "BANNED_CELLS is not set"
  }
  set banned [expr {$::env(BANNED_CELLS) eq "none" ? {} : [read_banned_cells $::env(BANNED_CELLS)]}]
  set barred [dict create]
  foreach name $banned {
    dict set barred $name 1
  }
  return [list $banned $barred]
}

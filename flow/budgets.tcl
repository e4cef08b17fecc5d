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

# Port budgets on extracted wires
#
# The constraints place each port's budget at the clk arrival of the register nearest the mean
# arrival when they are read (at_mean_arrival of the sign-off's SDC helper), and the sign-off
# picks that register on the extracted wires. Read before the SPEF, the arrivals have no wires
# and the pick is another register: on the speed-up's database of the tree-repair run's routed
# repair, constraints read first timed hold at -7.3 ps at SS and -15.7 ps at FF, 65 endpoints,
# most of them inputs, and constraints read after the SPEF +4.3 and -7.7 ps, 20 endpoints.
# So a stage on a routed database reads the SPEF, then the constraints, then the SPEF again, since
# a load set after the SPEF is timed wrongly until it is read again (signoff help timing).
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

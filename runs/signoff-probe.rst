Sign-off checks on the global-route database
============================================

Run: ``signoff run`` with a copy of signoff/giske_tas.toml whose database is
build/giske_tas/5_1_global_route.odb (commit d127f69), in three runs with ``--only``, while
detailed routing ran. Checks that need extracted wires (sdc, constrained, exceptions and the
timing checks) cannot run on this database and stopped with "extraction found no routed net",
as they must. The logic checks read the same netlist as the routed database will, so their
results stand for it.

=========== ======= =====================================================================
Check       Result  Note
=========== ======= =====================================================================
size        pass    104,640 synthesized cells
placement   pass    core 56,761 um2, cells 17,183 um2
grid        pass
macros      pass
equiv       pass    final netlist against the synthesized one
rtl         pass    56 of 56,560 compare points rest on 20,000 random cycles (u_rebuild
                    stage five, slice 0), 1,585 s
structure   fail    23 constant outputs and 38 unread inputs not listed
crossings   fail    86 crossings between HCLK and clk not listed
gatesim     fail    2 of 22 items pass (the AHB test on both netlists)
=========== ======= =====================================================================

Structure and crossings
-----------------------

The unread inputs are the ignored bits of the delta word (bit 11, bits 31 to 28 and 127 to 96)
and HTRANS[0]. The constant outputs are the zero bits of the update word (bit 7, bits 15 to 11
and 127 to 112) and bit 1 of its book field, since only books 0 and 1 are sent. The crossings
are the register handshake of the specification: request and acknowledge levels into
two-flop synchronizers, HRESETn into the clk half, and the request words and the answer held
stable and taken once the synchronized level is seen. All are now listed in
signoff/giske_tas.toml with their reasons, and a second run passed both checks::

  PASS  structure    7 of 7 items passed, 86 s
          note: constant outputs that are listed: 23
          note: unread inputs that are listed: 38
  PASS  crossings    6 of 6 items passed, 178 s

Gate-level simulation
---------------------

The bench fails on the synthesized netlist and on the routed one, from all four starts
(three random and all ones), in every test but the AHB test, with the same first error::

  ERROR: 743.3 ns workload after populating:   implied 0 bid level 4 holds   q6 c1 f3 at -2, model q5 c1 f1 at -2
  ERROR: 743.3 ns workload after populating: 24 mismatching levels in all
  ERROR: 1644.3 ns update 00000000000002424000000000010565 is empty but has a count or flags

Only the implied book is wrong, with larger quantities and extra flag bits, as if two level
words were OR-ed into one lane. Since the equivalence checks read the RTL through the same
front end as synthesis, a construct that the front end reads differently from the simulator
passes them and fails here.

Cause
-----

Each unit was cut out of the synthesized netlist, mapped through the cells' Liberty functions
and compared with its RTL over 50,000 random cycles: every unit matched. Splicing one unit's
netlist at a time into the RTL bench then reproduced the failure with the ingress unit alone.
Its read plan register (rtl/tas_ingress.sv, input_plan) is loaded from a decode of delta_data.
The RTL decodes inside the register's process, but in the netlist the decode is gate logic on
the delta_data pins, and Verilator (5.046) never evaluated that logic again after the bench's
first write through its virtual interface. The flops' D inputs stayed at the plan of an
all-zero word, so the rebuild sequencer was told the wrong busy banks and started tasks on the
TAS and calendar banks that ingress was reading in the same cycle, and only the implied book,
which those banks feed, came out wrong. The netlist itself is right: with the ingress netlist
fed from a plain variable, every bench test passed from all-ones and two random starts.

Fix
---

The bench now copies its drives onto plain variables in the top module, 0.1 ns after each
falling edge of their clock, and connects those to the design. The RTL is unchanged. On the
RTL, the bench passes with the same figures::

  PASS  design       14 of 14 items passed, 16 s
  PASS  bench        15 of 15 items passed, 62 s
  figures: bench_update_interval_cycles=2 ... bench_rebuild_cycles=72 bench_update_latency_cycles=20 bench_flood_latency_cycles=18

On both netlists, the synthesized one and the one in the global-route database, the gate-level
simulation then passed from every start::

  PASS  gatesim      22 of 22 items passed, 2277 s

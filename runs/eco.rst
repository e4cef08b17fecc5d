Repair on the routed database (trial)
=====================================

Run: ``make eco``, flow/eco.tcl on build/giske_tas/5_2_detail_route.odb of runs/detail-route.rst
(second run), 8 pinned threads. The stage reads both corners, extracts the routed wires and reads
them through a SPEF, buffers the ports, repairs slew, setup at SS and hold at both corners, places
only the new and changed cells, takes the wires off their nets and off the nets of the router's
leftover violations, and routes those nets again. It is not part of the chain to the final
database yet: ``make final`` still reads 5_2_detail_route.odb, and every sign-off figure in
runs/signoff.rst is of the design without it.

Why the timing differed
-----------------------

The routing stage printed +77.9 ps of setup at SS where the sign-off found -115.66 ps. Both extract
with the platform's rcx_patterns.rules and the same via resistances, and the two SPEF files differ
in size by 4,124 bytes in 304 MB and give the same first nets. The difference is in the reading:
after extract_parasitics the timer does not use the database's parasitics, so the stage timed every
net with its pins' load alone. In one session on 6_final.odb, timing read +77.89 ps after
extract_parasitics and -115.66 ps after read_spef of the sign-off's file; on the worst path the
select buffer u_window/place13266 drove 5.73 fF in the first and 38.51 fF in the second. The ECO
stage and the own checks (scripts/parasitics.tcl) now read their extraction through a SPEF. The
routing stage keeps its unread extraction until its next change, since a change to its script runs
the router again.

Repair, from the stage's log
----------------------------

Before repair, on the extracted wires::

  Before repair: setup -115.7 ps at the slow corner, hold 7.3 ps slow and -15.3 ps fast
  tns max -10542.05

- Ports: 66 ports met logic with no buffer or inverter between (the sign-off counted 62); each
  got a BUFx4 at the port, inputs before the whole net and outputs before the port alone.
- Slew and capacitance, with scan_en freed: 90 violations, 51 cells resized, 91 buffers on 89
  nets.
- Setup at SS with SLVT offered and a 10 ps margin: 424 endpoints; 158 cells changed threshold
  voltage and 18 were sized up. The repair's own final line read +10.07 ps, timed with the
  extraction on unchanged nets and no wire on changed ones (EST-0027).
- Hold at both corners with a 5 ps margin: 121 endpoints, 129 buffers.
- 501 cells new or changed, all placed within 28 um of their places; wires taken off 1,020 nets,
  734 of which had wires, 19 of them for the router's leftover violations alone.

Routing: not finished
---------------------

- First attempt: the kernel stopped the session for lack of memory (29.5 GB resident) in the
  router's first iteration, while the sign-off's routing check of runs/signoff.rst ran beside it.
- Second attempt, alone on the machine: pin access took 15 min 33 s, then track assignment took
  every guide of the design (613,412 vertical and 465,241 horizontal wires, against 610,933 and
  463,093 in the first route), and the first iteration reached 10% after 4 min 15 s at 28.7 GB,
  the pace and memory of a route from nothing. A router started in a new session routes every
  net that has guides, wired or not, so this would have been a full detailed route of about four
  hours. It was stopped by hand.
- Third attempt, alone, with the script of commit c61abdf, which takes the guides off every net
  that keeps its wires (113,515 nets), run as a copy that saved under another name: the router
  read 32,054 guides and track assignment took 12,755 vertical and 10,388 horizontal wires, but
  the first iteration went at the same pace (10% after 4 min 25 s, 27.7 GB) and warned of 114
  markers, among them on wires of nets it was not routing. The kernel stopped it for lack of
  memory at 49.0 GB resident, 16 minutes into the iteration.

A router started on a routed database in a new session does not serve as an ECO route for this
design on this machine: its first iteration works over the whole die at the memory of a route
from nothing. The repairs above stand as measured, and no repaired database exists. The router
has an incremental mode for nets changed after a route in the same session, so the repair can
follow the route in the routing stage's own session; that is not tried yet, and it costs a new
detailed route of about four hours.

Wire estimate against extraction
--------------------------------

The same nets at SS, timed on the global-route database (5_1_global_route.odb) with the
platform's layer values and estimate_parasitics -global_routing, and on the routed database
with its extraction read through a SPEF, both with ``report_net`` (probe sessions, not part of
the flow):

=============================== ================ ================ =========
Net (driver)                    Global route fF  Extracted fF     Ratio
=============================== ================ ================ =========
u_window/place13266/Y (select)  23.51            32.78            1.39
u_window/place14540/Y (select)  22.66            29.14            1.29
u_window/_32377_/Y              2.89             3.93             1.36
clkbuf_0_clk/Y (clock root)     14.83            17.71            1.19
clkbuf_1_0_0_clk/Y (clock)      8.48             10.44            1.23
=============================== ================ ================ =========

Wire capacitance, pins left out. The worst path of the sign-off had +1.5 ps on the global-route
estimate and -115.7 ps extracted, and the launching flop's clock arrived at 339.5 ps against
347.8 ps. The estimate that the repairs before routing use is about a third short on signal
wires and a fifth on clock wires; five nets are a sample, not a calibration of every layer.

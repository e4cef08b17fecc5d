Hold on the port budgets, and the second route
==============================================

The tree-repair run (runs/tree-repair.rst) ended with hold at -7.3 ps at SS and -15.6 ps at FF
as the threshold recovery read it, where the speed-up's own timer had read +4.3 and -7.7 ps on
the same database, and with one M3 short between u_rebuild/_25484_ and VDD. This record finds
the cause of each and gives the run of the mended flow from the same detailed route.

Port budgets
------------

The constraints put each port's budget at the clk arrival of one register, the one nearest the
mean arrival at the moment they are read (at_mean_arrival of the sign-off's SDC helper). Every
stage on the routed database read the constraints right after opening the database, before any
SPEF, so the register was picked on arrivals without wires and differed from session to
session. On the speed-up database of the tree-repair run, read three ways (no change to the
database)::

  session                                 budget register                          hold SS / FF
  speed-up, in its own session            u_window/g_calendar[12].occupancy[15]    +4.3 / -7.7 ps
  constraints, then SPEF (recovery)       u_window/g_tas[16].occupancy[16]         -7.3 / -15.6 ps
  SPEF, constraints, SPEF again           u_window/g_outright[16].occupancy[45]    +4.3 / -7.7 ps

The budget register of the recovery's reading arrives 14 ps earlier at SS than the speed-up's.
With it, 61 endpoints missed hold at FF and one at SS, 50 of them paths from delta_data and
scan_in into u_ingress and u_window flops whose clock cells were all SLVT already, so no
threshold step could mend them. With the budgets picked on the wires, 20 missed at FF, 5 of them
from scan_in and the rest direct Q-to-SI scan paths. Re-timing after
``sta::delays_invalid`` and reading the SPEF again in the speed-up's session changed nothing, so
the timer held no stale slack: the difference was the budget register alone.

flow/budgets.tcl now reads the SPEF, the constraints and the SPEF again in the speed-up, the new
hold stage and the threshold recovery. The routed repair and the kit-update ECO still read the
constraints before any wires.

Hold after the speed-up
-----------------------

A clock step on the budget register's own clock cells moves every budget in the session, while
a new session picks the register nearest the new mean. So the clock steps and the skew trim now
leave that register's clock cells alone (flow/hold_steps.tcl), and a new stage, 5_4_hold
(flow/hold_fix.tcl), reads the speed-up's database in a new session and runs the hold steps
again on the budgets that it picks. Its clock steps keep the clk spread within the larger of its
value and 79 ps.

Trials on a copy of the tree-repair run's routed repair (its 5_3 database and SPEF), with the
speed-up of commit 3195d83 and the hold stage::

  speed-up               242 clock cells stepped for hold, skew trim 218 cells in 357 rounds,
                         spread 105.9 to 74.5 ps, sinks 347.1 to 421.6 ps at SS; setup +19.1 ps;
                         hold +4.3 / -7.7 ps in its session; 4,757 s beside the routed repair
  hold stage, budgets    65 misses, -343.3 ps in sum, -7.3 / -15.7 ps; 2 clock cells stepped,
    before the SPEF      52 misses left (every clock cell of the input flops already SLVT)
  hold stage, budgets    20 misses, -53.7 ps in sum; 3 clock cells stepped, 17 left,
    on the wires         -51.1 ps in sum, worst -7.7 ps at FF; most steps refused for a new
                         miss of a few ps elsewhere
  same, worst-miss       12 clock cells stepped, 11 misses left, -13.9 ps in sum, worst -4.3 ps
    guard (75f8cc5)      at FF (u_window/g_calendar[18].occupancy[11]/SI from scan_in[2]);
                         spread 71.8 ps; 1,084 s

The 11 left have no step: on the capturing side every clock cell is SLVT already, and on the
launching side RVT, or a step grows another path's miss or the spread. They need delay on the
data side, which after the route means a new buffer and a route again.

Second route of the short
-------------------------

A second route of the short's net in a new session stopped on DRT-1231 twice, on the routed
repair's database (before any threshold swap), with and without pin access (857 s with it):
u_grid/g_stage_one[12].slice_q[12]$_DFF_P_/SE had no access point. The routed repair now ends
its first route after iteration 19 and, with violations left, takes the wires off their nets and
routes again in its own session (flow/eco.tcl, flow/route_markers.tcl). The kit-update ECO runs
the same second route whenever violations are left; it needed ECO_SECOND_ROUTE=1 before.

Run: ``make gds`` on commit 3195d83 for the routed repair (5_3), from the tree-repair run's
detailed route, every stage up to 5_2_detail_route kept by its hash. The repair and the first
route repeated the tree-repair run's exactly (79,502 violations after iteration 0, 27,113 after
the first, one from the 14th on) and took 6,528 s for the route beside the trials above, which
pushed it into swap. The second route took the wires off u_rebuild/_25484_ and ran ten
iterations in 1,920 s at a peak of 48.2 GB: 7 violations after the first, 2 after the second and
one from the fifth on, the same short at the same place (reports/5_3_second_drc.rpt). The stage
took 9,979 s.

The short sits at a load pin. u_rebuild/_25484_ runs from u_rebuild/_53924_/Y to
u_rebuild/_53927_/A, an AND3x1 placed with its left edge at x = 163.566 um, and pin A lies beside
a VDD via stack from the M2 rail up to the stripes, whose M3 pad spans 163.527 to 163.617 um by
109.873 to 109.907 um. Each route reaches the pin with an M3 end that overlaps the pad by 3 nm.
Routing again cannot clear it; the cell or the via stack has to move, which after the route means
a placement change and a route of the cell's nets.

Speed-up, hold repair and recovery
----------------------------------

The same ``make gds`` went on from the new routed repair on commit baf939c (5_4_speed onward),
each stage alone on the machine, timed on the routed repair's SPEF with the budgets picked on
the wires. The budget register was u_window/g_outright[23].occupancy[45] in the speed-up and
u_window/g_calendar[19].occupancy[20] in the hold stage::

  speed-up (3,760 s)   157 cells to SLVT, slew misses at SS 13 to 0, setup -9.4 to +16.0 ps
                       hold steps on 11 data cells; 245 clock cells stepped for hold in 7 rounds,
                       misses at FF 240 to 21, -50.9 ps in sum
                       skew trim: 266 clock cells, stopped at its limit of 400 rounds, spread
                       102.2 to 70.9 ps, sinks 346.6 to 417.5 ps at SS
                       hold +0.2 ps at SS, -6.6 ps at FF in its own session
  hold stage (750 s)   read +4.6 / -5.2 ps, 18 misses, -44.1 ps in sum; 5 clock cells stepped,
                       14 misses left, -29.4 ps in sum, worst -5.1 ps at FF
                       (u_window/g_calendar[18].occupancy[11]/SI from scan_in[2]); spread
                       70.9 to 75.4 ps, sinks up to 422.0 ps
  recovery (836 s)     setup +16.0 to +10.0 ps at SS, hold +4.5 / -5.2 ps as it read it;
                       cell leakage at SS 1.6950 to 1.5368 mW (9.3% less); 93.9% RVT, 3.1% LVT,
                       3.0% SLVT

The final stage placed 728,839 fillers. Own check on the final database
(``make check_clock_skew FINAL_DB=build/giske_tas/6_final.odb``, commit baf939c)::

  clock_skew: FAIL, skew 75.4 ps (limit 80), insertion delay 422.0 ps (limit 350), over 18224 sinks

A slack-only sign-off run on this database (``signoff run signoff/giske_tas.toml --only slack
-j 8``) was stopped unfinished after 28 min, before the shift mode at FF, and gave no verdict.

Of the 14 misses, 5 are scan inputs from scan_in ports and 9 direct Q-to-SI scan paths. Every
clock cell on their capturing side is SLVT already, and their launching side is RVT or a step
there grows another miss or the spread.

The tree-repair record had the 20th iteration of the first route at 81 min. That figure is the
router's total, which the stage's iteration table takes from the router's closing line for the
last iteration; the 20th iteration itself took under a second. The comment in flow/eco.tcl that
repeats the 81 min, and the table's parsing, wait for the next change to the routed repair,
since any change to its files routes the design again.

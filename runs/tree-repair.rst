Tree and long-net repairs on the routed database
================================================

Two runs from the detailed route of the mended RTL's layout (runs/mend-layout.rst), every stage
up to 5_2_detail_route kept by its hash. The first, ``make eco`` on commit 7aff06a, came out
worse than before in its routed repair (5_3), and its threshold speed-up stopped on a fault of
the timer; it wrote no final database. The second, ``make gds`` on commits 3bbae0a (routed
repair) and f5770c7 (speed-up onward), with the trunk buffers and two slew mends, wrote a final
database that replaced the ninth sign-off's in build/giske_tas; it has not been signed off.

Causes
------

The mended RTL's layout ended with 12 slew pins up to 387.6 ps, 22 clock pins at TT up to
82.2 ps and a tree of 116.9 ps skew and 429.0 ps insertion delay, each worse than the build of
4159afe. The figures below come from the final database of that layout and from the databases
of its stages, timed at SS on the extraction of each (rcx_patterns.rules).

Slew. Ten of the 12 pins were loads of five nets that the routed repair made. Each is driven by
a buffer that the repair put at a read pin of u_calendar_bank[0]'s SRAM and that runs 89 to
105 um across to 2 or 3 loads in u_ingress::

  net32727   driver wire32746 (BUFx24, SLVT)   driver slew 17.2 ps   pins' box 104.5 x 23.5 um
             extraction: 7,562 ohm, 47.5 fF     far load u_ingress/_10437_/A2 at 366.4 ps

That is about 59 ohm per um of the pins' box, the resistance of the thinnest layers in the
platform's values (46 ohm per um on M2, 36 on M3, 12 to 20 on M4 to M7); the net's route in
the final database jogs on M2 and M3 for much of its length. flow/slew_estimate.tcl, run on that
layout's routed repair (its 5_3 database with the global routes it keeps, and its SPEF), times the
loads of SRAM-fed nets at SS on the global-route estimate, which prices each layer, and on the
extraction. It read the twelve slowest loads, on these nets, at 329.9 to 414.9 ps against 347.2
to 371.6 ps extracted, and 1.011 times the extracted slew on the mean over the 1,544 loads of
nets whose box exceeds 50 um. So the estimate prices these wires as they route; the repair built
the nets on its own per-um wire model, whose resistance is the mean of M2 to M7, 24.4 ohm per
um. The other two pins sit behind weak drivers on 55 and 70 um nets: an OR4x1 that the
threshold recovery's guard did not trace (a swap two or more cells ahead of it), and a BUFx2.

Clock-pin slew. All 22 pins are flops of u_window on leaf nets that one leaf buffer drives over
7 to 9 flops spanning 50 to 70 um (half the perimeter of their box). Such a net met the target
on the placement estimate, and its slew on the wires depends on the route: the worst one,
clkbuf_1_0__f_gate_copy_clk_173, read 43.8 ps at SS on the detailed route and 86.4 ps after the
routed repair's second route of the same net. Of the 16 leaf nets over 55 ps at SS in the
final database, 15 span over 50 um.

Skew. The tree stage balances the leaf gates with delay buffers on the placement estimate. Per
sink, the final arrival differed from the tree stage's estimate by -30.7 to +65.8 ps, and from
the detailed route's extraction by -21.9 to +41.9 ps (standard deviation 7.7 ps), most of it at
the gates' clock pins, where the trunk taps' long nets came out 12 to 23 ps faster or slower in
the second route. The latest group, the 32 flops of gate_copy_7, had a delay buffer ahead of its
gate that the estimate had asked for::

                          tree stage (estimate)   detailed route   final
  gate_copy_7 clock pin   282.0 ps                -                306.9 ps
  latest flop             373.8 ps                406.4 ps         429.0 ps
  all sinks               327.9 to 387.5 ps       306.8 to 406.4   312.1 to 429.0 ps

Nothing after the tree stage measured the tree on wires or changed it.

Changes tried
-------------

- The wire-length repair buffered nets over 100 um instead of 150 um, on the reasoning that slew
  on a wire goes with the square of its length.
- The slew repair builds its nets on a wire model of 1.7 times the resistance, the mean of M2
  and M3 over the mean of M2 to M7 (41.5 instead of 24.4 ohm per um), so that a net it buffers
  beside the SRAMs is priced as the lower layers that it routes on (flow/eco_lib.tcl). The
  capacitance and the timer's estimates of routed nets are unchanged. After the incremental
  global route the stage lists the slew violations on the changed nets' global routes.
- With that model alone, a start on commit 5a3b427 (stopped in its detailed route) still listed
  12 loads in u_ingress at 320.2 to 527.4 ps on the changed nets' global routes. So after the
  incremental global route, each signal net with a load over its limit on its global route gets
  a BUFx12f halfway from its driver to the centre of those loads, taking the loads nearer that
  centre, in up to two rounds, each legalized and routed globally again (flow/eco_lib.tcl,
  buffer_slow_nets). Tried first on a copy of the earlier layout's routed repair (its database,
  every net routed globally again and its SPEF read over the estimate): it buffered 10 nets in
  one round and left no pin over the limit on the changed nets' global routes, with setup at
  -17.8 ps at SS and hold at -6.5 ps at FF, the figures that that stage had reported on its
  extraction.
- The threshold recovery's slew guard undoes swaps up to four cells back from a pin that it took
  over the limit, instead of two (flow/vt_recover.tcl). Not run yet.
- Before its global route, the routed repair splits every leaf net whose flops span over 45 um:
  a copy of the leaf buffer takes the farther half of the flops (flow/clock_repair.tcl).
- On the same extraction, a leaf gate whose latest flop is more than 25 ps over the mean of the
  gated flops moves its clock pin ahead of the delay buffer next to it; the buffer goes unless a
  macro's hang buffer shares it.
- After the last route, the threshold speed-up trims the tree (flow/speed.tcl): the latest
  sink's clock cells one step faster, the earliest sink's one step slower, each step kept only
  if it moves its sinks toward the middle, the spread does not grow, setup keeps its 10 ps
  margin, no hold endpoint newly misses and no driven pin goes newly over 55 ps.

The trim was tried first on a copy of the earlier layout's routed repair (its 5_3 database and
SPEF), where it took the spread of all clk sinks at SS from 116.9 to 72.0 ps, 312.1 to 429.0 ps
becoming 335.8 to 407.9 ps, in 134 steps, with setup (+21.7 ps) and hold at FF (+0.3 ps) as
before. It stopped at its limit of 200 rounds, since raised to 400.

Routed repair
-------------

Starts on commits 5ceadc6 and 925d444 were stopped by hand within their first minutes, for a
log line and for gates whose delay buffer has other loads. The start on commit eb9da0a stopped
in legalization: 17 of the wire-length repair's buffers, on nets over the SRAMs, lay beyond the
legalizer's default reach of about 27 um (DPL-0036). With a reach of 80 um (commit 7aff06a) the
stage ran through, in 10,707 s at a peak of 48.9 GB:

- 214 leaf nets split; 24 gates moved ahead of their delay buffers, among them gate_copy_7 and
  gate_copy_5, whose buffers keep a macro's hang buffer.
- Slew and wire length: 121 slew violations and 2,043 long wires, 2,378 buffers on 2,120 nets
  (270 on 212 nets with the 150 um limit).
- Setup: 8 endpoints, 13 cells resized and 1 buffer. Hold: 8,340 endpoints under the 20 ps
  margin, 607 buffers. 11,707 cells new or changed, 20 removed, moved up to 38.7 um.
- Detailed route: no violation after its last iteration, 7,017 s (83,648 violations after the
  first).

On the stage's extraction at SS::

  After repair: setup -61.1 ps at the slow corner, hold 7.5 ps slow and -39.1 ps fast
  u_ingress/_11109_/A1       320.00  402.81  -82.81 (VIOLATED)
  trunk_branch_0/A           320.00  360.32  -40.32 (VIOLATED)
  flops behind gates:  min  356.7  mean  413.7  max  481.4 ps over 18167
  insertion 481.4 ps against 350, skew 130.3 ps against 80

The tree came out about 50 ps slower at the mean, and unevenly, on one net: the root net from the
activity gate to the four trunk branches. The same cells and pins, routed again::

                                earlier routed repair   this run
  root net capacitance          53.2 fF                 71.8 fF
  trunk_branch_0/A arrival      154.5 ps                211.4 ps
  trunk_branch_0/A slew         198.4 ps                360.3 ps
  trunk_branch_2/A arrival      118.0 ps                147.0 ps
  gate_copy_9/CLK arrival       269.3 ps                324.8 ps

The activity gate, already the largest clock gate of the kit at SLVT, drives that net, so its
route sets the delay of every gated flop, and a longer route of it alone undoes what the tree's
balance and the repairs above gain. The wire-length limit did not mend the u_ingress slew: the
worst pin, 402.8 ps, is a load of a BUFx24 at a u_tas_bank[0] read pin driving 4 loads over a
box of 70.5 by 28.9 um, under 100 um, and another of a BUFx16f over 79.8 by 7.8 um (380.7 ps),
so on these nets the wire's resistance and not its length sets the slew. The limit is back at
150 um.

Threshold speed-up
------------------

The speed-up took setup to -35.3 ps with 553 cells to SLVT in four rounds, undid 4 swaps for
hold, and then stopped with signal 11 in the timer (sta::PathExpanded::expand) while its hold
step read the points of a path found before a swap. With 11 hold misses in the earlier layout
the loop had never read a stale path. The hold steps now list every path's cells before they
change any cell (flow/speed.tcl). The stage with that change, run on a copy of this run's
database and SPEF as a check and not part of the chain, ran through in 2,485 s::

  Clock step round 5: 10 clock cells one threshold step, 12 hold endpoints below zero, -54.7 ps
    in sum; hold 3.0 ps slow and -25.5 ps fast, setup -35.1 ps
  Skew trim: 18224 sinks from 355.7 to 498.3 ps, spread 142.6 ps
  Skew trim stepped 38 clock cells in 43 rounds: sinks from 359.1 to 471.4 ps, spread 112.3 ps;
    hold 6.0 ps slow and -25.5 ps fast, setup -35.1 ps

Root of the trunk
-----------------

Commit 7a26ae0 puts a BUFx24 (SLVT) halfway from the activity gate to each of the four trunk
branches, before the routed repair's global route, so the gate drives four short runs. Tried on
the detailed route's database with the leaf split and the gate move, every net routed globally
and timed on the global-route estimate at SS (no detailed route)::

                          without the buffers   with them
  trunk_branch_0/A        230.3 ps, 398.5 ps    153.9 ps, 35.7 ps   (arrival, slew)
  trunk_branch_2/A        173.0 ps, 260.0 ps    143.3 ps, 20.2 ps
  gated flops             398.5 to 516.9 ps     327.1 to 418.6 ps
  skew, insertion         133.3 ps, 516.9 ps    94.4 ps, 418.6 ps

The four buffers and the other changed cells were legalized.

Routed repair with the trunk buffers and the slew mends
-------------------------------------------------------

Run: ``make gds`` on commit 3bbae0a, from the same detailed route, every stage up to
5_2_detail_route kept by its hash. Two earlier starts of it were stopped by hand: one with the
repair's wire model alone (commit 5a3b427) in its detailed route, after its slew list read 12
u_ingress loads at 320.2 to 527.4 ps on the changed nets' global routes, and one for a comment.
The routed repair (5_3) ran in 6,551 s at a peak of 48.9 GB:

- 214 leaf nets split, 24 gates moved ahead of their delay buffers (20 of the buffers taken
  off), four trunk buffers put in.
- Repair on the extraction over the global-route estimate (setup -0.8 ps at SS, hold -22.2 ps
  at FF before it): 121 slew violations and 95 long wires, 260 buffers on 210 nets and 4 cells
  resized on the model at 41.5 ohm per um; no setup violation; 770 hold buffers.
- After the incremental global route, 12 loads over 320 ps on 7 nets, up to 527.4 ps; one round
  of halfway buffers took every one under the limit. 9,400 cells new or changed, 20 removed.
  Before the detailed route: setup +10.9 ps at SS, hold +20.0 ps at FF.
- Detailed route: 5,203 s, 79,502 violations after the first iteration, 19 after the 13th and
  1 from the 14th to the 20th. The one left is a short between
  u_rebuild/_25484_ and VDD on M3 at (163.53, 109.87) um (reports/5_3_drc.rpt).

On the stage's extraction at SS::

  After repair: setup -9.4 ps at the slow corner, hold 7.7 ps slow and -22.4 ps fast
  slew: 13 pins over 320 ps, worst place20932/A at 335.3 ps (a BUFx5 over 106.6 x 5.4 um)
        and u_window/_37859_/B at 328.0 ps; 2 in u_ingress, at 322.4 ps
  flops behind gates:  min 315.9  mean 368.0  max 421.4 ps over 18167
  insertion 421.4 ps against 350, skew 105.6 ps against 80

The stage's clock-pin list counts every CLK pin, the clock gates' too: 200 over 55 ps at SS, the
worst on gate clock pins that the trunk taps drive, trunk_tap_13 and trunk_tap_15 with 24 and 25
gates over boxes of 36.6 x 53.5 and 41.6 x 59.9 um, at up to 148.2 ps. The same pins read 76.0 to
117.0 ps at SS on the earlier layout's routed repair, whose sign-off listed none of them, so the
stage's list is no measure of the sign-off's clock-pin figure.

The threshold speed-up (5_4_speed, 2,819 s) took 157 cells to SLVT for setup and slew (13 slew
violations at SS before, none after), and its clock steps for hold ran their five rounds with
94, 63, 36, 23 and 16 misses at FF left. The trim then took the spread of all clk sinks at SS
from 110.8 ps (315.7 to 426.5 ps) to 79.4 ps (347.1 to 426.5 ps), stepping 218 clock cells in
357 rounds::

  After the speed-up: setup 19.1 ps at the slow corner, hold 4.3 ps slow and -7.7 ps fast

The clock steps for hold now run up to 15 rounds (commit f5770c7), and ``make gds`` on that
commit ran the speed-up, recovery, final and GDS stages again from this routed repair. The
speed-up (3,779 s) went as before up to the fifth round; rounds 6 to 8 stepped 3, 1 and no
clock cells and left 14 misses, hold -7.7 ps at FF, and the trim ended as before at a spread of
79.4 ps.

The recovery (5_4_recover, 403 s) read the speed-up's database and SPEF at setup +19.1 ps, hold
-7.3 ps at SS and -15.6 ps at FF: the same database read again times hold worse than the
speed-up's own timer did at its end. The two paths that the speed-up reported read the same
slack on the reload (-7.73 ps to u_window/g_tas[2].occupancy[29]/SI at FF, +4.33 ps at SS), but
the worst endpoints are others, u_window/g_calendar[18].occupancy[11]/SI at -15.64 ps at FF and
u_ingress/stage3_month_select[9]/SI at -7.26 ps at SS, all scan inputs. So after its many
clock-cell swaps the speed-up's timer held stale slacks for some endpoints, and its hold steps
and guards did not see these misses; the cause inside the timer was not traced. The recovery
traded setup down to +10.0 ps, cut cell leakage at SS by 9.3% (1.7070 to 1.5482 mW) and left
hold as it read it. The final stage placed 728,839 fillers and found no antenna violation.

Own check on the final database (``make check_clock_skew``, commit f5770c7)::

  clock_skew: all sinks  18224  347.1  426.5  376.4  79.4
  clock_skew: FAIL, skew 79.4 ps (limit 80), insertion delay 426.5 ps (limit 350), over 18224 sinks

The skew meets its 80 ps; the insertion delay misses by 76.5 ps, 3.5 ps under the 430.0 ps
listed for the 4159afe build.

Two sign-off groups on the same database (``signoff run signoff/giske_tas.toml --only
clocks,electrical -j 10`` on commit 0aeaf6d, its own extraction at SS, TT and FF; no other group
was run)::

  FAIL  electrical   13 of 19 items passed, 1275 s
        fail pending/slew/<mode>/<corner>: nothing fails under the pending row ... remove the row
                                                     (func and shift at SS, TT and FF)
  OPEN  clocks       14 of 16 items passed, 2216 s
        fail slew/func/TT: 60.987 ps (at most 60), u_window/g_calendar[18].occupancy[23]$_DFF_P_/CLK;
             1 of 18301 pins over
        fail slew/shift/TT: the same pin

No pin is over the 320 ps slew limit in either mode at any corner; the electrical group failed
only because the pending list still holds the slew rows of the ninth run's database. One clock
pin of 18,301 is over 60 ps at TT, by 0.99 ps, against 22 up to 82.2 ps in the ninth run.

Second route of the short
~~~~~~~~~~~~~~~~~~~~~~~~~

A stage that took the wires off the short's net and routed the design again in a new session
(not committed), tried on the routed repair's database, stopped after 789 s with DRT-1231: in
the new session the router found no access point for
u_grid/g_stage_one[12].slice_q[12]$_DFF_P_/SE.
The routed repair's own session, where the router keeps its pin access, is where a second route
of the markers' nets can run (flow/route_markers.tcl); that needs the routed repair again.

Trunk taps on the global-route estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two trials on the detailed route's database, every net routed globally, timed at SS on the
estimate (no detailed route): the committed order (leaf split, gate move, trunk buffers), and
the trunk buffers without the gate move followed by a split of every buffer-driven net of flop
or clock-gate clock pins over 45 um::

                               committed order       no gate move, split with gates
  CLK pins over 55 ps          273                   247
  worst gate clock pin         162.5 ps              107.6 ps
  skew, insertion              98.1 ps, 438.9 ps     88.5 ps, 421.7 ps

The second split only one trunk tap, since the others drive delay or leaf buffers as well as
gates; its 20 slowest gate clock pins still read 92.2 to 107.6 ps.


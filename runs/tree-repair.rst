Tree and long-net repairs on the routed database
================================================

Run: ``make eco`` in build/giske_tas on commit 7aff06a, from the detailed route of the mended
RTL's layout (runs/mend-layout.rst), every stage up to 5_2_detail_route kept by its hash. The
routed repair (5_3) ran with the changes below and came out worse than before; the threshold
speed-up that follows stopped on a fault of the timer. No final database was written, so
build/giske_tas/6_final.odb is still the one of the ninth sign-off.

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

The four buffers and the other changed cells were legalized. The routed repair has not been
run with them.

Not run
-------

The recovery, final and GDS stages, and every check of this database: the run ends with no
final database. The kit-update ECO, the views and both sign-offs of the current RTL's layout
are still those of runs/mend-layout.rst and runs/kit-update.rst.

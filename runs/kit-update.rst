Kit update
==========

Runs: ``make kit_update`` and probes of the kit-update ECO on the final database of the gated
design (runs/gated-route.rst, final stage of commit a59ecf0), in build/giske_tas2; then the ECO
end to end on the final database of commit 7b0ab73 (below), its views and its sign-off
(runs/signoff.rst, fourth run); then the second form of the ECO (commits 2f7ae04 and b0a95db,
below) on the same database; then trial forms that were stopped; then the ECO of the committed
flow on the final database of the mended RTL's layout (commit a18dbbe, last section), from which
the post-ECO database, the views and the kit-update sign-off now come.

Derived kit
-----------

``make kit_update`` runs scripts/kit_update.py, which reads the installed Liberty, LEF, layer RC
and OpenRCX rules and writes the banned list, the scaled layer RC and the scaled rules under
build/giske_tas/kit_update. Nothing from the kit is committed. It bans 40 masters in each of
R, L and SL (120 in all):

=========================================== ======= =============================================
Kind                                        Per Vt  Masters
=========================================== ======= =============================================
Fractional-drive inverters and buffers      9       CKINVDCx5p33, CKINVDCx6p67, CKINVDCx9p33,
                                                    HB1xp67 to HB4xp67, INVxp33, INVxp67
xp33 drive                                  30      every xp33 cell (INVxp33 counts in both kinds)
Full and half adders, found by function     2       FAx1, HAxp5
=========================================== ======= =============================================

The script checks its rules against the kit's, table by table::

  layer  figures       kit sum   derived sum   ratio  expected  worst figure
  M1         320    0.00667167    0.00747227  1.1200      1.12       0.0004%
  M4         680      0.020224     0.0226509  1.1200      1.12       0.0004%
  M5         704     0.0207129       0.02237  1.0800      1.08       0.0004%
  M7         556     0.0196337     0.0212044  1.0800      1.08       0.0004%
  M8         410     0.0136684     0.0136684  1.0000      1.00       0.0000%

It fails on a kit file that it cannot read and on a layer that it does not find. Extraction of
test wires of 30 um on each layer, added to a copy of a global-routed database, read the same
ratios (1.12 on M2 to M4, 1.08 on M5 to M7, 1.00 on M8), with resistance unchanged.

Banned cells in the frozen final netlist
----------------------------------------

``scripts/banned_cells.tcl`` with COUNT_ONLY on build/giske_tas/6_final.odb::

  banned_cells: CKINVDCx6p67_ASAP7_75t_R     R                17
  banned_cells: CKINVDCx5p33_ASAP7_75t_L     L                31
  banned_cells: by threshold R 17, L 31, SL 0, of 886848 instances

All 48 are dummy loads that the tree builder put on clock nets. The flow's own bar (``*xp*``,
``*x1p*``) does not catch the fractional clock inverters, and the netlist holds no adder or xp33
cell. In a trial of the stage on a copy of the final database, the swap replaced the 31
CKINVDCx5p33_L by INVx6_L and the 17 CKINVDCx6p67_R by INVx8_R, and the stage's own count then
found no banned instance. That trial timed the global route's estimate on a database that has
detailed routes, and its first repair stopped with RSZ-0074 (a global route that reaches one
pin of three), so its timing figures stand for nothing.

Timing under the new capacitance
--------------------------------

The final database, extracted in one session with the kit's rules and then with the derived
ones (nominal extraction, both corners):

======================== ============ ============ ============
Rules                    Setup SS     Hold SS      Hold FF
======================== ============ ============ ============
Kit                      +33.0 ps     +20.6 ps     -3.0 ps
Updated kit              +6.6 ps      +22.9 ps     -2.9 ps
======================== ============ ============ ============

The update takes 26 ps of setup at SS before any repair and leaves hold where it was. The hold
miss at FF is the original build's own (runs/gated-route.rst).

ECO end to end (commits 4c85323 and 1450dd2)
--------------------------------------------

``make kit_eco`` of commit 4c85323, on the final database of commit 7b0ab73 (runs/gated-route.rst,
routed repair), then the threshold speed-up stage of commit 1450dd2 and ``make kit_gds``. All
stages ran alone on the machine, the router at 14 threads.

Start, timed on the derived rules in the stage: setup -27.9 ps at SS, hold +29.6 ps at SS and
+5.4 ps at FF. On the kit's rules the same database read +4.7 ps at SS, so the update costs it
about 33 ps.

Banned cells in this final database: 48, all dummy loads on clock nets, 31 CKINVDCx5p33_R and 17
CKINVDCx6p67_R, and no adder. The stage swapped them for INVx6_R and INVx8_R.

Repair on the updated capacitance (7_kit_eco_route): 34 slew buffers; setup from 670 endpoints
with 277 cells resized (273 of them threshold swaps), 2 buffers that split loads and 2 pin
swaps, to +10.0 ps on the stage's timing; then 289 hold buffers. In all, 325 instances added,
none removed, 355 resized and none of the old ones moved. The legaliser placed the new cells,
the incremental global route gave guides to the 1,471 changed nets, and every one of the
120,850 signal wires was taken off for the detailed route from the guides.

The router ended after 20 iterations in 7,546 s with 4 violations, peak memory 47.8 GB::

  iteration  violations      elapsed  memory (MB)
  0               72776     00:18:06     44053.45
  1               23600     00:22:52     42354.78
  2               21191     00:17:14     40339.17
  3                4032     00:10:22     39565.96
  4                1670     00:03:58     38576.82
  5                1063     00:03:11     38587.09
  6                 636     00:02:54     38249.09
  7                 391     00:02:40     38248.98
  8                 329     00:03:22     38248.98
  9                 286     00:04:17     38248.99
  10                254     00:05:27     38249.43
  11                139     00:04:44     38249.44
  12                 98     00:03:53     37932.33
  13                 13     00:02:55     37932.73
  14                 10     00:00:28     37932.73
  15                  9     00:00:25     37932.84
  16                  9     00:00:18     37932.84
  17                  9     00:07:38     37932.84
  18                  9     00:00:16     37932.84
  19                  4     00:04:02     37932.84
  20                  4     01:59:33     37933.05

The four are two shorts and two spacing markers to the supply on M3 and M4, three of them in
u_window at (88, 61) and (93, 67) um and one in u_rebuild at (169, 88) um; one of the nets is the
clock net clknet_0_gate_copy_clk_232. The stage then took the wires off those four nets and
routed again in the same session (flow/route_markers.tcl). That second route skipped pin access
and track assignment, spent 1,868 s over the whole die at up to 49.0 GB, and ended with the same
markers (its report lists 5 entries, one of them twice), so it gained nothing. It is the third
form of the routed repair's router tried on this design, after the new-session route of the
changed nets and the route of every net from the guides.

Timed on the new wires, extracted with the derived rules: setup -134.8 ps at SS, hold +27.5 ps
at SS and -0.7 ps at FF, 52 pins over 320 ps of slew at SS, the worst 462.7 ps. The cause is in
the repair, not the route: repair_design put a BUFx2 (u_ingress/wire33843) in the middle of
u_ingress/net18050, a net of 51.5 fF of wire, because the nets that the repair creates have no
wires to time (EST-0027) until they are routed. Routed, the buffer drives 44.5 fF at 271 ps of
slew, and the AND2x4 behind it takes 182 ps. The other slew misses are loads in u_ingress on
nets that the same repair split.

Threshold speed-up (7_kit_eco_speed, flow/kit_speed.tcl): in 9 rounds, 547 cells on failing
setup paths and driving nets over the slew limit went to SLVT, with no wire changed, which took
setup at SS to +7.9 ps and the slew misses from 52 to 27; no hold endpoint got worse, so no swap
was undone. The leakage recovery that follows (7_kit_eco) tried 2,705 cells but left hold at
FF at -0.9 ps and 55 slew misses, so it undid every swap: the post-ECO database is the sped-up
one, with cell leakage at SS of 1.6070 mW (2.8960 mW with the SRAMs).

The tree after the ECO, at SS: insertion 423.2 ps and skew 94.3 ps (the stage's own report).
Cell area 33,371 um2.

The remedy that the stage needs is a repair whose new nets are timed on wires: an estimate of
the global route for the changed nets before repair_design runs, or a second repair on the
routed database's extraction limited to swaps that keep every footprint, as the speed-up now
does.

Second form of the ECO (commits 2f7ae04 and b0a95db)
----------------------------------------------------

``make kit_eco`` then ``make views-commit``, on the same final database of commit 7b0ab73, alone
on the machine up to the end of the route; the original build's sign-off ran beside the
speed-up, recovery, GDS and view stages. Three changes against the first form:

- Before the repair, every net gets the placement estimate on the updated layer values and the
  project's factors (0.0244 kohm/um and 0.2533 fF/um for signals), and the extraction is read over
  it, so that the nets that the repair creates or changes are timed on an estimate and not on
  their pins alone. A probe on the final database confirmed the order: the extraction read after
  the estimate gives back the extracted values (55.91 fF on u_ingress/net18050, against 62.64 fF
  estimated), and repair_design no longer warns EST-0027.
- The setup repair keeps its buffers (-skip_buffer_removal). The first try of the new order
  stopped in the setup repair's first pass with GRT-0703 (no route segment at a pin's position),
  where taking a buffer out merged two nets' routes under the open incremental global route.
- The second route of the violations' nets is left out (it gained nothing in the first form),
  and the speed-up stage gained a hold step that raises a cell on a failing hold path by one
  threshold step where setup allows.

Repair: 35 slew buffers on 34 nets; setup from 679 endpoints (-36.5 ps with the changed nets on
estimates) with 420 cells resized (411 threshold swaps, 9 up), 38 buffers and 5 pin swaps, to
+4.8 ps on the stage's timing; 294 hold buffers, to +12.0 ps at FF. In all, 367 instances added,
none removed, 490 resized and none of the old ones moved; 1,827 changed nets.

The router ended after 20 iterations in 7,897 s with no violation, peak memory 48.9 GB
(stage 8,834 s)::

  iteration  violations      elapsed  memory (MB)
  0               73205     00:17:56     44403.78
  1               23377     00:21:55     42208.74
  2               20341     00:17:42     39944.45
  3                3568     00:11:15     38283.03
  4                1376     00:03:49     38030.85
  5                 879     00:03:00     37922.39
  6                 616     00:03:18     37819.06
  7                 466     00:02:17     37755.32
  8                 400     00:03:27     37628.28
  9                 219     00:03:34     37628.28
  10                100     00:03:40     37628.52
  11                 67     00:05:58     37628.96
  12                 63     00:03:18     37628.99
  13                 63     00:03:43     37628.99
  14                  9     00:06:46     37629.00
  15                  9     00:00:52     37629.12
  16                  7     00:05:19     37629.12
  17                  7     00:04:31     37629.12
  18                  2     00:00:08     37629.12
  19                  0     02:04:50     37629.28

(The last row's elapsed time is the router's total.)

Timed on the new wires, extracted with the derived rules: setup -124.1 ps at SS (TNS -1.626 ns),
hold +30.5 ps at SS and +1.7 ps at FF, 70 pins over 320 ps of slew at SS, the worst 864.7 ps.
The speed-up swapped 628 cells to SLVT in 10 rounds, to setup -42.7 ps (TNS -0.421 ns) and 62
slew pins (worst 856.9 ps); no hold endpoint was below zero, so its hold step changed nothing
and has not yet been seen to act. The recovery left 70 slew pins against 62 and undid every
swap. Tree at SS: insertion 423.8 ps, skew 94.3 ps. Cell area 33,379 um2.

The cause lies in the wires that the repair could not foresee. The same nets of the post-ECO
database, with the stage's placement estimate and with the extraction (probe sessions, SS):

=================================== ========= ================= ================= ======
Net (driver)                        Loads     Estimate, wire fF Extracted wire fF Ratio
=================================== ========= ================= ================= ======
u_ingress/net33853 (rebuffer33872)  2         22.85             47.51             2.08
u_ingress/net33832 (load_slew33851) 27        23.04             73.58             3.19
u_ingress/net33831 (load_slew33850) 24        22.74             70.09             3.08
=================================== ========= ================= ================= ======

The setup repair put a BUFx24 (rebuffer33872) at its driver, at (118, 71) um, for two MAJx2 loads
at (37, 81) um; on the estimate the MAJx2 stage took 64 ps, on the routed wire 184 ps. The two
load-splitting buffers of repair_design drive the select inputs of AO22 cells spread over
x 89 to 122 um and y 101 to 115 um, the crowded spot beside the SRAM pins that u_ingress reads,
where the routed nets are three times the estimate and the far pins see up to 865 ps of slew.
A placement estimate, however scaled, sees neither the detours of that spot nor the length of a
long net's route, so the repair that these nets need is one on the routed extraction, followed by
a route of the nets that it changes.

Against the first form: the route is clean (0 violations against 4), setup is worse (-42.7 ps
against +7.9 ps after the speed-up), slew pins 62 against 27, hold at FF +1.7 ps against -0.7 ps.
The post-ECO database, the views and the kit-update sign-off came from this form until the
ECO was run on the mended layout (last section); the first form's database is kept outside the
repository for comparison only.

Third form: a repair round on the first round's extraction (commit 326f363), stopped
------------------------------------------------------------------------------------

``make kit_eco`` with a new stage, 7_kit_fix_route (flow/kit_fix.tcl), between the speed-up and
the recovery, on the sped-up database of the second form and its SPEF, alone on the machine.
The stage reads the SPEF over the placement estimate, repairs, legalizes the changed cells with
the others locked, routes the changed nets in the incremental global route and every signal net
in detail from its guides, as the first round does.

A first try ran repair_design on the extraction with slew and capacitance margins of 20% and a
setup margin of 25 ps, and left the two select nets of the second form exactly as they were
(857 ps at u_ingress/_12229_/A2). A probe session on the same database showed why: repair_design
buffers a net on its own estimate of the wire, and on that estimate u_ingress/net33832 is 22.3 fF
and 44 ps of slew. Routed, the net runs 372 um (M3 103 um, M5 122 um, M7 66 um) for 27 loads within
36 by 14 um, and its neighbour u_ingress/net33831 runs 310 um; in the final database before the
ECO, the one net that they split (u_ingress/net20345) ran 157 um, mostly on M2 to M4. The same
probe inserted a buffer on seven of the loads with insert_buffer, and the timer then took the
changed net from the estimate (SPEF dropped, 22.3 fF) and the new one too. The stage was stopped
after its repair, before the route, and gained a step (split_slow_nets, flow/kit_lib.tcl): each
net that the extraction shows over the slew limit, with four loads or more, has its loads grouped
by place (halved along the longer side down to eight loads within 20 um) and a BUFx4f at the
centre of each group.

Second try, to the route:

- Split: 62 pins over the limit on 6 nets; 5 nets split with 56 buffers (the two select nets into
  4 groups each, three scan-enable nets into 20, 20 and 8). After the split, on the estimate of
  the changed nets: 2 pins over the limit (320.4 ps), setup still -42.7 ps.
- Repair: 166 slew buffers on 143 nets (3 resized); setup from 315 endpoints with 192 cells resized
  (189 threshold swaps, 3 up), 41 buffers and 4 pin swaps, to +19.7 ps; 132 hold buffers, to
  +12.0 ps at FF. Legalization moved 588 cells, at most 30.1 um. 1,222 nets changed.
- Route: 14 threads, peak 47.8 GB. The violations fell far more slowly than in the second form
  and gathered in one box, x 82 to 99 um and y 59 to 74 um, in u_window:

  =========== ========================= =========================
  Iteration   Second form               Third form
  =========== ========================= =========================
  0           73,205                    75,650
  3           3,568                     4,753
  5           879 (547 in the box)      2,649 (2,522 in the box)
  10          100 (99 in the box)       1,290 (all in the box)
  14          9                         947
  =========== ========================= =========================

  Iterations 11 to 14 took 13 to 19 min each with the CPU time equal to the elapsed time, one
  thread's worth of work on the box, where the second form's took 3 to 6 min. The run was
  stopped in iteration 15 (889 violations at 90% of it), after 3 h 27 min of routing, since five
  iterations of about 20 min were left and the count fell by 3 to 8% an iteration; no database was
  saved and nothing after the route ran.

The box: in the sped-up database it holds 2,805 instances with 218 um2 of cells on 264 um2 (83%,
against 43% over the core), among them 175 scan flops, 61 ICGx2 clock gates and 152 BUFx12 of the
clock tree and the trunk taps; the nets in the violations are clock-gate leaves, trunk taps and
u_window signals. It was already the last place that the second form's router cleared (99 of
its 100 violations at iteration 10).

A probe session ran the stage's steps up to the route again on the same database (same thread
count, the same repair figures to the picoseconds) and listed what the round put in the box: 12
of its 395 added cells (8 of the split's BUFx4f, single-load groups of the scan-enable net
net29289, 2 hold buffers and 2 load-splitting buffers of repair_design), 47 within 10 um of it,
and 29 changed nets with a pin in it; no resized cell. The box's cell area went from 218.2 to
219.7 um2 (83.4%). The probe does not show that these cells alone stopped the router: every
signal net is routed again from its guides in both forms, and the changed nets take the
incremental global route's guides.

The round is kept as a trial target, ``make kit_fix`` (7_kit_fix_route and a speed-up,
7_kit_fix_speed), outside the chain that writes the post-ECO database, so the post-ECO database,
the views and the sign-off records stay those of the second form.

Fourth form: the repair round with its cells kept out of the densest bins (commit 08b4cef), stopped
---------------------------------------------------------------------------------------------------

``make kit_fix`` with two changes to the third form, alone on the machine, router at 14 threads:

- Before the repair, the stage finds the bins of 8 um whose cells (fillers left out) cover more
  than 75% of the bin: 23 bins, the densest 97% at x 88 to 96 um, y 56 to 64 um, and five of them
  over the third form's box. While the changed cells are legalized, each bin carries a placement
  blockage, and a cell that was already in a bin and keeps its footprint (a threshold swap) is
  held in place. A first start with 80% found 11 bins and left a 79% bin of the box open; it was
  stopped before its repair and started again at 75%.
- split_slow_nets leaves a load that is alone in its group on the net (3 such groups).

Repair, to the same figures as the third form: 53 split buffers (the select nets 4 and 4 groups,
the scan-enable nets 18, 19 and 8), 166 slew buffers on 143 nets, setup from 315 endpoints with
192 cells resized and 41 buffers to +19.7 ps, 132 hold buffers to +12.0 ps at FF. Legalization
moved 583 cells, at most 30.1 um; in the dense bins: 0 added cells, 2 resized ones, 96 changed
nets with a pin there. Wires taken off 1,219 nets.

Route (markers in the box x 82 to 99 um, y 59 to 74 um from the router's report at iteration 5):

=========== ==================== ==================== ====================
Iteration   Second form          Third form           Fourth form
=========== ==================== ==================== ====================
0           73,205               75,650               76,561
2           20,341               21,817               22,344
3           3,568                4,753                5,555
4           1,376                3,027                3,532
5           879 (547 in box)     2,649 (2,499 in box) 2,980 (2,665 in box)
=========== ==================== ==================== ====================

Iterations 4 and 5 took 10 min 38 s and 9 min 6 s, against 3 min 49 s and 3 min 0 s in the second
form. With no cell of the round in the box, the box was as hard as in the third form, so the
round's cells there were not the cause; the run was stopped at the start of iteration 6, after
1 h 32 min of routing, and saved no database.

What the third and fourth forms share and the second does not is the split of the three
scan-enable nets. A probe session on the sped-up database with its SPEF (SS) read them:

=========== ===== =================== ====================== ===================================
Net         Loads Driver              Wire                   Pins over 320 ps
=========== ===== =================== ====================== ===================================
net29289    114   BUFx24 at (95, 55)  57.6 fF, x 75 to 162,  10, at most 343.5 ps, clock gates at
                                      y 51 to 97 um          x 75 to 80, y 92 to 97 um
net31884    71    BUFx24 at (71, 90)  37.5 fF, x 43 to 105,  3, at most 345.1 ps, clock gates at
                                      y 91 to 115 um         (103 to 105, 109 to 110) um
net25847    62    BUFx24 at (169, 92) 16.7 fF, x 169 to 197, 2, at most 321.0 ps
                                      y 90 to 107 um
=========== ===== =================== ====================== ===================================

net29289's driver stands in the box and 26 of its loads are the SE pins of clock gates there
(x 90 to 96 um, y 58 to 65 um), while its pins over the limit lie 40 um away. Split into 19
groups, it gave the box four new group nets and a new route for the whole net; among the nets in
the box's markers at iteration 5, the most frequent signal net was net34210 (40 markers), a net
that the round created (the sped-up database's nets end at net34180). The grouping also does not suit these nets: their worst pins are at most 8% over the
limit, at the far end of one long wire, and a buffer at that cluster reads the same wire on its
own input.

Fifth form: only the select nets split (commit e432bf7), stopped
----------------------------------------------------------------

``make kit_fix`` with split_slow_nets limited to nets whose worst pin is over 1.2 times the
limit, alone on the machine, router at 14 threads, dense-bin blockages as in the fourth form:

- Split: 62 pins over the limit on 6 nets; the three scan-enable nets (1.00 to 1.08 times the
  limit) and u_ingress/net33853 (1.00) were left to the slew repair, and the two select nets
  were split into 4 groups each (8 buffers). The pins still over the limit after the split were
  the 13 clock-gate SE pins (338 to 345 ps) and 4 pins within 1 ps of the limit.
- Repair: 168 slew buffers on 146 nets (3 resized), which took the SE pins under the limit on
  the placement estimate of the nets it changed and left 2 pins at 320.5 and 321.0 ps on
  net25847; setup from 315 endpoints with 192 cells resized (189 threshold swaps), 41 buffers and
  4 pin swaps to +19.7 ps; 132 hold buffers to +12.0 ps at FF. 349 cells added; legalization
  moved 540 cells, at most 30.1 um; in the dense bins 0 added cells, 2 resized, 80 changed nets
  with a pin there; wires taken off 1,175 nets.
- Route: 75,066, 24,437, 21,789, 4,986, 3,147, 2,216 (1,991 in the box), 1,979 and 1,936
  violations after iterations 0 to 7, which took 19, 19, 16, 10, 7, 6, 6 and 5 min. Against
  the fourth form the count at iteration 5 fell by a quarter, but iterations 6 and 7 cleared only
  2% each, where the second form went from 879 to 466. The run was stopped at the start of
  iteration 8, after 1 h 28 min of routing, since it could not end in this session; no database
  was saved.

Of the 1,991 markers in the box at iteration 5, which name 3,956 nets in all (a net counted once
a marker), nets that the round created (numbers above net34180) take 172; the rest are u_window signal nets, clock-gate leaves and trunk taps that the
round did not change. The guides in the box barely differ between the databases that the forms
start from (probe sessions counting guide boxes that touch it): 21,728 on 2,100 nets in the final
database, from which the second form started, and 22,176 on 2,104 nets in the sped-up database,
from which the third to fifth started. The threshold swaps of the speed-up do not change a pin:
the R, L and SL views of ICGx2, BUFx12, BUFx24 and SDFHx1 have the same shapes. So no change of
the repair round found so far explains why the box took the second form's router through 879 and
100 violations at iterations 5 and 10, and the later forms' routers through 2,216 to 2,980 at
iteration 5; the box is at the edge of what the router clears on every route from the guides, and was
already the last place cleared in the routed repair of the original build (442 of 776 markers at
iteration 5, 117 of 147 at iteration 10). Making room in it belongs to the original build's
tree stage. In the final database the box holds 81 of that stage's 239 gate copies (61 ICGx2 and
20 ICGx4) and 137 BUFx12 leaf buffers under them, with 171 scan flops: flow/cts.tcl places each
copy at the centroid of its part of a split gate's flops, with nothing that keeps copies whose
centroids coincide apart until the legalizer packs them (count of the final database's DEF
within the box).

Probe sessions read the box's cell area (fillers left out) in the original build's databases: 58%
after the repair after placement (3_4_placed_repair), with no 8 um bin over 75% anywhere in the
core, and 83% after the tree stage (4_1_cts), with 17 such bins. So the tree stage makes this box
and every other dense bin that the fourth and fifth forms kept out. A probe run of the tree stage
from the same placed database in a separate build folder, with a padding of two sites on each
side of ICGx2, ICGx4 and BUFx12 (SLVT) for the stage's last legalization, left the box at 81% and
the same 17 bins, and its setup after the stage's repair was -42.7 ps against -33.8 ps (insertion
391.4 ps, skew 62.3 ps at SS on the estimate). Padding at that point moves the cells only within
the space around them; the copies' places, and the leaf trees built on them, have to change.

ECO on the mended layout (final database of commit a18dbbe)
-----------------------------------------------------------

``make kit_eco`` and then ``make views-commit`` on commit e844be4, whose flow is that of commit
a18dbbe, on the final database of the mended RTL's layout (runs/mend-layout.rst), alone on the
machine up to the end of the route. The stages are those that the README lists: the banned cells
are swapped; the signal wires are taken off and every net is routed globally; slew, setup and
hold are repaired on the updated capacitance, with the nets that keep their wires timed on the
extraction and the changed nets on their global routes; every signal net is then routed from its
guides (7_kit_eco_route). The threshold speed-up with its clock step (7_kit_eco_speed,
flow/speed.tcl) and the threshold recovery (7_kit_eco) follow. The second route of the markers'
nets (ECO_SECOND_ROUTE) was left out.

Start, the final database timed on the derived rules in the stage: setup -35.5 ps at SS, hold
+18.7 ps at SS and -1.9 ps at FF, 68 pins over 320 ps of slew at SS (the ninth run read 12 on the
kit's rules). 30 banned cells, all dummy loads on clock nets, were swapped: 21 CKINVDCx5p33_R for
INVx6_R and 9 CKINVDCx6p67_R for INVx8_R; the netlist holds no adder. The wires were taken off
131,045 signal nets, and the global route of every net took 523 s with no overflow.

Repair (7_kit_eco_route): 454 buffers on 300 nets for 258 slew misses and 54 long wires, and 3
cells resized; 63 clock gates swapped to SLVT for their enables; setup from 830 endpoints at
-41.2 ps with 1,058 cells resized (1,008 threshold swaps, 50 up), 89 buffers and 14 pin swaps, to
+2.0 ps; 276 hold buffers, to +20.0 ps at FF. On the stage's timing after the repair, 13 pins
stayed over the slew limit, the worst 669.7 ps at u_ingress/_10453_/A2. The stage's own count
against the final database: 2,232 instances added, none removed, 1,100 resized, none of the old
ones moved, 6,722 changed nets; the count of added instances is larger than the 819 buffers
that the repairs report, and the difference was not traced. 11 changed nets have guides more
than 40 um longer than their pins' span, the longest net42141 (134.4 um of pins, 175.6 um of
guides).

The router ended after 20 iterations in 8,851 s with 1 violation, peak memory 48.9 GB, with about
10 GB in swap from the first iteration on (stage 11,306 s)::

  iteration  violations      elapsed  memory (MB)
  0               77573     00:28:11     44540.39
  1               25900     00:31:56     41950.86
  2               23168     00:26:32     39798.41
  3                3391     00:15:12     39011.41
  4                1411     00:04:48     38524.69
  5                 713     00:03:21     38082.47
  6                 401     00:02:53     38082.47
  7                 326     00:02:03     38072.86
  8                 178     00:01:52     38072.86
  9                  86     00:02:38     38072.86
  10                 42     00:05:35     38073.59
  11                 31     00:02:21     38073.62
  12                 14     00:02:17     38073.66
  13                 14     00:02:06     38073.68
  14                  1     00:03:26     38073.75
  15                  1     00:00:00     38073.75
  16                  1     00:00:10     38073.75
  17                  1     00:00:07     38073.75
  18                  1     00:00:00     38073.75
  19                  1     00:00:09     38073.75
  20                  1     02:16:03     38073.89

(The last row's elapsed time is the router's total.) The marker is a metal spacing on M3 at
(269.78, 136.79) um, between the net u_synthetic_book.read_data[3] and its own SRAM macro, at the
macro's pin.

Timed on the new wires, extracted with the derived rules: setup -61.9 ps at SS, hold +17.7 ps at
SS and -11.1 ps at FF, 59 pins over 320 ps of slew at SS. The tree at SS: insertion 459.8 ps,
skew 128.4 ps (the stage's own report; the ninth run's own clock_skew read 429.0 and 116.9 ps
on the final database).

Speed-up (7_kit_eco_speed): 707 cells to SLVT in two rounds (699 and 8), which took setup to
-5.2 ps and the slew misses to 48. The data-side hold step found 13 endpoints below zero and no
cell to raise. The clock step made 22 threshold steps in three rounds on 13 clock buffers: 10 on
u_rebuild's stage clocks, one on a u_window capture clock and two on gate copies. The steps
took the sum of the hold misses at FF from -53.3 ps to -1.8 ps and the worst to -1.4 ps, at
u_rebuild/g_stage_five[5].slice_q[21]/SI, with setup unchanged; a fourth round found no step that
kept its conditions.

Recovery (7_kit_eco): 2,539 threshold swaps kept (765 SL to L, 899 SL to R, 875 L to R), 16 undone
for slew; cell leakage at SS from 1.7340 to 1.6187 mW (6.6% less; 3.0230 to 2.9077 mW with the
SRAMs); setup and hold unchanged at -5.2 ps and -1.4 ps, 48 slew pins.

The 48 slew pins on the stage's timing: the B pins of the four AND2 cells at the top level that
gate the outright SRAMs' chip enables (_37_ to _40_, up to 416.9 ps), all driven by net41722, a
net that the repair made, whose guides run 141.4 um for 100.4 um of pins; 26 scan-enable pins of
gate copies and of u_rebuild's stage-five flops; 12 in u_ingress beside its SRAM pins, as in the
original build; 5 in u_window and one load-splitting buffer's input. The setup miss runs from
the port upd_ready through its port buffer and an AO21x2 (105 ps into 19 fF) to the enable of the
activity gate, whose check is taken at the gate's clock 56 ps after the port while the port's
budget counts from the reference register at about 400 ps.

Against the second form on the earlier layout, after the speed-up and recovery: setup -5.2 ps
against -42.7 ps, slew pins 48 against 62, hold at FF -1.4 ps against +1.7 ps, one route marker
against none.

Sign-off (runs/signoff.rst, tenth run): setup +10.0 ps at SS, hold -1.4 ps at FF on the same 2
scan inputs, 45 / 45 / 48 slew pins at SS / TT / FF (worst 416.9 ps), 24 clock pins over 60 ps
at TT (worst 90.2 ps), the one M3 marker, LVS and DRC clean, IR 0.68% VDD and 0.59% VSS, power
60.9 mW on the workload.

Open
----

- Post-ECO misses (runs/signoff.rst, tenth run): hold -1.4 ps at FF on 2 scan inputs of
  u_rebuild; 45 slew pins at SS and TT and 48 at FF (worst 416.9 ps, at the outright SRAMs'
  chip-enable gates behind net41722, a net that the repair made, whose guides are 41% longer
  than its pins' span); 24 clock pins over 60 ps at TT (worst 90.2 ps); the skew and insertion of the tree (115.9 ps and 436.8 ps, own
  clock_skew).
- The ECO's route left one M3 spacing marker at an SRAM pin of u_synthetic_book; the second route
  of the markers' nets (ECO_SECOND_ROUTE) was not run on this database.
- The stage's own timing read setup -5.2 ps at SS from upd_ready to the activity gate's enable,
  and the sign-off +10.0 ps; the difference was not traced.
- The stage counts 2,232 added instances against 819 buffers that its repairs report; the
  difference was not traced.
- The route ran with about 10 GB in swap on this machine (47 GB of memory), which made its first
  three iterations about 50% slower than the second form's.
- The repair round on the routed extraction (third to fifth forms) was never run to the end:
  its route did not converge in the dense u_window box of the earlier layout.

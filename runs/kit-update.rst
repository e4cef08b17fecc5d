Kit update
==========

Runs: ``make kit_update`` and probes of the kit-update ECO on the final database of the gated
design (runs/gated-route.rst, final stage of commit a59ecf0), in build/giske_tas2; then the ECO
end to end on the final database of commit 7b0ab73 (below), its views and its sign-off
(runs/signoff.rst, fourth run).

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

Open
----

- Post-ECO sign-off misses: hold -0.7 ps at FF on 2 scan endpoints in u_window, 27 slew pins
  at SS (worst 442.8 ps), and one LVS short from the router's 4 violations; the skew and
  insertion of the tree (90.9 ps and 409.2 ps) as in the original build.
- The repair's new nets are timed without wires (EST-0027). The stage needs them timed on the
  global route's estimate before repair_design, or a second repair on the routed extraction.
- Idle power on the post-ECO database: 13.7% at SS and 4.5% at TT of full load (own idle_power,
  commit b36bd15), within the 15% limit.

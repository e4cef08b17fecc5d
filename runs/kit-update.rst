Kit update
==========

Runs: ``make kit_update`` and probes of the kit-update ECO on the final database of the gated
design (runs/gated-route.rst, final stage of commit a59ecf0), in build/giske_tas2. The ECO has
not run end to end: its stage, flow/kit_eco.tcl, stops where the routed repair stage stopped,
at the router started in a new session.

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

Open
----

- The ECO's repair and reroute: flow/kit_eco.tcl routes the changed nets in a new session, and
  on this database the routed repair stage's router found 2.7 million markers in the first 30%
  of its first iteration. Until the reroute works, there is no post-ECO database, so no post-ECO
  sign-off, views, idle power or changed-instance count from the sign-off's frozen figures.
- signoff/giske_tas_eco.toml is written and validated, and has not run.

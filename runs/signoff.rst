Sign-off of the routed design
=============================

Tenth run: the kit-update build on the layout of the mended RTL (files of commit 781eee0)
-----------------------------------------------------------------------------------------

``signoff run signoff/giske_tas_eco.toml -j 12 --record`` (signoff 1.6d) on the files of commit
781eee0, on the post-ECO database and GDS that ``make kit_eco`` built from the ninth run's final
database (runs/kit-update.rst, ECO on the mended layout), with the views that ``make
views-commit`` had just rebuilt from it and the pending list of that commit, whose post-ECO rows
carried the stage's own figures. The own checks of the post-ECO build and a run of continuous
integration on a clean clone of 781eee0 (pinned to three cores) ran beside it. Its last line::

  SIGNOFF FAIL giske_tas_eco (not signed off): 25 passed; failed: slack, constrained; open:
  routing, clocks, electrical; not applicable: antenna, levels, faults, record

lock, rebuilt (4 views), size, bench (latency 22 cycles), design, structure, coverage (100%
lines, 99.35% branches), equiv, mutants (96.7% all, 95.0% control), frozen (7 items), gatesim,
rtl, crossings, grid, macros, LVS, DRC, placement, parasitics, corners and power (60.9 mW on
the workload) passed. exceptions, sdc and IR (0.68% VDD, 0.59% VSS) passed too.

Slack: setup +10.0 ps at SS passed, where the stage's own timing had read -5.2 ps on the path from
upd_ready to the activity gate's enable; the difference was not traced. Hold at FF missed by
1.4 ps on 2 scan inputs, in the shift mode and in func, which times the same SI pins. The
pending list had a row for setup at SS and one for hold in the shift mode only, so slack failed
on a row under which nothing fails and on the func hold miss without a row. The rows now follow
this run, and ``signoff run signoff/giske_tas_eco.toml --only slack -j 3`` on the corrected list
ended SIGNOFF PARTIAL with slack open (the two hold
rows), 34 of 36 items passed, in 2,115 s beside the rest of this run.

Electrical, open under its rows: 45 slew pins at SS and TT and 48 at FF, worst 416.9 ps at FF at
the B pins of the four AND2 cells that gate the outright SRAMs' chip enables, behind net41722,
a net that the ECO's repair made.

Clocks, open under its rows: 24 of 18,301 clock pins over 60 ps at TT, worst 90.2 ps at
u_window/g_outright[10].occupancy[28].

Constrained failed on the shift mode's scan-enable crossings, the item of the 'tool:' row that
the original build's list carries (README, Tools): the list had no such row for the kit-update
build. The row is now in the list.

Against the fifth run (second form of the ECO on the earlier layout):

=============== ======================================== ==========================================
Check           Fifth run (second form, b0a95db)         Tenth run (781eee0)
=============== ======================================== ==========================================
setup, SS       -42.7 ps, 16 of 39,585 endpoints (func)  +10.0 ps
hold, FF        met                                      -1.4 ps, 2 scan endpoints
slew            60 / 58 / 60 pins at SS / TT / FF, worst 45 / 45 / 48 pins, worst 416.9 ps at FF
                856.9 ps at FF
clock slew, TT  9 pins over 60 ps, worst 108.3 ps        24 of 18,301 pins over, worst 90.2 ps
routing         pass (4,211 s)                           1 M3 spacing marker at an SRAM pin (7,361 s)
LVS             no short                                 no short
IR, VDD / VSS   0.53% / 0.57%                            0.68% / 0.59%
=============== ======================================== ==========================================

Routing, open under its row: the one M3 spacing marker that the ECO's route left, between
u_synthetic_book.read_data[3] and its SRAM macro at (269.79, 136.79) um; the check ended 7,361 s
into the run.

It wrote 20 figures under giske_tas_eco to runs/signoff.csv; among them cell_area_um2 (18,623),
hold_slack_ns (-0.001366), power_mw (60.883), setup_slack_ns (0.010007) and wire_length_um
(1,473,200) changed.

Own checks on the post-ECO database (``make own-checks`` with the kit-update list, on the files of
commit 781eee0): scan_shift (16 of 16 chains), reset_x, utilization (45.64% of the core outside
the macros), vt_share (3.12% SLVT), idle_power (13.8% at SS, 4.8% at TT), scan_enable (19,056
loads, the last 3,406.8 ps after the port, worst slack +2,391.7 ps), banned_cells (none of the
120 banned masters), frozen_layout (10 macros and 129,042 supply shapes unchanged) and views (18
checks) passed; clock_skew failed (115.9 ps skew, 436.8 ps insertion, over 18,224 sinks).

Ninth run: the original build on the layout of the mended RTL (commit a18dbbe)
-------------------------------------------------------------------------------

``signoff run signoff/giske_tas.toml -j 12 --record`` (signoff 1.6d) on commit a18dbbe, on the
final database and GDS of the mended RTL's layout (runs/mend-layout.rst: stages up to the routed
repair on commit 880b617, the threshold speed-up, recovery, final and GDS stages on commit
a18dbbe), with the pending list of commit abdd982. The own checks, the layout picture and a run
of continuous integration on a clean clone of a18dbbe ran beside it. Its last line::

  SIGNOFF OPEN giske_tas (not signed off): 25 passed; open: clocks, electrical, constrained;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

Against the eighth run:

=============== ======================================== ==========================================
Check           Eighth run (4159afe database)            Ninth run (a18dbbe database)
=============== ======================================== ==========================================
setup, SS       +10.2 ps                                 +10.1 ps
hold, FF        +4.9 ps                                  +0.2 ps
slew            18 / 18 / 26 pins at SS / TT / FF, worst 12 / 10 / 10 pins at SS / TT / FF, worst
                350.8 ps at FF, all scan-enable pins of  387.6 ps at SS, all in u_ingress
                clock gates
clock slew, TT  3 pins over 60 ps, worst 63.1 ps         22 of 18,301 pins over, worst 82.2 ps at
                                                         u_window/g_outright[12].occupancy[15]
routing         no marker, no open, no short (4,541 s)   no marker, no open, no short (6,975 s)
LVS             no short                                 no short
IR, VDD / VSS   0.52% / 0.57%                            0.66% / 0.57%
power           60.0 mW on the workload                  60.4 mW on the workload
=============== ======================================== ==========================================

Every miss stood under a pending row, so the run ended open: slew on 12 pins at SS and 10 at TT
and FF, all in u_ingress; 22 clock pins at TT up to 82.2 ps; and the 'tool:' row of the shift
mode's scan-enable crossings. The figures of the slew and clock rows were the eighth run's and
now carry this run's. Slack (36 items), routing, LVS, DRC, IR, power, bench (latency 22 cycles),
coverage (100% lines, 99.35% branches), mutants (96.7% all, 95.0% control, the same two
survivors), gatesim, equiv, rtl, crossings and the rest passed. The setup and hold figures
equal the flow's own on its extraction (+10.1 and +0.2 ps). The routing check ended 6,975 s into the run;
continuous integration ran beside it for 24 minutes.

It wrote 20 figures under giske_tas to runs/signoff.csv; among them bench_update_latency_cycles
(22), cell_area_um2 (18,397), hold_slack_ns (0.000161), setup_slack_ns (0.01008), synth_cells
(106,902) and wire_length_um (1,471,410) changed.

Own checks on the same database (``make own-checks``, commit a18dbbe): scan_shift (16 of 16
chains), reset_x, utilization (45.09% of the core outside the macros), vt_share (3.11% SLVT),
idle_power (13.8% at SS, 4.8% at TT) and scan_enable (19,056 loads, the last 3,366.6 ps after
the port, worst slack +2,407.0 ps, on the extracted wires) passed; clock_skew failed (116.9 ps
skew, 429.0 ps insertion, over 18,224 sinks). The own banned_cells check (``make kit_update``
and ``make check_banned_cells``) found the 30 cells that the kit update bans (21 CKINVDCx5p33 and
9 CKINVDCx6p67, all RVT); the kit-update ECO that swaps them has not been run on this database.

Eighth run: the original build on the margins run of commit 4159afe
-------------------------------------------------------------------

``signoff run signoff/giske_tas.toml -j 12 --record`` (signoff 1.6d) on commit 4159afe, on the
final database and GDS of the margins run (runs/routed-repair.rst: stages up to 5_2 of commit
0b09895, 5_3 onward of commit 4159afe), with the pending list of the seventh run. The own checks
and the first part of another routed repair (the scan-enable change after the margins run, in a
separate build folder) ran beside it. Its last line::

  SIGNOFF FAIL giske_tas (not signed off): 24 passed; failed: routing, slack; open: clocks,
  electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Against the seventh run:

=============== ======================================== ==========================================
Check           Seventh run (2820646 database)           Eighth run (4159afe database)
=============== ======================================== ==========================================
setup, SS       +18.3 ps                                 +10.2 ps (after the threshold recovery)
hold, FF        -5.5 ps, 3 of 39,502 endpoints           +4.9 ps
slew            7 pins at SS, TT and FF, worst 344.3 ps  18 / 18 / 26 pins at SS / TT / FF, worst
                                                         350.8 ps at FF, all scan-enable pins of
                                                         clock gates
clock slew, TT  4 pins over 60 ps, worst 64.3 ps         3 pins over, worst 63.1 ps
routing         1 spacing marker on M3 (3,971 s)         no marker, no open, no short (4,541 s)
LVS             no short                                 no short
IR, VDD / VSS   0.52% / 0.57%                            0.52% / 0.57%
power           60.0 mW on the workload                  60.0 mW on the workload
=============== ======================================== ==========================================

It failed rather than stayed open only on stale rows: slack on the two hold rows at FF and
routing on the M3 marker's row, under which nothing fails any more. Electrical and clocks ended
open under their rows, whose figures were the seventh run's. DRC, size, bench, structure,
design, coverage, equiv, mutants, gatesim, crossings, grid, rtl, power, macros, placement,
parasitics, corners, IR, LVS, exceptions, constrained, sdc and goals passed. The pending list
now holds this run's misses and no stale row. The setup and hold figures equal the flow's own
on its extraction (+10.2 and +4.9 ps).

It wrote 20 figures under giske_tas to runs/signoff.csv; cell_area_um2 (18,240.8), hold_slack_ns
(0.004885), power_mw (59.981), setup_slack_ns (0.010236) and wire_length_um (1,427,680) changed.

Own checks on the same database (``make own-checks``, commit 4159afe): scan_shift (16 of 16
chains), reset_x, utilization (44.71% of the core outside the macros), vt_share (2.98% SLVT) and
idle_power (13.8% at SS, 4.9% at TT) passed; clock_skew failed (105.1 ps skew, 430.0 ps
insertion).

Seventh run: the original build on the routed repair of commit 2820646
----------------------------------------------------------------------

``signoff run signoff/giske_tas.toml -j 12 --record`` (signoff 1.6d) on commit 2820646 (its flow
changes were committed as the run started; the pending list was unchanged since commit 16a44b4),
on the final database and GDS of the
spread-tree build's routed repair (runs/routed-repair.rst: stages up to 5_2 of commit 0b09895,
5_3 onward of commit 2820646, the threshold recovery undone by its slew guard). The own checks
ran beside it. Nothing else ran. Its last line::

  SIGNOFF FAIL giske_tas (not signed off): 23 passed; failed: routing, lvs, slack, electrical;
  open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Against the fifth run (the gated-route build's final database):

=============== ======================================== ==========================================
Check           Fifth run (7b0ab73 database)             Seventh run (2820646 database)
=============== ======================================== ==========================================
setup, SS       +5.1 ps                                  +18.3 ps
hold, FF        +5.5 ps                                  -5.5 ps, 3 of 39,502 endpoints (func and
                                                         shift), the scan input of
                                                         u_window/g_tas[21].occupancy[0]
slew            1 pin at SS, 322.8 ps                    7 pins at SS, TT and FF, worst 344.3 ps
                                                         at SS (u_ingress/_15708_/B)
clock slew, TT  6 pins over 60 ps, worst 98.5 ps         4 pins over, worst 64.3 ps
LVS             3 shorts                                 no short
routing         3 M2 shorts, 3 spacing markers on M3     1 spacing marker on M3, VSS against
                and M4 (4,927 s)                         u_outright_bank[1].u_sram.read_data[169]
                                                         at (109.4, 113.4) um (3,971 s)
IR, VDD / VSS   0.52% / 0.57%                            0.52% / 0.57%
power           59.8 mW on the workload                  60.0 mW on the workload
=============== ======================================== ==========================================

DRC, size, bench, structure, design, coverage, equiv, mutants, gatesim, crossings, grid, rtl,
power, macros, placement, parasitics, corners, IR, exceptions, constrained, sdc and goals
passed. Routing and LVS also failed on the pending rows of the gated-route build under which
nothing fails any more (the M2 shorts, the M4 marker, the LVS shorts), and slack and electrical
on misses that had no row (hold at FF; slew at TT and FF). The pending list now holds this
run's misses, each with its figure, and no row of the older build. The setup and hold figures
equal the flow's own on its extraction (+18.3 and -5.5 ps).

It wrote 20 figures under giske_tas to runs/signoff.csv; cell_area_um2 (17,739.2), hold_slack_ns
(-0.005489), power_mw (59.99), setup_slack_ns (0.018261) and wire_length_um (1,422,030) changed.

Own checks on the same database (``make own-checks``, commit 2820646): scan_shift (16 of 16
chains), reset_x, utilization (43.49% of the core outside the macros), vt_share (4.82% SLVT) and
idle_power (14.6% at SS, 5.1% at TT, leakage 77.5% of idle at SS) passed; clock_skew failed
(100.0 ps skew, 426.6 ps insertion). Idle power is 1.1 points above the gated-route build's
13.5%, since the threshold recovery of this database was undone; commit 6532f77 makes it undo
only the swaps that drive new slew misses.

Sixth run: the kit-update build again, with --record
----------------------------------------------------

``signoff run signoff/giske_tas_eco.toml -j 14 --record`` (signoff 1.6d) on commit de696b2, on
the same post-ECO database, GDS and views as the fifth run (the second form of the ECO; the third
form saved no database), with the pending list renewed after the fifth run. Nothing else ran
beside it. Every check that failed lies under its pending row, with the fifth run's figures:
setup -42.7 ps at SS on 16 of 39,585 endpoints (func), 60 / 58 / 60 slew pins at SS / TT / FF
(worst 856.9 ps at FF, u_ingress/_12229_/A2), 9 clock pins over 60 ps at TT (108.3 ps). LVS, DRC,
IR, routing (no marker, 4,374 s), frozen and rebuilt passed. Its last line::

  SIGNOFF OPEN giske_tas_eco (not signed off): 27 passed; open: slack, clocks, electrical;
  not applicable: antenna, levels, faults, record

It wrote 20 figures under giske_tas_eco to runs/signoff.csv: the 19 of the earlier --record run
again with the same values, and wire_length_um (1,421,580 um), which that run lacked.

Fifth run: the original build again, and the second form of the kit-update build
---------------------------------------------------------------------------------

Original build: ``signoff run signoff/giske_tas.toml -j 8 --record`` (signoff 1.6d) on commit
b0a95db, on the same final database and GDS as the fourth run (stages of commit 7b0ab73, kept by
their hashes), with the pending list of commit 4cd6240. It ran beside the kit-update stages and
the kit-update sign-off. Every check that failed in the fourth run failed again with the same
figures, and each now lies under its pending row; the rows that the fourth run found stale are
gone, so nothing failed outside the list. Its last line::

  SIGNOFF OPEN giske_tas (not signed off): 24 passed; open: routing, lvs, clocks, electrical;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

Open: routing (3 M2 shorts, 2 spacing markers on M3 and 1 on M4, 4,927 s), LVS (the same 3
shorts), clocks (6 of 18,217 clock pins over 60 ps at TT, worst 98.5 ps) and electrical (1 pin at
322.8 ps at SS). Setup +5.1 ps at SS and hold +5.5 ps at FF passed. It wrote the same 20 figures
to runs/signoff.csv, which did not change.

Kit-update build: ``signoff run signoff/giske_tas_eco.toml -j 7`` (without --record) on commit
b0a95db, on the post-ECO database and GDS of the second form of the ECO (runs/kit-update.rst),
with the views just rebuilt from it and copied to views/. lock, rebuilt, size, structure, design,
bench, coverage, equiv, frozen, mutants, placement, grid, gatesim, rtl, power, parasitics,
corners, macros, DRC, IR (0.53% VDD, 0.57% VSS), crossings, exceptions, constrained, sdc and
routing (no marker) passed; power read 60.2 mW on the workload. Against the first
form's run:

=============== ======================================== ==========================================
Check           Fourth run (first form, b36bd15)         Fifth run (second form)
=============== ======================================== ==========================================
setup, SS       met                                      -42.7 ps, 16 of 39,585 endpoints (func)
hold, FF        -0.7 ps, 2 scan endpoints                met
slew            27 / 21 / 22 pins at SS / TT / FF,       60 / 58 / 60 pins, worst 856.9 ps at FF
                worst 442.8 ps
clock slew, TT  7 pins over 60 ps, worst 76.0 ps         9 pins over, worst 108.3 ps
LVS             1 short to VDD                           no short: the pending row is stale
routing         check not ended                          pass (4,211 s)
=============== ======================================== ==========================================

The setup figure equals the flow's own after the speed-up (-42.7 ps). The flow counted 62 slew
pins at SS with the scan enable free, 15 of them clock gates' scan-enable pins, against the
sign-off's 60; the two lists were not compared pin by pin.
slack and lvs also failed on the pending rows of the first form under which nothing fails any
more (hold at FF, the LVS short); those rows are removed, and the new misses have rows.
Its last line::

  SIGNOFF FAIL giske_tas_eco (not signed off): 26 passed; failed: lvs, slack, record; open:
  clocks, electrical; not applicable: antenna, levels, faults

record failed because runs/signoff.csv had no rows for giske_tas_eco: each configuration keeps
its own rows, and this run was started without --record. A second run,
``signoff run signoff/giske_tas_eco.toml -j 14 --record --only
bench,size,structure,design,placement,parasitics,power,slack,corners,exceptions,constrained``
on commit 3270d1c, wrote 19 figures under giske_tas_eco to runs/signoff.csv with the same
results (slack open on its pending row, setup -42.7 ps; power 60.2 mW). wire_length_um is not
among them, since the routing check was not in that run; a full run with --record would add it
and compare the rest.

Own checks on the post-ECO database (``make own-checks`` with the kit-update list, commit
b0a95db): scan_shift (16 of 16 chains), reset_x, utilization (43.25% of the core outside the
macros), vt_share (4.07% SLVT), idle_power (13.8% at SS, 4.5% at TT, leakage 79.1% of idle at
SS), banned_cells (none of the 120 banned masters), frozen_layout (10 macros and 129,042 supply
shapes unchanged) and views (18 checks) passed; clock_skew failed (91.1 ps skew, 409.8 ps
insertion).

Fourth run, and the first run of the kit-update build
-----------------------------------------------------

Original build: ``signoff run signoff/giske_tas.toml -j 10 --record`` (signoff 1.6d), started on
commit 4c85323, on the final database and GDS of the routed repair (runs/gated-route.rst,
stages of commit 7b0ab73, every later stage kept by its hash). It ran beside the kit-update
stages and the kit-update sign-off, so its check times are longer than the third run's.

=============== ======================================== ==========================================
Check           Third run (a59ecf0)                      Fourth run (7b0ab73 database)
=============== ======================================== ==========================================
setup, SS       +33.0 ps                                 +5.1 ps (func)
hold, FF        -9.5 ps, 3 endpoints from scan_in[4]     +5.5 ps, met in both modes
slew, SS        50 pins over, worst 347.4 ps             1 pin over, 322.8 ps at u_ingress/_14526_/A
slew, TT and FF 13 and 32 pins over                      met
clock slew, TT  8 of 18,217 pins over 60 ps, 98.3 ps     6 of 18,217 over, worst 98.5 ps
IR drop         0.52% VDD, 0.57% VSS                     0.52% VDD, 0.57% VSS
DRC             pass on the judged rules                 pass on the judged rules
routing         pass                                     3 M2 shorts, 3 spacing markers to supply
LVS             pass                                     3 shorts, the router's 3 M2 shorts
power           59.9 mW on the workload                  59.8 mW on the workload
=============== ======================================== ==========================================

The flow's own extraction in the routed repair read setup +5.1 ps at SS after recovery and hold
+5.5 ps at FF, the same as the sign-off to within 0.1 ps. The routing check (5,628 s) found the
router's 6 violations: 3 M2 shorts (rules/Short/M2, and the same 3 under shorts), 2 spacing
markers to VSS on M3 and 1 to VDD on M4, the markers that the router reported
(runs/gated-route.rst). Its last line::

  SIGNOFF FAIL giske_tas (not signed off): 23 passed; failed: routing, lvs, slack, electrical;
  open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote 20 figures to runs/signoff.csv. slack and electrical failed on pending rows under which
nothing fails any more (hold at FF, slew at TT and FF), which are removed, and on the one slew
pin at SS; routing and LVS failed on the markers, which now have rows. A rerun with the renewed
list should end in SIGNOFF OPEN; it has not been run.

Kit-update build: ``signoff run signoff/giske_tas_eco.toml -j 6 --record`` on commit b36bd15, on
the post-ECO database and GDS (runs/kit-update.rst) with the derived extraction rules at every
corner. lock, rebuilt (the committed abstract and three timing models equal the ones just
built), size, structure, design, bench, coverage, equiv, frozen (outline, pins, pin order and the
supply-only layers kept), mutants, placement, crossings, grid, gatesim, rtl, drc, macros,
parasitics, corners, exceptions, constrained, sdc, power and ir (0.53% VDD, 0.57% VSS) passed.
Setup passed at every corner. It failed on:

- slack: hold -0.7 ps at FF in both modes, 2 of 39,502 endpoints, on a scan path inside
  u_window (captured_outright_bitmap[15] QN to [16] SI), where the flow read -0.7 ps too;
- electrical: 27 pins over 320 ps at SS, 21 at TT and 22 at FF, worst 442.8 ps at
  u_ingress/_12388_/B1, the loads of nets that the ECO's slew repair split (runs/kit-update.rst);
- lvs: 1 short, VDD to u_window/net16849, one of the router's four markers;
- clocks: 7 of 18,217 clock pins over 60 ps at TT, worst 76.0 ps at an occupancy flop in
  u_window.

Its routing check had not ended after 77 minutes when the run was stopped at the end of the
session, so the run has no last line and recorded no figures; the post-ECO routing markers have
no pending rows, since no sign-off has named them.

Own checks on the post-ECO database (``make own-checks`` with the kit-update list, commit
b36bd15): scan_shift (16 of 16 chains), reset_x, utilization (43.23% of the core outside the
macros), vt_share (3.89% SLVT), idle_power (13.7% at SS, 4.5% at TT, leakage 78.9% of idle at
SS), banned_cells (none of the 120 banned masters), frozen_layout (10 macros and 129,042 supply
shapes unchanged) and views (18 checks) pass; clock_skew fails with 90.9 ps of skew and 409.2 ps
of insertion over 18,140 sinks.

Third run
---------

Run: ``signoff run signoff/giske_tas.toml -j 10 --record`` (signoff 1.6d) on commit a59ecf0, on
the final database and GDS of the gated design (runs/gated-route.rst), in both modes at every
corner. It took 3,957 s, all but the last minutes of it in the routing check. Its last line::

  SIGNOFF FAIL giske_tas (not signed off): 21 passed; failed: routing, ir, drc, lvs, slack,
  clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

routing, ir, drc and lvs failed only on rows of the pending list under which nothing fails any
more, and those rows are removed. It wrote 20 figures to runs/signoff.csv.

============= ======================================== ========================================
Check         Second run (c2232db)                     Third run (a59ecf0)
============= ======================================== ========================================
setup, SS     -115.7 ps, 389 endpoints                 +33.0 ps
hold, FF      -4.7 ps, 12 endpoints                    -9.5 ps, 3 endpoints from scan_in[4]
slew, SS      257 pins over 320 ps, worst 420.9 ps     50 pins over, worst 347.4 ps (u_rebuild)
slew, FF      50 pins over, worst 392.6 ps             32 pins over, worst 335.4 ps (gate SE)
port buffers  62 ports without one                     pass
clock slew    pass                                     8 of 18,217 pins over 60 ps at TT, worst
                                                       98.3 ps (a calendar flop in u_window)
port skew     pass                                     pass, clk 31.5 to 48.4 ps against 55.6
IR drop       3.62% VDD, 3.92% VSS                     0.52% VDD, 0.57% VSS
DRC           M6.W.2 210, V7.M7.EN.1 36 markers        pass on the judged rules
routing       23 violations, 6 shorts                  pass
LVS           4 shorts                                 pass
power         pass                                     pass, 59.9 mW on the workload
============= ======================================== ========================================

The own checks on the same database (``make own-checks``): scan_shift, reset_x, utilization
(42.85% of the free core), vt_share (4.60% SLVT) and idle_power (14.1% at SS, 4.6% at TT, leakage
79.6% of idle at SS) pass; clock_skew fails with 94.1 ps of skew and 413.7 ps of insertion delay
over 18,140 sinks at SS.

The hold miss and the slew misses are what the routed repair stage would have mended; its router
could not route its 84 cells (runs/gated-route.rst). The clock-pin slew misses are new. They sit
on leaf nets of the builder's trees in the window, and the tree stage's own report printed the
activity gate's clock pin, not the leaves, as its worst. Not run: the kit-update build's
sign-off, since there is no post-ECO database.

Second run
----------

Run: ``make signoff SIGNOFF_FLAGS="-j 10 --record"`` on commit c2232db, one run of every check
of ``signoff run signoff/giske_tas.toml`` (signoff 1.6d), in both modes at every corner, on the
build of runs/detail-route.rst (second run): build/giske_tas/6_final.odb and 6_final.gds from
``make final`` and ``make gds``, every stage kept by its hash. The run took 1 h 44 min, the
routing check 6,066 s of it. Its last line::

  SIGNOFF OPEN giske_tas (not signed off): 22 passed; open: routing, ir, drc, lvs, slack,
  electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote 19 figures to runs/signoff.csv (generated by ``signoff run --record``). An earlier split
of the same checks into five runs with ``--only`` on the same build gave the same figures for
every check they shared; in that split, goals and record gave errors because the runs that
judged them held no bench. In the single run goals pass.

Results
-------

=========== ======= ==========================================================================
Check       Result  Tool's line, shortened
=========== ======= ==========================================================================
lock        pass    2 of 2 items
design      pass
bench       pass    15 of 15 items; interval 2, rebuild 72, latency 20, flood 18 cycles
coverage    pass
mutants     pass    1,890 s; two survivors, as in the README
gatesim     pass    22 of 22 items, 1,716 s
size        pass    2 of 2 items, 104,636 synthesized cells
structure   pass    7 of 7 items
equiv       pass    6 of 6 items
rtl         pass    7 of 7 items, 2,511 s; 56 of 56,560 compare points rest on 20,000 random
                    cycles (u_rebuild stage five)
crossings   pass    6 of 6 items
frozen      n/a     the configuration freezes nothing
placement   pass    4 of 4 items
macros      pass    7 of 7 items
grid        pass    7 of 7 items
antenna     n/a     the kit has no antenna rules
power       pass    4 of 4 items
ir          open    drop/VDD 3.617% (at most 2.5), 25.3 mV at u_tas_bank[1].u_sram.u_macro;
                    drop/VSS 3.9209%, 27.4 mV at u_tas_bank[0].u_sram.u_macro
parasitics  pass    3 of 3 items
corners     pass    11 of 11 items
slack       open    33 of 36 items: setup/func/SS -0.11566 ns, 389 of 38,922 endpoints,
                    10.54 ns in all; hold/func/FF and hold/shift/FF -0.004667 ns, 12 endpoints
electrical  open    6 of 13 items: slew over 0.32 ns on 257 pins at SS and 50 at TT and FF in
                    each mode; port_buffers: 62 ports meet logic with no buffer or pad between
sdc         pass    23 of 23 items
constrained pass    19 of 19 items
exceptions  pass    3 of 3 items
clocks      pass    16 of 16 items
routing     open    4 of 15 items, 6,066 s: the router's 23 violations, by rule (cut spacing V3 2,
                    end-of-line keep-out M2 3 and M4 3, end-of-line spacing M2 1 and M4 1, metal
                    spacing M3 6 and M4 1, shorts M2 2, M3 2, M4 2) and 6 shorts, two to VDD, all
                    between x 96 and 110 um, y 109 and 115 um
lvs         open    6 of 7 items: 4 shorts, VDD to u_ingress/net15685 (and two more nets),
                    u_rebuild/_18630_ to u_rebuild/net14360, u_ingress word_data[20] to
                    u_outright_bank[3] SRAM read_data[180], u_ingress/net15752 to net15811
drc         open    3 of 5 items, 2,383 s, on 122 of the die's 608 windows: M6.W.2 (maximum
                    vertical width of M6, 640 nm) 210 markers; V7.M7.EN.1 (enclosure of V7 by
                    M7) 36 markers; 76,691 markers in 18 rules that stock blocks break too
rebuilt     n/a     no [[rebuilt]] view is listed
levels      n/a     no macro is a hardened block
goals       pass    3 of 3 items: update interval 2 (at most 2), rebuild 72 cycles (at most
                    96), update latency 20 cycles (at most 22)
faults      n/a     no [[fault]] is listed
record      n/a     19 figures written to runs/signoff.csv, not compared
=========== ======= ==========================================================================

"open" is the tool's word for a failing check whose items all stand in signoff/pending.

Reading the misses
------------------

- Setup at SS. The worst path runs from u_ingress/lookup_book[0] through the lookup select of
  u_window, whose buffers drive 11 loads and 38 fF at 213 ps slew, to lookup_word_q[14]: 1.15 ns of
  data, with the capture clock 35 ps earlier than the launch through two gated branches. The
  routing stage printed +77.9 ps because its timer never read its extraction and timed each
  net with its pins' load alone (runs/detail-route.rst); read through a SPEF, the same
  extraction gives -115.66 ps, this figure (runs/eco.rst).
- Hold at FF. All 12 endpoints are scan inputs fed from scan_in[3]. The hold repair ran on
  global-route parasitics only; no repair has run on the extracted wires.
- Slew. The worst pins are the enables and scan enables of clock gates in u_window. No
  repair has run on the extracted wires.
- Port buffers. The flow inserts no buffer at the ports; 62 ports, HRDATA among them, meet logic
  directly.
- IR drop. Both worst points are at the SRAM pins of the TAS banks. The cause is not yet
  analysed; the grid's script gives the macros M5 straps joined to M6.
- DRC. Both rules fall on the supply straps: the M5 to M8 via stacks leave M6 and M7 landing
  pads under the 1.6 um M8 straps that are wider than M6 allows and not enclosed as V7 needs.
  This is read off the marker places and the grid's script, not confirmed on each marker. In a
  probe session on 2_2_pdn.odb, 1,512 of the grid's 5,561 via shapes on M6 are taller than
  640 nm. The same floorplan with M7 straps (0.544 um, 10.8 um pitch) between M6 and M8 in
  place of the M5 to M8 stacks built and connected, with none; that grid is not adopted yet,
  and its DRC and drop are not measured.
- Routing and LVS shorts. They are the router's 23 violations, bunched between the TAS and
  outright SRAM pins at x 96 to 110 um, y 109 to 115 um, where u_ingress reads the SRAMs.

Own checks on the final database
--------------------------------

``make own-checks FINAL_DB=build/giske_tas/6_final.odb``, the second half of the same
``make signoff``, with scripts/parasitics.tcl reading its extraction through a SPEF (the change
of this commit; before it, clock_skew and idle_power had timed the nets with pin loads alone
and read an insertion delay of 261.7 ps)::

  scan_shift: PASS, 16 of 16 chains shift intact (87 to 1188 flops), 0 of 10 macros enabled in shift
  reset_x: PASS, 0 of 2 views fail (RTL: no control output X; netlist: no control output X)
  utilization: PASS, standard cells 42.14% of the core outside the macros, limit 47.65%
  clock_skew: FAIL, skew 123.2 ps (limit 80), insertion delay 395.1 ps (limit 350), over 17817 sinks
  vt_share: PASS, SLVT 4.67% of 113250 cells, limit 25%
  idle_power: FAIL, idle standard-cell power SS 32.7%, TT 23.6% of full load, limit 15%, 480 s
  own checks: 4 passed, 2 failed

Clock latency at SS on the extracted wires, from clock_skew::

  latency at SS in ps      sinks      min      max     mean     skew
  macro pins                  10    271.9    332.9    296.6     61.0
  gated pins               17765    330.0    388.3    354.5     58.3
  free pins                   42    333.9    395.1    360.2     61.2
  all sinks                17817    271.9    395.1    354.5    123.2

Both the insertion delay and the skew miss on the extracted wires. The global-route stage had
estimated 372.8 ps of insertion at SS, so the tree was over its 350 ps budget before routing,
and the wires added 22 ps. The SRAM clock pins arrive up to 83 ps before the mean of the gated
flops, against the plan's 40 ps. The insertion delay needs a tree built again; the SRAM clock
pins could take delay cells by ECO, which no run has tried yet.

Views
-----

``make views`` wrote the GDS, LEF abstract, netlist, SDC, SPEF and Liberty at SS, TT and FF, each
Liberty in a session with one corner, in 762 s.

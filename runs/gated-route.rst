Gated design routed
===================

Run: ``make route`` of the RTL of 10a2b77 (the activity gate, with the synchronized HRESETn as a
wake term) with the flow of commit 027b502, in build/giske_tas2, from synthesis on.
Placement, tree and global route ran at 8 threads, the detailed route at 14.

Changes since the third tree run
--------------------------------

- The global route keeps 35% of M2 free instead of 25%. In a probe on the tree database of
  a6a70e0 the global router then moved an eighth of its M2 demand (497,013 to 434,676) to M4 to
  M6, with no overflow. The first iteration of the last detailed route found 23,004 end-of-line
  keep-out and 8,359 short markers, most of them on M2, and its first three iterations took
  1 h 46 min of its 3 h 43 min.
- Clock gates whose enables miss a 10 ps setup margin are swapped to SLVT at the end of the hold
  stage (``speed_up_late_gates`` in flow/corners.tcl). The resizer does not touch clock gates,
  and an RVT ICGx1 takes 57 to 110 ps of setup at SS against 34 to 88 ps for the SLVT one. On the
  global route of a6a70e0 the swap of 18 gates took the worst setup slack from -54.3 ps to
  -20.5 ps. Made in the global-route stage between its estimate and its repair, the swap stopped
  the repair with EST-0104 (inconsistent parasitics state), which cost one start of that stage.

Tree and global route
---------------------

========================================== ============== ================
Figure                                     This run       Third tree run
                                                          (a6a70e0)
========================================== ============== ================
Tree stage, SS estimate: insertion, skew   390.7, 61.6 ps 375.2, 53.1 ps
Hold stage: hold SS, FF                    17.5, 8.3 ps   -
Hold buffers at the tree stages            2,456          about 2,600
Gates swapped to SLVT (hold stage)         9              -
Global route overflow                      0              0
Setup before / after the repair, SS        -91.3 / -19.3  -122.0 / -54.3
Hold after the repair, FF                  +1.3 ps        +7.0 ps
Cells added by the repair                  2,585          1,564
Tree on the global-route estimate, SS      434.6, 98.3 ps 415.8, 81.6 ps
Area                                       33,214 um2     33,179 um2
========================================== ============== ================

The worst setup path after the repair ends at the enable of ``gate_copy_102``, an RVT ICGx1 that
the tree stage split off a leaf gate: its slack passed the 10 ps margin on the placement
estimate and missed it by 19.3 ps on the global route's. The repair left nine slew misses of up
to 7.5 ps over 320 ps, at a window bitmap gate's enable and at cells of the rebuild unit.

The insertion delay has grown against the third run. The activity gate's clock pin sees 76.7 ps
of slew at SS on the global-route estimate, because the port buffer stands at the clk pin on the
bottom edge and drives a 90 um wire to the gate at the core's centre, and the gate's own output
reaches 112.6 ps driving the four trunk branches (73 fF). The sign-off limits clock-pin slew to
60 ps at TT, so the gate's clock pin is at risk there. A repeater halfway to the gate and a
second gate output stage are the next changes to the tree.

Detailed route
--------------

The router ended with no violation after its 14th iteration, in 5,456 s (1 h 31 min) against
3 h 43 min and 23 violations left in the last run at 12 threads. Pin access took 4 min 40 s.
Memory peaked at 47.6 GB in the second iteration, so a 24 GB swap file on the cache disk stood
by and about 4 GB of it was used. The stage's table::

  iteration  violations      elapsed  memory (MB)
  0               71008     00:17:11     41761.75
  1               22982     00:22:28     42038.84
  2               21475     00:15:47     40566.71
  3                3431     00:09:41     39447.82
  4                1209     00:03:33     38784.05
  5                 523     00:01:53     38742.15
  6                 327     00:01:55     38742.15
  7                 214     00:01:50     38742.16
  8                 160     00:01:49     38742.16
  9                 111     00:01:52     38742.16
  10                 47     00:01:39     38742.29
  11                 11     00:01:37     38742.67
  12                 10     00:00:38     38742.68
  13                 10     00:00:32     38742.68
  14                  0     01:25:30     38749.13

The last row's elapsed time is the router's total, since the 14th iteration prints no time of
its own; by the difference it took about 3 minutes. Against the last run, the first iteration
found 71,008 markers instead of 81,193 and the fourth 3,431 instead of 4,541, and each of the
first three iterations took about half as long. Total wire length is 1,414,824 um with
1,639,163 vias, and check_antennas finds no violation.

Timed in the stage at SS on its extraction read through a SPEF: worst setup slack +33.1 ps
with no negative slack, and hold +20.6 ps at SS. FF is timed by the repair stage that follows.

Estimate against extraction
---------------------------

``make correlation`` on the routed database (commit a59ecf0) compares each sample net's wire
capacitance on the global-route estimate of flow/layer_rc.tcl with the kit's extraction. The
estimate is now the heavier of the two:

============ ======== ======================================= =====================================
Nets         Sampled  Extracted over estimate                 Longest 20
============ ======== ======================================= =====================================
Signal       61       min 0.130, median 0.749, max 1.148      min 0.583, median 0.845, max 1.148
Clock        20       min 0.539, median 0.834, max 0.918      (all 20 are the longest)
============ ======== ======================================= =====================================

The factors of 1.35 and 1.21 were taken from the first routed database, where the estimate was
the lighter by those factors. With M2 kept 35% free, the global router's wires lie higher and
straighter, and the factors now overshoot by about a quarter on signals and a sixth on the
clock. The repairs therefore err on the safe side, and the stage's setup of +33.1 ps after
routing against -19.3 ps on the global route's estimate is the same effect. The factors are left
as they are in this run. Setting them to about 1.0 and 1.0 would move every stage from placement
on, and is for the next pass of the flow.

Routed repair
-------------

``make eco`` (flow/eco.tcl as of 106a93d) read the extraction at both corners (setup +33.0 ps at
SS, hold +20.6 ps at SS and -3.0 ps at FF), buffered no port and changed or added 84 cells for
hold, took the wires off 166 nets and cleared the guides of the 120,089 nets that kept theirs.
Its router, started in this new session on 4 threads, then worked over the whole die: after
13 min it stood at 30% of its first iteration with 2,769,093 markers and 46 GB of memory, with
13.6 GB of swap in use, and it was stopped. The repair stage has now failed in this way on two
routed databases, so the final database is again built from the routed stage, and the hold miss
of 3.0 ps at FF on nominal extraction is left for the sign-off to judge. A repair that routes
every net again from its guides (about 1 h 30 min at 14 threads) is the next form of the stage
to try.

Routed repair, routed again from the guides (commit 7b0ab73)
------------------------------------------------------------

``make eco`` as of commit 7b0ab73 (flow/eco.tcl, flow/eco_lib.tcl) starts from the routed stage
above. It read the extraction at both corners (setup +33.0 ps at SS, hold +20.6 ps at SS and
-3.0 ps at FF, the same figures as the last attempt), buffered no port, repaired slew on
11 nets with 11 buffers at a slew margin of 10%, found no setup miss, and inserted 1,928 hold
buffers for 1,909 endpoints at a hold margin of 12 ps (the flow's worst of -3.0 ps at FF sat
6.5 ps above the sign-off's -9.5 ps on a scan input path). The hold buffers added 0.4% of
area; 1,939 cells were added or changed in all and none was removed, and the legaliser moved
none of the locked cells. The incremental global route then gave guides to the 3,864 changed
nets, and every one of the 118,025 signal wires was taken off, so that the router started from
the guides of every signal net, as the routing stage does. No net with two or more pins was
left without guides.

The router, at 14 threads, ended after its 20th iteration with 6 violations, in 6,271 s
(1 h 45 min); memory peaked at 47.8 GB in the first iteration, with about 6 GB of swap in use.
Its table (the last row's time is the router's total, as in the routing stage)::

  iteration  violations      elapsed  memory (MB)
  0               71743     00:15:38     44474.86
  1               23386     00:20:31     41899.79
  2               20921     00:15:55     39278.89
  3                3578     00:09:16     39587.39
  4                1419     00:03:01     39151.50
  5                 776     00:02:18     38743.67
  6                 493     00:02:07     38245.06
  7                 388     00:01:59     38245.09
  8                 320     00:03:28     38245.09
  9                 248     00:03:36     38245.09
  10                147     00:04:03     38245.37
  11                 91     00:03:39     38245.37
  12                 64     00:02:39     38245.61
  13                 42     00:01:48     38245.63
  14                 29     00:01:09     38245.63
  15                 11     00:00:52     38245.64
  16                 11     00:00:33     38245.64
  17                 10     00:05:05     38053.98
  18                  6     00:00:29     38053.98
  19                  6     00:00:27     38053.98
  20                  6     01:39:23     37921.28

The six left (build/giske_tas/reports/5_3_drc.rpt) are three M2 shorts and three spacing
markers to the supply on M3 and M4, five of them at x 109 to 110 um, y 106 to 115 um, beside
the SRAM pins that u_ingress reads, where the first route of the ungated design left its 23,
and one in u_rebuild at (163.5, 86.5) um. The routing stage's route of the same placement
without the hold buffers ended with none, so the 1,928 buffers are the likely cause of the
added crowding there. The remedy that the stage does not have yet is a second detailed route
in the same session, after taking off the wires of the nets in the markers, which the router
then routes incrementally.

Timed in the stage at both corners on the extraction of the new wires, read through a SPEF:
setup +4.7 ps at SS (the worst path now u_rebuild capture_task to a u_window captured bitmap
register), hold +27.0 ps at SS and +5.5 ps at FF, and one pin over the slew limit at SS
(u_ingress/_14526_/A at 322.9 ps). The tree reads 412.8 ps of insertion and 93.1 ps of skew at
SS, as before the repair. 213 clock pins read over 55 ps of slew at SS, the worst the clock pins
of the trunk's gate copies at 121 to 125 ps.

Extraction rewrites the wires in memory: on the routed stage, 7,702,510 wire entries became
1,449,027 after extract_parasitics (a probe that counted them before and after), the router's
patches among them. A session that extracts therefore saves nothing after the extraction, and
the threshold recovery of flow/vt_recover.tcl now runs as a stage of its own (flow/recover.tcl,
5_4_recover), on the saved route and the SPEF of its session. The earlier form of the repair
saved again after its extraction, and so did the kit-update ECO; neither was ever used for a
final database.

Recovery on the saved route (5_4_recover) read setup +4.7 ps at SS and hold +5.5 ps at FF
from the SPEF, swapped cells in three passes and single trials, and cut leakage at SS from
2.9948 to 2.8232 mW (the cells' share from 1.7058 to 1.5342 mW, 10.1% less), ending at setup
+5.1 ps. The final stage then filled the rows and found no antenna violation.

Own checks on that final database (make own-checks, commit 7b0ab73): scan_shift passes (16 of
16 chains), reset_x passes, utilization 43.19% of the core outside the macros, vt_share 3.20%
SLVT, idle_power 13.5% at SS and 4.5% at TT (leakage 78.4% of idle at SS), all passing;
clock_skew fails with 93.1 ps of skew and 412.8 ps of insertion over 18,140 sinks. No sign-off
has run on this database.

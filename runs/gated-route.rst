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

Started at 05:56 on 14 threads; the record of its iterations follows when it ends.

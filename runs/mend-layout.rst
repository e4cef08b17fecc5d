Layout of the mended RTL
========================

Run: ``make gds views`` in build/giske_tas from an empty build folder, on commit 1ff765e: the RTL
with the sequence-number and estimate mends and the shift-mode constraints of commit abdd982. The
flow's scripts are those of 4159afe, so the run differs from the build signed off in the eighth
run only by the RTL. Placement, tree and global route ran at 8 threads, the detailed route at 14.
It was stopped in the routed repair's route; ``make gds`` on commit 880b617 ran that stage again,
and on commit a18dbbe the threshold speed-up, recovery, final and GDS stages, each earlier stage
kept by its hash.

Synthesis and floorplan
-----------------------

The first synthesis of the mends needed 52.65% of the frozen core, over the 52.5% that the
floorplan allows, and the floorplan stage stopped::

  Error: floorplan.tcl, 74 Cells need 52.65% of the frozen core, over the starting 52%

u_rebuild had grown by 2,404 cells (36,657 to 39,061), most of them a choice between two numbers
in each of the 32 task number registers, because an estimate's marks and those of the delta
accepted two cycles before it came in the same cycle. Commit 1ff765e writes the estimate's
number a cycle after its marks, over one bus that every register shares. u_rebuild then came to
37,166 cells and the design to 106,902 cells and 14,213.5 um2, 52.46% of the core with the
macros (the RTL before the mends: 106,388 cells, 14,156.7 um2, 52.36%).

Placement, tree and global route
--------------------------------

The right column is the build signed off in the eighth run (stages up to 5_2 from the
spread-tree run, runs/spread-tree.rst, and the routed repair of its margins run,
runs/routed-repair.rst).

========================================== ===================== =====================
Figure                                     This run              Build of 4159afe
========================================== ===================== =====================
Global placement (timing-driven)           1,768 s               -
Setup after the placed repair, SS          -4.1 ps               -
Gate copies                                286                   239
Tree stage, SS estimate: insertion, skew   387.0, 59.2 ps        392.4, 59.0 ps
Setup after the tree stage's repair        -25.9 ps              -20.2 ps
Hold stage: hold SS, FF                    18.7, 9.2 ps          18.4, 8.3 ps
Hold buffers                               3,202                 3,104
Global route wirelength                    1,710,033 um          1,657,843 um
Setup before / after the repair, SS        -156.3 / -73.2 ps     -93.4 / -14.9 ps
Hold after the repair, FF                  -10.3 ps              +0.6 ps
Tree on the global-route estimate, SS      446.9, 102.1 ps       445.5, 95.8 ps
Area after global route                    33,412 um2            33,297 um2
========================================== ===================== =====================

The setup repair of the global-route stage ended at -10.3 ps on its own estimate, and the timing
after the incremental route of its changed nets read -73.2 ps. The worst path runs from
u_rebuild/stage_valid[8] to u_emitter/queue_valid_q[0], through a chain of three buffers on
which one BUFx6f takes 201.6 ps, and the stage also left slew misses up to 476 ps on repair
buffers in u_rebuild, u_ingress and u_emitter. These are the nets whose incremental routes the
repair on the routed database (5_3) reroutes and repairs on their extraction.

Detailed route
--------------

The router ended with no violation after its 13th iteration, in 5,693 s (stage 5,938 s, peak
49.0 GB, with about 1 GB of swap in use) against 16 iterations and 5,368 s in the spread-tree
run::

  iteration  violations
  0               75748
  1               25679
  2               22690
  3                3228
  4                1174
  5                 604
  6                 294
  7                 195
  8                  73
  9                  49
  10                 21
  11                  9
  12                  9
  13                  0

On the stage's extraction at SS the worst setup slack is -37.9 ps (TNS -0.206 ns), from
u_window/captured_outright_base[1] to u_window/outright_best_tick[2], and hold at SS is +12.0 ps.
The spread-tree run read +26.6 ps and +15.1 ps there.

Repair on the routed database
-----------------------------

The stage read the detailed route's extraction: setup -37.9 ps at SS, hold +12.0 ps at SS and
-8.5 ps at FF. After every net was routed globally on the database without its signal wires
(540 s), the slew and wire-length repair inserted 270 buffers on 212 nets (121 slew violations,
101 long wires) and resized 4 cells, after which the setup repair found no violation within its
10 ps margin. The hold repair, on Steiner estimates of the nets that it changes, inserted 946
buffers for 8,434 endpoints under its 20 ps margin. Of the 18,051 changed nets with guides, none
has guides more than 40 um beyond its pins. In all, the repair changed or added 9,182 cells.

The first run of the stage was stopped in the third iteration of its route at the end of a
working session. The second, on commit 880b617 with the same flow, repeated the first's figures
to the marker (79,416 and 27,236 violations after iterations 0 and 1) and ended with no
violation after its 13th iteration, in 6,462 s (stage 8,455 s, peak 47.8 GB, about 8 GB of swap
in use)::

  iteration  violations      elapsed
  0               79416     00:20:24
  1               27236     00:24:41
  2               24379     00:19:51
  3                4111     00:12:19
  4                1842     00:04:11
  5                 837     00:02:34
  6                 464     00:02:09
  7                 277     00:02:04
  8                 109     00:02:22
  9                  92     00:03:32
  10                 18     00:02:21
  11                 14     00:00:19
  12                 14     00:00:20
  13                  0     01:39:45

(The last row's elapsed time is the router's total.) On the stage's extraction after the route:
setup -17.8 ps at SS (TNS -0.108 ns), from u_window/captured_outright_base[1] to
u_window/outright_best_tick[14] through a BUFx16f that the wire-length repair put on the
capture's fan-out; hold +15.3 ps at SS and -6.5 ps at FF on 11 scan inputs; 39 pins over the
320 ps slew limit, the worst 371.6 ps at u_ingress/_10437_/A2 on nets beside the SRAM pins that
u_ingress reads, and 13 B pins of u_window cells up to 344.9 ps. Tree at SS: insertion 429.0 ps,
skew 116.9 ps (the stage's own report); 240 clock pins over 55 ps of slew at SS, the worst
117.0 ps at gate_copy_150/CLK.

Threshold speed-up (5_4_speed)
------------------------------

Commit a18dbbe puts the threshold speed-up of the kit-update chain (flow/speed.tcl) after the
routed repair, on the repair's database and SPEF, with no wire changed, and gives it a step for
hold misses that no data cell can mend. Run by ``make gds`` on that commit, every earlier stage
kept by its hash:

- Setup: 115 cells on failing paths and driving nets over the slew limit went to SLVT in one
  round, taking setup at SS from -17.8 to +21.7 ps and the slew misses at SS from 39 to 19. No
  hold endpoint got worse, so no swap was undone.
- Hold: the 11 misses at FF (-6.5 ps, -25.0 ps in sum) run from one flop's output straight to
  the next flop's scan input, where the capturing flop's clock arrives later than the
  launching one's; the worst, from u_window/captured_tas_bitmap[30] to
  u_window/captured_outright_bitmap[19], had 59.3 ps of clock skew against it. The data-side
  hold step found no cell to raise, since the paths hold only the RVT flops. The clock step then
  took 15 threshold steps on 10 clock cells that only one side of a failing path passes (eight
  buffers in the trees below the launching flops' clock gates one or two steps slower, the
  capturing side's hang buffer and gate_copy_275 one step faster), each kept only because the misses shrank in sum, no endpoint
  missed that had not, setup kept its margin and no driven pin went over 55 ps of slew. Hold at
  FF came to +0.2 ps, with no endpoint below zero at either corner.
- The stage took 349 s.

The leakage recovery that follows (5_4_recover) traded setup down to +10.1 ps, its margin, and
cut cell leakage at SS from 1.7554 to 1.6010 mW (8.8%); hold stayed +15.3 ps at SS and +0.2 ps at
FF. It undid 21 swaps on paths that ended worse and 8 that drove 37 pins over the slew limit,
which left 12 slew pins at SS, all in u_ingress, the worst 387.6 ps at
u_ingress/g_read_row[2].row_word[8]/D. That pin was under the limit before the recovery, and the
recovery's guard found no swapped driver of it or of its driver's inputs to undo, so a swap two
or more cells upstream made it; the guard does not look that far.

Final stage: no antenna violation; 730,497 fillers. Cell area 34,137 um2 with the macros, 60%
of the core. Thresholds: 94.0% RVT, 2.9% LVT, 3.1% SLVT.

The sign-off of this database is in runs/signoff.rst (ninth run).

Not run
-------

The kit-update ECO on this database, the hand-off views from it and the post-ECO sign-off; the
committed views are still those of the earlier layout.

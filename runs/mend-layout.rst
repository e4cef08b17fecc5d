Layout of the mended RTL
========================

Run: ``make gds views`` in build/giske_tas from an empty build folder, on commit 1ff765e: the RTL
with the sequence-number and estimate mends and the shift-mode constraints of commit abdd982. The
flow's scripts are those of 4159afe, so the run differs from the build signed off in the eighth
run only by the RTL. Placement, tree and global route ran at 8 threads, the detailed route at 14.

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
(493 s, beside a run of continuous integration), the slew and wire-length repair inserted 270
buffers on 212 nets (121 slew violations, 101 long wires) and resized 4 cells, after which the
setup repair found no violation within its 10 ps margin. The hold repair, on Steiner estimates of
the nets that it changes, inserted 946 buffers for 8,434 endpoints under its 20 ps margin. Of the
18,051 changed nets with guides, none has guides more than 40 um beyond its pins. In all, the
repair changed or added 9,182 cells.

The detailed route of every signal net from its
guides left 79,416 violations after iteration 0 and 27,236 after iteration 1 (the margins run of
4159afe: 0 after 13 iterations in 4,574 s). The run was stopped at 90% of iteration 2 (24,585
violations), an hour into the route, at the end of the working session, so no 5_3 database was
saved and nothing after it ran.

Not run
-------

The threshold recovery, the final stage, the GDS, the kit-update ECO on the new database, the
views, the own checks on a final database and both sign-offs. The scan-enable check ran on the
global-route database only (runs/scan-enable.rst).

Tree with spread gate copies
============================

Run: ``make final`` with the flow of commit 0b09895, in build/r13, from the tree stage on; the
stages up to 3_4_placed_repair are those of the gated-route run (the same inputs, so their stamps
stand). Placement, tree and global route ran at 8 threads, the detailed
route at 14.

Cause
-----

The kit-update ECO's repair rounds stalled in one spot of u_window (x 82 to 99 um, y 59 to
74 um, runs/kit-update.rst). A probe of the gated-route run's databases found that the tree stage
made it: the spot's cell area went from 58% after 3_4_placed_repair to 83% after 4_1_cts, and it
held 81 of the stage's 239 gate copies (61 ICGx2, 20 ICGx4) and 137 BUFx12 of their leaf trees.

A second probe (the gate split of flow/cts.tcl run alone on the placed database) shows why. Each
of the 32 calendar entries has a bitmap gate whose 32 flops span about 110 by 50 um (x 5 to
121 um, y 34 to 86 um): the placer spreads each entry's flops over the whole bitmap region
instead of grouping them by entry. The split halves every such gate along x, so each of the 32 second halves has its
centroid at about (92, 65) um, and each copy went there. The builder then gave each copy's 16
flops a root buffer beside the copy and two branch buffers 8 um to each side, all BUFx12. The
copies of the other wide gates in the window coincide in the same way.

Change
------

flow/cts.tcl spreads the cells that it adds: after the leaf trees are built, every new cell (tie
cells, gate copies, enable buffers, leaf tree buffers) whose centre lies in an 8 um bin over 70%
of that bin's room goes to the nearest bin within 24 um that stays at or under 70% with it. A
bin's room is its area in the core less the placement blockages (macro halos and the soft
blockages at the macro pin edges). The same pass runs once more over the trunk, delay and hang
buffers, before the stage times the tree and repairs setup. The legalizer then places the moved
cells. The grid and the pass are in flow/density.tcl, which also holds the dense-bin report that
the kit-update ECO's repair round uses.

Tree and global route
---------------------

Figures from the stage logs of this run and of the gated-route run (build/giske_tas). Dense bins
are 8 um bins over 75% cells; the spot is the box above.

========================================== ================== ==================
Figure                                     This run           Gated-route run
========================================== ================== ==================
Gate copies                                239                239
Cells moved by the spreading (tree stage)  632 of 4,829, then -
                                           194 of 608, none
                                           left for want of
                                           room
Tree stage, SS estimate: insertion, skew   392.4, 59.0 ps     390.7, 61.6 ps
Setup after the tree stage's repair        -20.2 ps           -33.8 ps
Dense bins after the tree stage            2                  17
Spot's cell area after the tree stage      74%                83%
Hold stage: hold SS, FF                    18.4, 8.3 ps       17.5, 8.3 ps
Hold buffers                               3,104              2,456
Gates swapped to SLVT (hold stage)         32                 9
Global route overflow                      0                  0
Global route wirelength                    1,657,843 um       1,648,310 um
Setup before / after the repair, SS        -93.4 / -14.9 ps   -91.3 / -19.3 ps
Hold after the repair, FF                  +0.6 ps            +1.3 ps
Cells added by the repair                  3,056              2,585
Tree on the global-route estimate, SS      445.5, 95.8 ps     434.6, 98.3 ps
Dense bins after global route              8                  21
Spot's cell area after global route        77%                84%
Densest bin (x 88 to 96, y 56 to 64 um)    86%                96%
Area                                       33,297 um2         33,214 um2
========================================== ================== ==================

The hold and global-route repairs fill part of the room again: the densest bin goes from 78%
after the tree stage to 86% after global route, with hold and repair buffers of the window's
paths. The global router needed 10 extra iterations to reach no overflow against 6.

The hold stage swapped 32 clock gates to SLVT for their enables, against 9. Copies that moved stand
up to 24 um from where the split put them; whether that is why more enables missed the stage's
10 ps margin was not examined.

Detailed route
--------------

The router ended with no violation after its 16th iteration, in 5,368 s (1 h 29 min) against
5,456 s and 14 iterations in the gated-route run. Memory peaked at 47.6 GB. The stage's
table::

  iteration  violations      elapsed
  0               72366     00:15:36
  1               22470     00:18:51
  2               20604     00:15:04
  3                2608     00:09:31
  4                 852     00:02:40
  5                 380     00:01:16
  6                 247     00:01:11
  7                 153     00:01:35
  8                  88     00:01:37
  9                  88     00:03:27
  10                 49     00:02:25
  11                 43     00:02:03
  12                 36     00:01:50
  13                 36     00:01:36
  14                  2     00:03:42
  15                  2     00:00:11
  16                  0     01:23:49

The last row's elapsed time is the stage table's figure as printed; the iterations before it add
up to about 1 h 23 min, so it appears to be the route's total rather than the iteration's. The
gated-route run had 3,431 violations after iteration 3 and 523 after iteration 5, against 2,608
and 380 here.

On the stage's extraction at the slow corner, setup is +26.6 ps and hold +15.1 ps, against +33.1
and +20.6 ps in the gated-route run.

Routed repair
-------------

The routed repair (5_3_eco_route) found setup met (+26.6 ps) and hold at FF at -15.5 ps on the
extraction of the route, against -3.0 ps in the gated-route run. It inserted 2,704 hold buffers
(1,928 there) and changed or added 2,715 cells in all; the router then routed every signal net
from its guides and ended with no violation after iteration 12, in 4,236 s (the gated-route run
left 6 violations after 20 iterations, in 6,271 s). On the extraction of the new route:

========================================== ================== ==================
Figure                                     This run           Gated-route run
========================================== ================== ==================
Setup at SS after the repair               -254.2 ps          +4.7 ps
Hold after the repair, SS / FF             +20.2 / -21.1 ps   +27.0 / +5.5 ps
Pins over the 320 ps slew limit            71, worst 892.9 ps 1, 322.9 ps
Clock pins over 55 ps of slew (SS)         233                213
Tree, SS: insertion, skew                  426.8, 99.8 ps     412.8, 93.1 ps
Routing violations left                    0                  6
Area                                       33,496 um2         33,357 um2
========================================== ================== ==================

The setup and slew misses come from a few nets that the hold repair changed and whose new route
is far longer than their old one. Comparing the extraction before and after the route by net
name (the two SPEF files of the stage), the total wire capacitance moved from 283.5 to 283.9 pF,
but 9 nets grew more than twice and by more than 10 fF. The worst path,
``captured_outright_bitmap[15]`` to ``outright_best_tick[14]`` in u_window, runs through
``u_window/_04371_``, which gained a hold buffer on one load and went from 7.2 to 44.1 fF, with
760 to 860 ps of slew at its loads. The three worst slew nets (net21431, net22361, net21168, 17 to 22 fF
before, 59 to 65 fF after) are write-data nets from the rebuild side to the SRAMs
u_outright_bank[1] and u_tas_bank[0], where the hold repair put a buffer in front of the first
SRAM's pin; their guides went from 17 to 21 boxes to 125 to 187, so they were routed on new guides from the
global router's incremental pass. Whether those guides or the detailed route inside them make the
extra length was not examined.

The hold miss at FF is a scan path into ``u_window/g_calendar[23].occupancy[30]``, the flop with
the worst clock-pin slew (144.3 ps at SS): its leaf clock arrives late. The same calendar's
occupancy flops held the worst clock-pin slew in the gated-route run's sign-off as well.

The threshold recovery (5_4_recover) left setup at -254.1 ps, and the final stage wrote its
database with no antenna violation. This run's final database is therefore worse than the
gated-route run's, whose database stays the one that the records and the kit-update ECO use.

Guides of the changed nets
--------------------------

A scan of every signal net's guides against its pins (a probe script, not committed) compared the
box of the guides with the box of the pins. In this run's routed-repair database, 14 nets have a
guide box more than 40 um larger (half-perimeter) than their pin box, up to 121 um larger
(net22361: pins 111.7 um, guides 233.1 um); ``u_window/_04371_``, whose pins all lie between
y 90 and 93 um, has guides down to the die's bottom edge. In the gated-route run's routed-repair
database no net does. A rerun of the stage's repair and incremental global route alone on this
run's routed database gave the same 14 nets, so the figure repeats.

A full global route on top of the incremental one, in the same probe, left 21 such nets and
reported only 52,045 um of wire, so it is no replacement as it stands. Ending the incremental
pass with ``-allow_congestion -congestion_iterations 0`` (a second probe) left 16 such nets, some
longer than before (net22361's guides 263.3 um), with an overflow of 3; so the detours are not
the rip-up passes making room. The write-data nets net21431 and net22361 cross the abutting
SRAMs u_outright_bank[1] and u_tas_bank[0] (x 92.3 to 158.8 um, y 136.8 to 183.6 um): their old
guides ran over them between y 151 and 162 um, and their new ones reach down below them, to
y 56 and 41 um.
Why the incremental pass no longer finds the path over the SRAMs was not found.

The cause, the change that removes the detours and the rebuild of the routed repair on this
run's routed database are in runs/routed-repair.rst.

Activity gate and designed trunk
================================

Runs: ``make groute`` of the RTL with the activity gate (commit 8c8857a) and the grid of 337b7bf,
in build/giske_tas2, 8 threads, with flow/cts.tcl as committed in b29ea19 and d4c85d0. The tree
variants below were tried first in probe sessions on a placed database of the RTL before the gate,
with an ICGx8DC put by hand between clk and every sink but nine reset and synchronizer flops.

Cause
-----

The last full run spent 94% of idle standard-cell power in the running trunk (runs/signoff.rst,
idle_power 32.7% at SS), because leaf gates alone left the trunk to about 700 gate clock pins
toggling. The RTL now has an activity gate at the root, and the tree stage has to put it at the
trunk's first branch point without breaking the insertion and skew limits.

Tree variants
-------------

All figures at SS on the calibrated placement estimate, straight after the tree was built and
before setup repair. Gate clock pins is the arrival at the leaf gates, gate and leaf the delay from
a leaf gate's clock pin to its flops.

======= ========================================== =============== =============== ========= ====== ======
Variant Trunk and leaves                           Gate clock pins Gate and leaf   Insertion Skew   SLVT
                                                   mean / max      mean / max
======= ========================================== =============== =============== ========= ====== ======
1       16 taps of BUFx16f, RVT gate, builder       267.3 / 288.6   114.1 / 138.1   423.8     117.8  1.5%
        leaves in LVT
b       16 taps of BUFx24, SLVT gate, builder       235.7 / 256.0   101.5 / 123.3   370.1     98.0   4.6%
        leaves in SLVT
c       32 taps, one LVT buffer per ten flops       224.7 / 245.2   139.6 / 263.0   475.5     191.4  1.5%
e       as c, leaf gates sized to their load,       240.2 / 259.7   111.8 / 209.4   453.0     158.9  1.7%
        port buffer halfway to the gate
f       builder's own tree under the gate, SLVT     288.0 / 352.3   87.8 / 106.2    393.0     59.0   5.3%
g       as f in LVT                                 311.8 / 379.3   88.7 / 107.6    421.6     69.1   4.4%
h       32 taps, builder leaves in SLVT, delay      234.2 / 303.6   91.2 / 116.2    370.1     90.0   4.6%
        buffers that bring early leaf gates level
======= ========================================== =============== =============== ========= ====== ======

The designed trunk reaches the leaf gates 50 to 80 ps sooner than the builder's own tree (f), but
the builder's leaf trees range from no buffer to two levels, which spreads the flops over 100 ps.
Leaves of our own (c, e) were worse: an ICGx1 that drove two buffers 60 um apart reached 290 ps of
slew, and sizing the gates by slew left gates at 209 ps. Variant h keeps the designed trunk and
the builder's leaves, and adds about 20 ps of delay ahead of each leaf gate whose flops arrive
early. Its flops spread over 52 ps, and the insertion of 370.1 ps came from one SRAM hung from
the root net 43 ps late, at 469 ps of slew; hung sinks now keep to taps within 80 um.

The SLVT share is set mostly by the setup repair that follows the tree: variant g, whose tree
has no SLVT buffer, still ended at 4.4%.

The RTL with the gate
---------------------

======================================== ====================================
Figure (SS, estimate)                    Tree stage (variant h, first run)
======================================== ====================================
Activity gate clock pin                  63.1 ps (budget with the gate 50)
Gate clock pins, mean / max              262.2 / 333.4 ps (budget 210)
Gate and leaf, mean / max                89.9 / 107.9 ps (budget 90)
Flops behind gates                       317.1 to 375.9 ps
Free-running flops (12)                  336.4 to 358.9 ps
SRAM clock pins against the flop mean    -45.8 to +20.4 ps (40 ps early allowed)
Insertion / skew                         375.9 / 71.7 ps
Setup before and after the tree's repair -336.3 / -29.3 ps
Hold buffers (tree stage)                2,652
======================================== ====================================

Skew meets its 80 ps limit and insertion misses 350 ps by 26 ps on the estimate, before any
extraction. The pin and the gate take 63 ps against 50: the port buffer drives 90 um of wire to
the gate at the core centre (32 ps), and a port buffer halfway there was slower (variant e), since
the port's driving cell then drives half the run. The trunk from the gate to the leaf gates takes
about 170 ps against 160.

Idle power on the tree
----------------------

scripts/idle_power.py on the first tree database (4_2_cts_hold.odb of the first run), placement
estimates, activity from the workload run with the idle window after the last update:

======== ============ ============ ======= =================================================
Corner   Full load    Idle         Ratio   Idle split (leakage, gated tree, ungated tree and
                                           free-running group, HCLK, rest)
======== ============ ============ ======= =================================================
SS       19.418 mW    2.800 mW     14.4%   2.220, 0.003, 0.156, 0.022, 0.399 mW
TT       21.587 mW    1.019 mW     4.7%    0.296, 0.004, 0.189, 0.025, 0.506 mW
======== ============ ============ ======= =================================================

The gate takes idle power at SS from 32.7% to 14.4%, under the 15% limit by 0.6 points, and
leakage is now 79% of what remains. The margin is too small for the kit-update ECO's larger
cells, so leakage has to come down (the SLVT that the repairs add, and the hold buffers).

Second run
----------

The second run (commit 4b84fe1, from the placed database of the same RTL and grid) kept hung
sinks on taps within 80 um and held the learnt hang delay within half and twice its start.

======================================== ============== ============== ==============
Figure at SS                             Tree stage     Hold stage     Global route
======================================== ============== ============== ==============
Flops behind gates                       322.3 - 374.8  -              336.2 - 419.0
SRAM clock pins against the flop mean    -18.3 / +27.6  -              -40.4 / +108.8
Gate clock pins, mean / max              261.6 / 331.7  -              277.5 / 354.7
Gate and leaf, mean / max                90.0 / 108.1   -              99.1 / 132.5
Insertion / skew                         376.7 / 54.4   386.3 / 56.1   482.9 / 149.2
Setup                                    -21.5 ps       -21.5 ps       -58.4 ps
Hold, worse corner                       -              +9.1 ps        +3.9 ps (FF)
Hold buffers                             -              2,598          1,643 more
SLVT share                               4.6%           4.5%           4.7%
======================================== ============== ============== ==============

The global route (stage 2,625 s, of which the router took 100 s and 4.8 GB at its peak) had no
overflow (M2 47%, M3 39%, M4 44%, M5 22%, M6 32%, M7 6.5%, 1,643,833 um of wire). Before repair it
read -124.1 ps of setup and -73.2 ps of hold at FF, the hold misses at the write-data pins of
OB1, whose clock pin was hung 50 ps late behind 60 um of wire (226 ps of slew at the pin). The
hold repair then cost setup: -38.8 ps after the setup repair, -58.4 ps after the hold repair.

The estimate of the global route reads the clock about 12% heavier than extraction (the layer
values carry the signal factor of 1.35), which adds about 16 ps to the gate clock pins and 9 ps
to the leaves against the tree stage's estimate. OB1 alone takes the insertion to 482.9 ps.

The worst setup path runs from u_ingress/stage5_month_select[3] to the enable of
u_window/g_reference[12]'s gate (ICGx1, 72.6 ps of setup at SS): 949 ps of data through eight
buffers across the band, with the gate's clock brought level with its flops by two delay
buffers. The 16 reference gates and a few others make up the 18 endpoints that miss.

A probe tree on the same placed database with a second buffer beside each SRAM (flow/cts.tcl
after 4b84fe1) hung every SRAM within 15 ps of its target, 27.1 to 6.9 ps ahead of the flop mean,
with 53.1 ps of skew and 375.2 ps of insertion.

Third run
---------

The third run (commit a6a70e0, the same placed database, SRAMs hung behind two buffers) gave:

======================================== ============== ============== ==============
Figure at SS                             Tree stage     Hold stage     Global route
======================================== ============== ============== ==============
SRAM clock pins against the flop mean    -27.1 / -6.9   -              -34.8 / +3.6
Insertion / skew                         375.2 / 53.1   381.6 / 51.4   415.8 / 81.6
Setup                                    -              -              -54.3 ps
Hold, worse corner                       -              +9.3 ps (FF)   +7.0 ps (FF)
Hold buffers                             -              -              1,564 more
SLVT share                               -              -              4.7%
======================================== ============== ============== ==============

Hold at FF before the global-route repair was -15.5 ps against -73.2 ps in the second run, and
setup went from -122.0 ps to -32.6 ps in the setup repair and to -54.3 ps after the hold repair.
The worst clock-pin slew after the hold stage was 102.5 ps at the activity gate's clock pin
(SS), at the end of the 90 um run from the port buffer. The global-route estimate puts skew
1.6 ps over 80 and insertion 65.8 ps over 350, with the clock wires read about 12% heavy.

Idle power on the second tree database, placement estimates: 14.3% at SS (2.774 mW against
19.395 mW, leakage 80.5% of idle) and 4.5% at TT. clock_skew on the same database read 70.4 ps of
skew and 397.2 ps of insertion, the latest sink OB1's clock pin.

Scan shift and four-state reset with the gate
---------------------------------------------

scripts/scan_shift.py on the global-route database of the second run passed: 16 of 16 chains
shift intact (87 to 1,209 flops) with scan_en on the activity gate's test enable, and no SRAM
enabled in shift. scripts/reset_x.py on the same database failed both views. The RTL view did
not compile in Icarus, which does not read the concurrent assertions in giske_tas, and the
netlist view read delta_ready X in all 64 cycles after the minimum resets:

  reset_x: netlist: output delta_ready: X in 64 of 64 clk cycles, high in 0

The clk half's acknowledge is behind the gate and starts X, and HRESETn was not an enable term,
so the gate's enable stayed X once rst_n's term fell. The synchronized HRESETn is now a term
(commit 10a2b77) and the assertion an immediate one. On the scan-swapped netlist of that RTL
both views pass (delta_ready known in every cycle, high in 4). The netlist after the tree has not
been checked with the fix.

Not done
--------

No detailed route of this design has run yet, so nothing here is extracted, and the insertion
and skew figures are estimates. Idle power was measured on tree databases only. Insertion misses
350 ps by about 25 ps on the tree stage's estimate, and the pin-to-gate (63 ps against 50) and
trunk shares both run over. The enables of the reference gates need either a faster path from
the ingress or a gate of lower setup time.

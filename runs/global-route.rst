Global route
============

First attempt
-------------

Run: flow/global_route.tcl of commit f0fec51 on the clock-tree database of runs/clock-tree.rst,
built by the hold stage as it stood before its final slew repair, 8 threads. The stage as written
fails on any overflow, and its router was still in its 36th extra iteration after 32 minutes, about
a minute an iteration, so it was stopped. A second run of the same script with
``-allow_congestion -congestion_iterations 5`` finished in 556 s and gave the congestion map::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1058304        515178           48.68%             0 /  0 /  0
  M3             1456210        628517           43.16%             0 /  0 /  0
  M4             1132975        573568           50.62%             2 /  0 / 17
  M5             1415779        349558           24.69%             0 /  0 /  0
  M6             1201161        345192           28.74%             1 /  0 /  5
  M7             1400540         92542            6.61%             0 /  0 /  0
  Total          7664969       2504555           32.68%             3 /  0 / 22
  violation type: Horizontal congestion
    srcs: net:u_outright_bank\[0\].u_sram.read_data\[113\] ... net:u_tas_bank\[1\].u_sram.read_data\[20\] ...
    comment: capacity:21 usage:22 overflow:1
    bbox = (103.7400, 107.7300) - (104.3100, 108.3000) on Layer -

The 22 overflows sit in one spot in the middle of the logic band (x 104 um, y 108 um), where the
read data of OB0 (north row) and TB1 (south row) cross the M4 tracks that the clock nets also used.
Total wire length was 1,714,297 um. With global-route parasitics at SS, setup was -145.6 ps (the
HCLK path from the AHB state register to HRDATA[31], whose wire to the south pins lengthened) and
hold -15.6 ps, against -18.0 and +15.9 ps with placement estimates, so the stage needs a repair
after routing as well.

Fix
---

The clock moves from M4 to M7 to M5 and M6, which is where the tree's wire estimate already put
it and what the specification states, and M4 keeps 15% of its tracks free instead of 20%.

Run: ``make groute`` of commit 7144901 on the hold stage's database of ``make cts`` (the same
figures as runs/clock-tree.rst). The router again needed extra iterations, ran all 50, started a
second round, and was stopped after 68 minutes and 60 extra iterations without a result. The
change did not clear the spot, and each iteration took one to three minutes, so the next attempt
should first read the congestion map of a short run with these settings (five iterations with
``-allow_congestion``, about ten minutes), and then either move the crossing read data apart in
placement (a keep-out or a lower density where OB0's and TB1's read data meet) or let the detailed
router take the few overflows that remain.

Third attempt
-------------

The clock nets were the cause. The tree gives the root net of every gated branch (1,368 nets)
a rule of double spacing, and the router spent both rounds of extra iterations on them: the
second round began only after it had dropped the rule on some of them (GRT-0273). Two short runs
of five extra iterations with ``-allow_congestion`` and the rule taken off every net, on the same
database, compared the clock layers::

  clock on M5-M6:  M5 238, M6 1,702 overflow (the clock over the SRAMs, where M6 is the only
                   horizontal layer), total 1,944
  clock on M4-M7:  no overflow, 1,637,669 um of wire, 250 s
  clock on M2-M7:  no overflow, 1,638,974 um of wire

So the stage now takes the spacing rule off the clock nets, routes the clock on M4 to M7 (which
keeps it off the resistive M2 and M3), and repairs slew, setup and hold on the routed wires at
both corners, with incremental routing of the nets that moved.

Run: ``make groute`` on the hold stage's database of runs/clock-tree.rst, flow/global_route.tcl
as committed with this record, 8 threads, 893 s and 4.6 GB for the stage::

  Total          7782830       2389744           30.71%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 1637669 um
  Before repair: setup -55.5 ps at the slow corner, hold -9.1 ps slow and -10.3 ps fast
  [INFO RSZ-0038] Inserted 27 buffers in 19 nets.
       final |       8 |     230 |       89 |      4 |    19 |    +0.0% |    0.028 | ...
  After repair: setup -1.3 ps at the slow corner, hold 20.3 ps slow and 5.1 ps fast
  [INFO ANT-0002] Found 0 net violations.

========================= ============ ============
Figure                    Placement    Global route
========================= ============ ============
Overflow                  -            0
Setup WNS at SS           -18.0 ps     -1.3 ps
Setup TNS at SS           -0.74 ns     -0.003 ns
Hold at SS, FF            +15.9, +9.7  +20.3, +5.1
Insertion at SS           355.2 ps     372.8 ps
Skew at SS                59.4 ps      103.3 ps
Macros against flop mean  10-44 early  25-81 early
Area                      32,908 um2   32,924 um2
========================= ============ ============

The tree reads worse on the global router's wires than on the tree's own estimate of M5 and
M6: insertion rises by 18 ps to 372.8 ps and skew to 103.3 ps at SS, with the SRAM clock pins
up to 81 ps ahead of the flop mean (the fast corner gives 250.4 ps and 58.7 ps). These are
estimates from routing guides, and the figures that count are those of the extracted database.

Detailed routing
----------------

Not run on the retimed RTL before this record. On the placement of the first RTL (140,000 instances, a stock tree and
no hold repair) detailed routing took 20 minutes for pin access and 1.5 minutes for track
assignment, then reached half of its first iteration after 44 minutes at 34.9 GB of memory, with
17,544 violations open. It was stopped there, because the machine has 47 GB. The thread count and
the memory of that step are the first risk for the routed database.

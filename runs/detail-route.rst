Detailed route
==============

Second run: ``make route`` of commit 45a50f1 on the same global-route database, 12 threads
pinned in the stage, stopped by the stage's limit after the 20th iteration. It took 13,361 s
(3 h 43 min) in the router and 13,732 s for the stage, and wrote build/giske_tas/5_2_detail_route.odb
with 23 violations left. Pin access took 7.6 minutes. Memory peaked at 45.5 GB in the second
iteration, as at 8 threads; a 24 GB swap file on the machine's cache disk stood by, of which about
1 GB was used. The violations of each iteration were the same as at 8 threads up to the 16th.

The router's log, iteration by iteration (DRT-0199 and DRT-0267 lines)::

  iteration  violations  elapsed   memory (MB)
  0              81,193  0:36:22        39,696
  1              27,219  0:39:14        38,599
  2              23,789  0:30:15        37,275
  3               4,541  0:19:20        35,980
  4               2,108  0:06:53        35,221
  5               1,304  0:05:01        34,190
  6                 980  0:03:46        34,127
  7                 728  0:03:40        34,127
  8                 566  0:04:51        34,127
  9                 507  0:07:24        34,127
  10                215  0:11:07        34,127
  11                154  0:11:45        34,127
  12                 63  0:08:52        34,127
  13                 49  0:03:48        34,127
  14                 41  0:02:39        34,127
  15                 39  0:02:14        34,127
  16                 39  0:01:52        34,127
  17                 38  0:09:15        34,127
  18                 25  0:01:38        34,127
  19                 25  0:01:22        34,127
  20                 23  0:01:30        34,127

The iterations from the 18th are the router's guide-tile iterations, which the table that the
stage prints does not match: that table stops at the 17th and pairs its elapsed times with the
wrong rows. The log's own lines above are the record. Fixing the table changes the stage's
script and so reruns the router, which waits for the next change to the stage.

The 23 violations that are left::

  Viol/Layer          M2     M3     V3     M4
  CutSpcTbl            0      0      2      0
  EOL                  1      0      0      1
  Metal Spacing        0      6      0      1
  Short                2      2      0      2
  eolKeepOut           3      0      0      3

Total wire length is 1,407,950 um with 1,661,647 vias; no wire is on M1, M8 or M9. check_antennas
finds no violation, since the kit's technology LEF has no antenna rules.

Timing at SS printed by the stage after the save: worst setup slack +77.9 ps with no negative
setup slack, worst hold slack -32.2 ps. These figures are not those of the extracted wires. The
stage runs extract_parasitics, which fills the database's own parasitics, and the timer does not
read those: it timed every net with its pins' load alone. Read through a SPEF in the same
session, the same extraction gives -115.66 ps of setup, the sign-off's figure (runs/eco.rst). The
stage's script keeps the unread extraction, since a change to it runs the router again; the ECO
stage that follows it reads its extraction through a SPEF.

First run
---------

``make route`` of commit d127f69 on the global-route database of runs/global-route.rst
(third attempt), 8 threads. The router converged to 39 violations and then stalled, and it was
stopped in its 17th iteration, after 4 h 50 min, because the working session ended. No routed
database was written, so there is no GDS and no full sign-off run of the retimed RTL yet.

Pin access took 14 minutes and track assignment 1.3 minutes. Memory rose through the first
iteration to 42.6 GB and peaked at 44.6 GB in the second, on a 47 GB machine, then fell to
35 GB. The log of each iteration::

  iteration  violations  elapsed
  0              81,193  1:01:21
  1              27,219  1:03:07
  2              23,789  0:49:20
  3               4,541  0:26:11
  4               2,108  0:09:28
  5               1,304  0:06:43
  6                 980  0:04:26
  7                 728  0:04:04
  8                 566  0:05:37
  9                 507  0:07:13
  10                215  0:10:43
  11                154  0:07:09
  12                 63  0:06:30
  13                 49  0:03:27
  14                 41  0:02:19
  15                 39  0:02:00
  16                 39  0:01:50

The 39 that were left after the 16th iteration::

  Viol/Layer          M2     M3     V3     M4
  CutSpcTbl            0      0      2      0
  EOL                  2      0      0      1
  Metal Spacing        0      6      0      2
  Short                5      4      0      5
  eolKeepOut           9      0      0      3

Total wire length was 1,407,945 um. The first iteration's violations were mostly M2
end-of-line keep-out (23,004) and shorts (8,359), which fits the cell density of the routed
placement: most 10 um bins of the band hold cells at 50 to 69% of their area, and six reach 80
to 96% (x 70 to 90 um, y 60 to 80 um in the window unit, 73 to 114 clock cells each, and the
rebuild unit at y 150 to 160 um).

Fix after the first run
-----------------------

The stage now stops the router after 20 iterations (``-droute_end_iter 20``) and saves the
database with whatever is left, since iterations from the 15th on changed nothing and took two
minutes each. A full run to a database then takes about 5 h 20 min at 8 threads, which has to
start at the beginning of a working session. The remaining violations are judged by the
sign-off's routing check, and a scripted repair on the routed database follows if they stay.

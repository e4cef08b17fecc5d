Detailed route
==============

Run: ``make route`` of commit d127f69 on the global-route database of runs/global-route.rst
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

Fix
---

The stage now stops the router after 20 iterations (``-droute_end_iter 20``) and saves the
database with whatever is left, since iterations from the 15th on changed nothing and took two
minutes each. A full run to a database then takes about 5 h 20 min at 8 threads, which has to
start at the beginning of a working session. The remaining violations are judged by the
sign-off's routing check, and a scripted repair on the routed database follows if they stay.

Routed repair on a new global route
===================================

Run: ``make final`` with the flow of commit 2820646, in the spread-tree build (runs/spread-tree.rst),
from the routed repair on (5_3_eco_route, 5_4_recover, 6_final); the stages up to
5_2_detail_route are those of the spread-tree run, whose inputs are unchanged. The repairs ran at
4 threads and the detailed route at 14. This build is now the project's build folder, the one
that ``make`` writes and the sign-off reads.

Cause
-----

In the spread-tree run's routed repair, 14 changed nets were given guides more than 40 um beyond
their pins, and after the route their capacitance was up to six times the old figure
(runs/spread-tree.rst). The public source of OpenROAD's global router (a recent version, not
checked to be the installed one) shows why: ``global_route -start_incremental`` on a database
with detailed routes sets the router up again from the database, and every net's routed wires
and vias are taken as blockages that lower the capacity of the cells of its grid, the wires of
the nets that the repair then changes among them. Over the SRAMs, where M5 to M7 are the only routing layers and many routed nets cross,
that leaves no capacity, so the changed nets went round them or down the core. The same pass
explains why a full global route on top of it, in the earlier probe, reported only 52,045 um
of wire: nets that still had wires were not routed again.

Change
------

flow/eco.tcl and its procedures in flow/eco_lib.tcl:

- Once the extraction of the routed database is read, the wires of every signal net come off
  and every net is routed globally with the global-route stage's layer adjustments, which the
  database keeps (``route_globally``). The detailed route starts from guides in any case
  (``reroute_from_guides``), so no routed wire is lost that would have been kept.
- With the wires off and the nets routed, the timer no longer read the extraction: the slow
  corner's setup went from +26.6 to -75.0 ps in a first try, which was stopped. So every net
  now gets the estimate of its global route and the SPEF is read over it again; the stage's
  second report then equals the first (+26.6 ps setup at SS, +9.0 and -15.5 ps hold at SS and
  FF).
- A net that the repair creates or changes is timed on its incremental global route. Before,
  with the extraction alone under the timer, such a net had no parasitics (EST-0027) and the
  repair saw its pins only.
- After the incremental route, the stage reports the changed nets whose guide box is more than
  40 um (half perimeter) larger than their pin box (``report_far_guides``).

The kit-update ECO stages (flow/kit_eco.tcl, flow/kit_fix.tcl) take the same global route before
their repair and the global-route estimate under their extraction in place of the placement
estimate; they have not been run with it yet.

Figures
-------

From the stage logs. The spread-tree column is that run's routed repair on the same routed
database, the gated-route column the routed repair of the build that the records used up to now.

========================================== ================== ================== ==================
Figure                                     This run           Spread-tree        Gated-route run
========================================== ================== ================== ==================
Global route of every net                  194 s, overflow 0  -                  -
                                           after 6 extra
                                           iterations,
                                           1,666,224 um
Slew repair                                14 buffers, 1      -                  -
                                           resized
Hold buffers inserted                      161                2,704              1,928
Cells changed or added                     2,451              2,715              -
Changed nets with guides over 40 um        0 of 4,873         14                 0
beyond their pins
Detailed route                             1 violation after  0 after 12         6 after 20
                                           20 iterations,     iterations,        iterations,
                                           4,374 s            4,236 s            6,271 s
Setup at SS after the repair               +18.3 ps           -254.2 ps          +4.7 ps
Hold after the repair, SS / FF             +26.9 / -5.5 ps    +20.2 / -21.1 ps   +27.0 / +5.5 ps
Pins over the 320 ps slew limit            7, worst 344.3 ps  71, worst 892.9 ps 1, 322.9 ps
Clock pins over 55 ps of slew (SS)         223                233                213
Tree, SS: insertion, skew                  426.6, 100.0 ps    426.8, 99.8 ps     412.8, 93.1 ps
Area                                       33,479 um2         33,496 um2         33,357 um2
Stage time                                 6,224 s            4,980 s            -
Peak memory                                49.0 GB            -                  -
========================================== ================== ================== ==================

The stage's detailed-route table::

  iteration  violations      elapsed
  0               71876     00:14:50
  1               22253     00:17:04
  2               20268     00:13:03
  3                3034     00:07:39
  4                 944     00:02:16
  5                 356     00:01:15
  6                 218     00:00:56
  7                 175     00:01:05
  8                 132     00:01:24
  9                 106     00:01:41
  10                 34     00:01:08
  11                  8     00:00:16
  12                  8     00:00:12
  13                  1     00:02:56
  14-19               1     00:00:04 to 00:00:38
  20                  1     01:07:43

As in the spread-tree record, the last row's elapsed time is the route's total as the table
prints it. The violation left is an M3 spacing marker between
``u_outright_bank[1].u_sram.read_data[169]`` and VSS at (109.43, 113.38) um, beside the SRAM pins
that u_ingress reads, the spot where the gated-route run's route left its markers too.

What is left
------------

- Setup: the worst path at SS runs from ``u_ingress/stage5_month_select[15]`` to the enable of the
  reference clock gate ``u_window/g_reference[0]``, +18.3 ps.
- Hold at FF: -5.5 ps at the scan input of ``u_window/g_tas[21].occupancy[0]``. The hold repair
  reached +12.0 ps on the global-route estimate of the changed nets with 161 buffers, against
  2,704 in the spread-tree run, where the new nets were timed on their pins alone. Every net,
  the clock's leaf nets among them, was routed again from new guides, so the clock arrivals at
  the flops moved as well; which of the two made the 17.5 ps gap was not separated.
- Slew: 7 pins over 320 ps, four in u_ingress (worst ``u_ingress/_15708_/B``, 344.3 ps) and the
  scan enable pins of ``gate_copy_7`` to ``gate_copy_9`` (331.5 ps).
- The tree's insertion and skew at SS stay over the 350 and 80 ps bars.
- The threshold recovery (5_4_recover) left 8 slew violations against 7, so it undid every swap
  and the final database is the routed repair's; the final stage found no antenna violation.

The sign-off of this database is in runs/signoff.rst (seventh run).

Threshold recovery
------------------

Commit 6532f77 makes the recovery undo only the swaps that drive pins newly over the slew
limit, or further over it by more than 0.1 ps (the swapped driver first, then the swapped
drivers of its inputs), before the guard that undoes every swap. Commit f92f11a ends the
recovery's single trials after 1,000 of them instead of after two minutes by the clock: three runs on the same database had kept 963, 968 and 994 swaps there,
so the database depended on the machine's load.

On this build's routed repair, with both changes (``make gds`` on commit f92f11a, which ran
5_4_recover and 6_final again):

========================================== ==================
Figure                                     Value
========================================== ==================
Swaps kept                                 995 SL to L, 1,064 SL to R, 7,097 L to R
Swaps undone for slew                      2 (5 pins)
Cell leakage at SS                         1.7431 to 1.5329 mW (12.1% less)
Setup at SS                                +18.3 to +10.1 ps
Hold SS / FF                               +26.9 / -5.5 ps, unchanged
Slew                                       the same 7 pins at the same slews
Own idle_power, SS / TT                    13.9% / 5.0% (14.6% / 5.1% before)
Own vt_share                               3.14% SLVT (4.82% before)
Own clock_skew                             100.0 ps skew, 426.6 ps insertion, unchanged
========================================== ==================

A partial sign-off of this database, ``signoff run signoff/giske_tas.toml -j 10 --only
parasitics,corners,slack,electrical,clocks,power --out build/signoff/recovered_f92f11a`` on commit
f92f11a (without --record), read setup +10.1 ps at SS and the same hold (-5.5 ps on 3 endpoints
at FF) and slew misses (7 pins at each corner, worst 344.3 ps) and the same 4 clock pins over
60 ps at TT (64.3 ps) as the seventh run; slack, electrical and clocks ended open under their
pending rows, parasitics and corners passed, and power passed at 59.9 mW on the workload. Its
last line: ``SIGNOFF PARTIAL giske_tas (not signed off): 3 passed; open: slack, clocks,
electrical``, with the checks left out listed as not run.

The stage's own ``report_tns`` printed -969.05 ns after the recovery in one probe while its
worst setup slack was +10.1 ps; a new session on the saved database read 0.00, so that figure
was the timer's incremental total after the undone swaps, not the design's.

Margins run
-----------

Run: ``make gds`` with the flow of commit 4159afe in the project's build folder, from the routed
repair on (5_3_eco_route, 5_4_recover, 6_final, 6_gds); the stages up to 5_2_detail_route are
those of the run above, whose inputs are unchanged. Repairs at 4 threads, detailed route at 14.

The run above lost 17.5 ps of hold at FF and up to 24 ps of slew from the repair's estimate of
its changed nets to their extraction. Two probes on its final database found where:

- Slew at ``u_ingress/_15708_/B``: the net ``u_ingress/net18053`` is driven by a BUFx6f at
  (195, 54) um and its four loads sit at (34, 81) um, 188 um of wire and 40 fF. The repair had
  changed the net and judged it on its global route under 288 ps; extracted, its far pins are
  at 344 ps.
- Slew at the scan-enable pins of ``gate_copy_7`` to ``gate_copy_9``: a BUFx24 drives 82 loads
  and 107 fF; its far pins, 33 um off, are at 331 ps, 15% over the repair's 288 ps target.
- Hold at the scan input of ``u_window/g_tas[21].occupancy[0]``: the capture clock's leaf net
  kept its capacitance within 8% from the routed database to the repair's route, so the gap is
  on the data side, on the nets of the new hold buffer ``hold27850``.

Changes (flow/eco_lib.tcl, ``repair_on_wires``):

- Slew is repaired at a 20% margin (10% before), and wires over 150 um get buffers by their
  length whatever their estimate.
- Hold is repaired at a 20 ps margin (12 ps before), and the nets that the hold repair changes
  are timed on their Steiner trees with the calibrated layer values
  (``est::set_parasitics_src placement``) instead of on their incremental global routes. A
  routed wire is seldom shorter than its Steiner tree, so that estimate errs on the safe side for
  hold; the global route's estimate runs between the centres of routing cells and makes a
  short net longer than routed.
- The setup repair keeps its buffers (``-skip_buffer_removal``), as the kit-update ECO's already
  did, since taking a buffer out under the open incremental route merges two nets' routes.

A first try kept the global-route estimate for hold at a 25 ps margin. It found 12,482 endpoints
under the margin, and since the global router routes the changed nets again after every hold
buffer, a probe with a debugger counted 111 endpoints and 319 router updates in one minute. It
was stopped after 55 minutes in the hold repair.

========================================== ===================== ==================
Figure                                     Margins run           Run above
========================================== ===================== ==================
Slew and wire-length repair                125 buffers in 102    14 buffers in 11
                                           nets (65 slew         nets
                                           violations, 43 long
                                           wires), 1 resized
Setup repair                               6 endpoints under the none
                                           10 ps margin, 6.7 to
                                           12.3 ps by 2 pin
                                           swaps
Hold repair                                8,196 endpoints under 2,348 endpoints, 161
                                           20 ps, 936 buffers    buffers
Cells changed or added                     9,021                 2,451
Changed nets with guides over 40 um        0 of 17,653           0 of 4,873
beyond their pins
Detailed route                             0 violations after    1 violation after
                                           13 iterations,        20 iterations,
                                           4,574 s               4,374 s
Setup at SS after the repair               +43.0 ps              +18.3 ps
Hold after the repair, SS / FF             +32.5 / +4.9 ps       +26.9 / -5.5 ps
Slew pins over 320 ps, SS and FF (flow)    26, worst 350.8 ps    7, worst 344.3 ps
Clock pins over 55 ps of slew (SS)         218                   223
Tree, SS: insertion, skew                  430.0, 105.1 ps       426.6, 100.0 ps
Area                                       33,981 um2            33,479 um2
Stage time, peak memory                    5,548 s, 48.9 GB      6,224 s, 49.0 GB
========================================== ===================== ==================

Hold now holds on extracted wires at both corners, the route ends clean, and the M3 marker beside
the u_ingress SRAM pins is gone. The 26 slew pins are all scan-enable pins of clock gates: 18 of
them (worst ``u_rebuild/g_published[27].u_gate.g_x4.u_icg/SE``, 350.8 ps) hang on one net,
driven by ``wire25933``, a BUFx24 that the wire-length repair put part way along a long enable
net; it left 98 loads over 58 by 36 um and 119 fF on that buffer. The other 8 are u_window
bitmap gates at 320.0 to 321.2 ps, at FF only. The skew and insertion of the tree rose by 5.1 and 3.4 ps,
with every clock net routed again.

The threshold recovery (5_4_recover) kept 943 of its 1,000 single trials: 1,088 cells SL to L,
978 SL to R and 7,033 L to R; cell leakage at SS from 1.7506 to 1.5412 mW (12.0% less), setup
from +43.0 to +10.2 ps, hold and slew unchanged, SLVT 2.98% of cells. The own checks on the
final database (``make own-checks`` on commit 4159afe): scan_shift, reset_x, utilization
(44.71%), vt_share (2.98%) and idle_power (13.8% at SS, 4.9% at TT) passed; clock_skew failed
(105.1 ps skew, 430.0 ps insertion).

Scan-enable trial
-----------------

Run: ``make gds`` in a separate build folder with the flow of commit de0ef32, whose one change
against the margins run is in ``repair_on_wires``: the slew repair runs first with the scan
enable free and without the wire-length limit, and the wire-length repair runs after it with
the scan enable held, so that it passes over the enable nets. It ran beside the eighth sign-off
and was stopped after its routed repair (5_3_eco_route).

========================================== ===================== ==================
Figure                                     Scan-enable trial     Margins run
========================================== ===================== ==================
Slew repair                                87 buffers in 64 nets 125 buffers in 102
Wire-length repair                         38 buffers in 38 nets nets, both together
Hold repair                                936 buffers           936 buffers
Detailed route                             2 violations after    0 after 13
                                           20 iterations,        iterations,
                                           5,532 s               4,574 s
Setup at SS after the repair               +41.5 ps              +43.0 ps
Hold after the repair, SS / FF             +33.6 / +5.6 ps       +32.5 / +4.9 ps
Slew pins over 320 ps, SS and FF (flow)    26, worst 326.1 ps    26, worst 350.8 ps
Tree, SS: insertion, skew                  427.0, 103.9 ps       430.0, 105.1 ps
========================================== ===================== ==================

The enable net of the 18 worst pins was split as before the wire-length limit, and its pins
left the list. The 26 pins left are all scan-enable pins of the u_window outright bitmap clock
gates, at 320.1 to 326.1 ps, where the margins run had 8 of them at 320.0 to 321.2 ps: the slew
repair had judged their net under 256 ps on its global route, and the extraction came out at
least 27% over that. The route left an
M3 short between ``u_rebuild/_21159_`` and VDD at (93.33, 127.15) um and an M3 spacing marker
between ``ingress_write_data[203]`` and a VSS via pad at (109.43, 117.74) um, in the column of
via pads of the M5 VSS strap beside the u_ingress SRAM pins where the seventh run's marker was.
The route ran beside the sign-off and took 5,532 s.

With a short in the route and the remaining scan-enable pins further over, the trial does not
replace the margins run: commit de0ef32's change is taken back by the commit after it, so that
``make`` builds the signed-off database again. What it showed stands: the enable nets need a
repair that does not rest on their global-route estimate: in three runs their extracted slew
came out 15% to at least 37% over it.

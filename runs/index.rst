Runs
====

====================== ============ ========== =========== ======== ======== ===== ===========
Run                    Stage        WNS (ps)   TNS (ns)    Hold     Overflow DRC   Area (um2)
====================== ============ ========== =========== ======== ======== ===== ===========
first-synthesis        synthesis    not timed  not timed   -        -        -     30,400
placement              placed       -1,141     -462        -6.6 ps  -        -     32,560
retimed-placement      placed       -45.2      -0.316      -6.3 ps  -        -     31,431
retimed-placement      repaired     -1.7       -0.002      -6.3 ps  -        -     31,431
clock-tree             tree, hold   -18.0      -0.740      +9.7 ps  -        -     32,908
global-route           global route -145.6     -18.8       -15.6 ps 22       -     32,900
global-route (fix)     stopped      -          -           -        open     -     -
global-route (third)   global route -1.3       -0.003      +5.1 ps  0        -     32,924
signoff-probe          logic checks not timed   not timed   -        -        -     32,924
signoff-probe (bench)  gatesim      not timed   not timed   -        -        -     32,924
detail-route           stopped      -          -           -        0        39    32,924
detail-route (second)  routed, SS   +77.9 *    0.000 *     -32.2 *   0        23    32,924
signoff                routed, SS   -115.7     -10.54      -4.7 ps  0        23    32,924
eco (trial)            stopped      -          -           -        -        -     -
activity-gate-tree     tree, hold   -29.2      -0.42       +8.8 ps  -        -     32,824
activity-gate-tree     global route stopped    -           -        0        -     -
gate-tree (second)     tree, hold   -21.5      -           +9.1 ps  -        -     33,023
gate-tree (second)     global route -58.4      -           +3.9 ps  0        -     33,308
gate-tree (third)      global route -54.3      -           +7.0 ps  0        -     33,179
gated-route            tree, hold   -33.9      -           +8.3 ps  -        -     32,987
gated-route            global route -19.3      -           +1.3 ps  0        -     33,214
gated-route            routed, SS   +33.1      0.000       +20.6 ps 0        0     33,214
signoff (third)        routed, SS   +33.0      0.000       -9.5 ps  0        0     33,214
gated-route (eco)      routed, SS   +4.7       0.000       +5.5 ps  0        6     33,357
kit-eco (route)        routed, SS   -134.8     -2.444      -0.7 ps  0        4     33,371
kit-eco (speed-up)     routed, SS   +7.9       0.000       -0.7 ps  0        4     33,371
kit-eco (second)       routed, SS   -124.1     -1.626      +1.7 ps  0        0     33,379
kit-eco (second, fast) routed, SS   -42.7      -0.421      +1.7 ps  0        0     33,379
kit-eco (third)        stopped      -          -           -        -        947   -
kit-eco (fourth)       stopped      -          -           -        -        2980  -
kit-eco (fifth)        stopped      -          -           -        -        1936  -
spread-tree            tree, hold   -20.2      -0.613      +8.3 ps  -        -     33,034
spread-tree            global route -14.9      -0.094      +0.6 ps  0        -     33,297
spread-tree            routed, SS   +26.6      0.000       +15.1 ps 0        0     33,297
spread-tree (eco)      routed, SS   -254.2     -3.769      -21.1 ps 0        0     33,496
routed-repair          routed, SS   +18.3      0.000       -5.5 ps  0        1     33,479
repair (margins)       routed, SS   +43.0      0.000       +4.9 ps  0        0     33,981
scan-enable (probe)    placed       not timed  not timed   -        -        -     -
mend-layout            placed       -4.1       -0.105      +31.0 ps -        -     31,841
mend-layout            tree, hold   -25.9      -2.27       +9.2 ps  -        -     33,167
mend-layout            global route -73.2      -3.12       -10.3 ps 0        -     33,412
mend-layout            routed, SS   -37.9      -0.206      +12.0 ps 0        0     33,412
mend-layout (eco)      routed, SS   -17.8      -0.108      -6.5 ps  0        0     34,137
mend-layout (speed-up) routed, SS   +21.7      0.000       +0.2 ps  0        0     34,137
mend-layout (final)    routed, SS   +10.1      0.000       +0.2 ps  0        0     34,137
signoff (ninth)        routed, SS   +10.1      0.000       +0.2 ps  0        0     34,137
kit-eco (mend)         routed, SS   -61.9      -1.229      -11.1 ps 0        1     34,363
kit-eco (mend, fast)   routed, SS   -5.2       -0.005      -1.4 ps  0        1     34,363
kit-eco (mend, final)  routed, SS   -5.2       -0.005      -1.4 ps  0        1     34,363
signoff (tenth)        routed, SS   +10.0      0.000       -1.4 ps  0        1     34,363
tree-repair            stopped      -          -           -        -        -     -
tree-repair (second)   routed, SS   -61.1      -1.332      -39.1 ps 0        0     34,784
tree-repair (speed-up) stopped      -          -           -        -        -     -
tree-repair (third)    routed, SS   -9.4       -0.029      -22.4 ps 0        1     34,186
tree-repair (final)    routed, SS   +10.0      0.000       -15.6 ps 0        1     34,186
port-budgets           routed, SS   -9.4       -0.029      -22.4 ps 0        1     34,186
port-budgets (final)   routed, SS   +10.0      0.000       -5.2 ps  0        1     34,186
====================== ============ ========== =========== ======== ======== ===== ===========

Hold is at SS with ideal clocks before the clock tree, and the worse of SS and FF after it, except
in the detail-route rows and the first "routed, SS" rows of gated-route, spread-tree and
mend-layout, where the detailed-route stage timed SS only. The signoff row is the sign-off's timing
at SS with maximum RC (setup) and FF (hold); the others use the flow's nominal extraction or
estimates.

\* Timed with each net's pin load alone: the stage's extraction never reached the timer
(runs/detail-route.rst). The signoff row times the same database on its wires.

The kit-eco rows are timed on extraction with the kit update's derived rules (runs/kit-update.rst);
"second" is the second form of the ECO (commits 2f7ae04 and b0a95db), and "fast" its threshold
speed-up; "third" is the repair round on the second form's extraction (commit 326f363), whose
route was stopped in iteration 15 with 947 violations after iteration 14, and which saved no
database; "fourth" (commit 08b4cef, its cells kept out of the densest bins) was stopped with 2,980
violations after iteration 5, and "fifth" (commit e432bf7, only the select nets split) with 1,936
after iteration 7, neither with a database. The "mend" rows are the ECO of the committed flow on
the final database of the mended RTL's layout (commit a18dbbe): after its route, after the
threshold speed-up ("fast") and after the recovery, which is the post-ECO database.

The spread-tree rows are the rebuild from the tree stage with the added cells spread out of
dense bins (commit 0b09895); "eco" is its routed repair, after which setup and slew missed on a
few nets that the hold repair changed and whose new routes are several times longer
(runs/spread-tree.rst).

The routed-repair row is the same build's routed repair again with commit 2820646, which takes
the signal wires off and routes every net globally before the repair, and times the changed nets
on their global routes (runs/routed-repair.rst). The repair (margins) row is that repair with
the margins and the Steiner-tree hold estimate of commit 4159afe (runs/routed-repair.rst,
margins run); its final database, after the threshold recovery (setup +10.2 ps), is the one that
the eighth sign-off read (runs/signoff.rst).

The scan-enable probe is the placed database of the RTL before the mends, on which the shift
mode's timing of scan_en was first read (runs/scan-enable.rst). The mend-layout rows are the
layout of the RTL with the sequence-number and estimate mends, from an empty build folder with
the flow of 4159afe (runs/mend-layout.rst).

The tree-repair rows are the routed repair of that layout's detailed route with the leaf-net
split, the gate move and wires over 100 um buffered (runs/tree-repair.rst): the first start
stopped in legalization, the second ran through, and its threshold speed-up stopped on a fault
of the timer, so it has no final database. The third adds the trunk buffers, the repair's wire
model at 1.7 times the resistance and halfway buffers on nets over the slew limit (commit
3bbae0a); its final row is after the speed-up and recovery of commit f5770c7, hold at FF on the
recovery's reading of the database.

The port-budgets rows are the same layout's routed repair run again with a second route of the
short's net in its own session, then the speed-up, a hold repair in a new session and the
recovery, each timed with the port budgets picked on the extracted wires (runs/port-budgets.rst).
The first row's hold is the routed repair's own reading, with the budgets picked before any
wires; the final row's is the recovery's.

Each run has a record beside this table.

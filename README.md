# Giske-TAS

Giske-TAS is the trade-at-settlement implied book of one product complex of a futures trading
ASIC. It takes book deltas from the market-data decoder, keeps the outright, TAS and
calendar-spread ladders of 16 contract months in ten 64 x 256 SRAMs, rebuilds the synthetic
outright book of every month and the implied book of every adjacent calendar spread, and sends
each changed level to the trigger block. It is one flat ASAP7 block, `giske_tas`, clocked at
900 MHz with a 250 MHz AHB-Lite register port. The chip holds four copies.

![Routed design](runs/routed.png)

The picture is the final database of the current flow's run on the current RTL's layout, which
has not been signed off (runs/port-budgets.rst; routed repair on commit 3195d83, speed-up onward
on baf939c), drawn by `make picture` with flow/layout_picture.py: standard cells in grey from
their M1 shapes, the ten SRAMs outlined and named, and each signal pin as a red mark on the die's
edge.

## Targets and results

The table gives the last full sign-off of each build. The original build is the final database
of the current RTL's layout, signed off by `signoff run signoff/giske_tas.toml -j 12 --record`
on commit a18dbbe (runs/signoff.rst, ninth run), with its own checks from `make own-checks` on
the same database. The post-ECO build is the database that `make kit_eco` built from it, signed
off by `signoff run signoff/giske_tas_eco.toml -j 12 --record` on the files of commit 781eee0
(tenth run), with its own checks on the same database. A row that names another run says so.

Neither database is in the build folder now. The flow has since changed from the routed repair
on. The repair splits long leaf nets, moves late leaf gates ahead of their delay buffers,
buffers the trunk root, and buffers slow nets on a wire model of 1.7 times the mean resistance
and again halfway where their global route is still over the slew limit (runs/tree-repair.rst).
The nets of any route violation are routed again in the repair's own session. The speed-up trims
the clk spread by threshold steps on clock cells, the stages after the repair pick the port
budgets on the extracted wires, and a hold repair runs in a new session after the speed-up
(runs/port-budgets.rst). The run of that flow from the current layout's detailed route (routed repair on
commit 3195d83, speed-up onward on baf939c) wrote the final database that the build folder now
holds. On the flow's own extraction it has setup +10.0 ps at SS and hold +4.5 ps at SS and
-5.2 ps at FF, with 14 scan inputs missing hold at FF, and the own clock_skew check reads skew
75.4 ps and insertion delay 422.0 ps over 18,224 sinks. Its route keeps one M3 short between
u_rebuild/_25484_ and a VDD via stack beside the net's load pin, which the second route left
in place. It has not been signed off, and the kit-update ECO has not been run on it, so the
table and signoff/pending keep the ninth and tenth runs' figures.

| Target | Limit | Original build (a18dbbe) | Post-ECO build (781eee0) |
|---|---|---|---|
| Delta throughput, rebuild, latency | 2, 96, 22 cycles | interval 2, rebuild 72, latency 22 cycles (an estimate whose only change is in the fourth task it marks); first delta after idle woken in 2 (sign-off bench, ninth run) | passed: interval 2, rebuild 72, latency 22 cycles (sign-off bench, tenth run) |
| Line and branch coverage | 90% | 100% lines, 99.4% branches (sign-off coverage, ninth run) | 100% lines, 99.35% branches (tenth run) |
| Mutants caught | 85% all, 70% control | 96.7% all, 95.0% control, two survivors (below; sign-off mutants, ninth run) | 96.7% all, 95.0% control (tenth run) |
| Size | about 50,000 instances, ceiling 150,000 | 106,902 synthesized cells, 52.46% of the core with the macros (ORFS synthesis and floorplan of 1ff765e) | passed, the same synthesized netlist (tenth run) |
| Outline | die 57,831 to 57,832 um2 | 313.146 x 184.680 um, 57,831.8 um2 (floorplan stage, 8c8857a) | kept (sign-off frozen) |
| clk 900 MHz, HCLK 250 MHz | slack >= 0 | setup +10.1 ps at SS; hold +0.2 ps at FF; met | setup +10.0 ps at SS; hold -1.4 ps at FF on 2 scan inputs; not met |
| Slew | 320 ps | 12 pins over at SS, 10 at TT and FF, worst 387.6 ps at SS, all in u_ingress; not met | 45 pins over at SS and TT, 48 at FF, worst 416.9 ps at FF; not met |
| Clock-pin slew | 60 ps at TT | 22 of 18,301 pins over, worst 82.2 ps; not met | 24 of 18,301 pins over, worst 90.2 ps; not met |
| Skew, insertion delay | 80 ps, 350 ps at SS | 116.9 ps and 429.0 ps over 18,224 sinks (own clock_skew); not met | 115.9 ps and 436.8 ps over 18,224 sinks (own clock_skew); not met |
| SLVT share | 25% of cells | 3.11% (own vt_share) | 3.12% (own vt_share) |
| Idle power | 15% of full load | 13.8% at SS, 4.8% at TT (own idle_power); met | 13.8% at SS, 4.8% at TT (own idle_power); met |
| Static IR drop | 2.5% per rail | 0.66% VDD, 0.57% VSS; met | 0.68% VDD, 0.59% VSS; met |
| DRC | no marker | clean on the judged rules | clean on the judged rules |
| LVS, routing | no open or short | LVS: no short; routing: no marker, open or short; met | LVS: no short; routing: 1 M3 spacing marker at an SRAM pin, no open or short; not met |
| scan_en switching | 4,000 ps on both clocks at the shift rate | timed in the shift mode: 19,056 loads, the last 3,366.6 ps after the port, worst slack +2,407.0 ps (own scan_enable on the final database's extracted wires); the sign-off's crossing item is a 'tool:' row | timed in the shift mode: 19,056 loads, the last 3,406.8 ps after the port, worst slack +2,391.7 ps (own scan_enable); the crossing item is a 'tool:' row |
| Kit update | no banned cell, layout frozen | 30 banned dummy loads (21 CKINVDCx5p33 and 9 CKINVDCx6p67, all RVT; own banned_cells on the final database), which the kit-update ECO swaps | none left (own banned_cells); 10 macros and 129,042 supply shapes unchanged (own frozen_layout, sign-off frozen); views match the netlist and the block's timing (own views, sign-off rebuilt) |

Changed instances in the post-ECO build's kit-update ECO, from the stage's repair reports against
the original build's final database: the 30 banned cells swapped for like inverters; 454 slew and
long-wire buffers, 89 setup buffers and 276 hold buffers; 1,058 cells resized by the setup repair
(1,008 threshold swaps) and 63 clock gates swapped to SLVT; none of the old cells moved. The
stage's own count reads 2,232 instances added, none removed and 1,100 resized; the difference
from the 819 buffers reported was not traced. Every signal net was routed again. Then 707 cells
went to SLVT and 13 clock buffers took 22 threshold steps in the speed-up, and the recovery kept
2,539 threshold swaps down.

The block is not signed off, and release 1.0 is not tagged. The original build's sign-off ends
in SIGNOFF OPEN (ninth run: 25 passed; open: clocks, electrical, constrained), with every miss
under its row in signoff/pending: 10 to 12 pins in u_ingress up to 67.6 ps over the slew limit,
one of them put over by the threshold recovery; 22 clock pins up to 22.2 ps over 60 ps at TT; the
'tool:' row of the shift mode's scan-enable crossings; and, in the own checks, the tree's skew
and insertion. The post-ECO build's sign-off (tenth run) ended in SIGNOFF FAIL
(25 passed; failed: slack, constrained; open: routing, clocks, electrical): it failed on two rows
that the pending list lacked or held wrongly (hold at FF in func, where setup had the row; the
'tool:' crossing row of the kit-update build), which the list now has; a slack-only run on the
corrected list ended open. Its misses: hold -1.4 ps at FF on 2 scan inputs, 45 to 48 slew pins,
24 clock pins up to 90.2 ps at TT, one route marker, and, in the own checks, the skew and
insertion.

Where the three-attempt rule stands: the tree's skew and insertion missed on three recorded
trunk variants and on the routed designs built from them (runs/activity-gate-tree.rst,
runs/gated-route.rst, runs/routed-repair.rst). The kit-update ECO's repair has been tried in six
forms: new nets timed on their pins alone, on the placement estimate, a second round on the
routed extraction in three variants (each stopped in its route), and, on the current layout's
final database, the committed stages, which take the routed repair's global route of every net
with the changed nets timed on it (runs/kit-update.rst, ECO on the mended layout). None met
setup, slew and a clean route together: the sixth left setup -5.2 ps at SS, hold -1.4 ps at FF,
48 slew pins and one route marker on the stage's own timing. The repair of the tree on routed
wires has been run three times (runs/tree-repair.rst, runs/port-budgets.rst): the first made no
final database, and the second and third met the skew but not hold, and left one route short.

Hand-off views of the post-ECO database are written by `make views` (GDS, netlist, LEF abstract,
Liberty at SS, TT and FF, SPEF, stand-alone SDC); the abstract and the three models are
committed under views/ and compared by the kit-update sign-off. doc/integration.rst gives the
clock latencies, port budgets, resets, scan and supply rules that the top needs.

Two mutants survive the bench, both in logic that changes no output: a bit of the emitter's
comparison against the second row-queue entry, which can only delay a book read by a cycle once the
queue has emptied (rtl/tas_emitter.sv, the pending-read candidate), and the reset term of the
UNDERFLOWS counter's clock-gate enable, which leaves the gate open but the register unchanged
(rtl/tas_regs.sv).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, with the SRAM, clock-gate and synchronizer wrappers |
| tb/ | Self-checking testbench, reference model and the SRAM's behavioural model |
| doc/ | Specification, interface guide, integration guide and design review |
| constraints/ | func and shift constraints |
| flow/ | ORFS synthesis settings and the project's own OpenROAD stages |
| signoff/ | Sign-off configuration, the locked limits and the pending list |
| scripts/ | The project's own checks (scan shift, four-state reset, utilization, skew and insertion, SLVT share, idle power, scan enable timing, banned cells, frozen layout, views) and the kit-update derivation |
| runs/ | Run table and run records |
| tests/cases/ | Bad inputs that the project's own checks are seen to fail on |
| views/ | Hand-off abstract and timing models of the post-ECO database, generated by flow/views.tcl |

## Tools

The project needs the `signoff` command, which is the project's sign-off, with OpenROAD,
OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with read_slang, Verilator 5 and the ASAP7 kit
(`PDK_ROOT`). Only a `signoff run` that ends in SIGNOFF PASS signs the block off.

One item of the command cannot serve this design and stays open in signoff/pending as a 'tool:'
row, in the full and the early run. scan_en carries a budget on each clock in the shift mode, and
each load is timed from its own clock's budget, with false paths from one clock's budget to the
other clock's loads. The crossing check counts those as crossings without a bound, and no bound
within one clk period can hold a path that starts 4,000 ps after its edge. The own check
scripts/scan_enable.tcl stands in for it: every load of scan_en must be timed from the port in the
shift mode, with slack (runs/scan-enable.rst).

## Use

Test command: `make ci`

It runs `signoff run signoff/giske_tas.toml --only lock,design,bench,coverage,mutants` beside the
flow from synthesis through detailed placement with its floorplan and scan check and the scan
enable check in the shift mode, and then
`signoff run --early` on the placed database. `.ci/run` calls it. In this run global placement is
not timing-driven (GPL_TIMING_DRIVEN=0), which saves about 35 minutes and leaves the checks of
constraints, macros, supplies, floorplan and scan unchanged. A clean clone of commit 190b4fe, run by `.ci/run` with an empty HOME beside the flow's hold repair and recovery stages, passed in 18 min 50 s.

| Command | What it does |
|---|---|
| `make synth` | ORFS synthesis at the slow corner |
| `make place` | Floorplan, power grid, scan swap, global placement, scan stitching, detailed placement |
| `make repair` | Setup repair at SS after placement, with SLVT offered to the repair only |
| `make cts` | Clock tree (activity gate at the core centre, designed trunk, leaf trees, balancing, added cells spread out of dense bins), setup repair with propagated clocks, hold repair at FF |
| `make groute` | Global routing with the clock on M4 to M7, repair of slew, setup and hold on the routed wires, antenna repair |
| `make route` | Detailed routing on M2 to M7, with M1 for pin access |
| `make eco` | Repair on the routed database's extracted wires: leaf nets of the tree whose flops span over 45 um split in two, leaf gates over 25 ps later than the mean moved ahead of their delay buffers, a buffer halfway from the activity gate to each trunk branch (flow/clock_repair.tcl), then ports, slew at a 20% margin, with the repair's wire model at 1.7 times the mean resistance of M2 to M7, and wires over 150 um, then up to two rounds of a buffer halfway along each net still over its slew limit on its global route, setup, and hold at 20 ps with its changed nets on their Steiner trees, with the signal wires taken off, every net routed globally and the changed nets timed on their global routes; incremental global routing of the changed nets and a detailed route of every signal net from its guides to iteration 19, then a second route of the nets of any violation left, in the same session (5_3_eco_route); a threshold speed-up of failing setup paths and slew drivers, a threshold step up on failing hold paths, threshold steps on clock cells for hold and threshold steps on clock cells that trim the spread of clk, none on the clock cells of the port budgets' reference register, with no wire changed (5_4_speed, flow/speed.tcl); in a new session, with the port budgets read on the extracted wires (flow/budgets.tcl), the same hold steps on what still misses, with the spread of clk held within the larger of its value and 79 ps (5_4_hold, flow/hold_fix.tcl); then leakage recovery by threshold swaps on paths with slack (5_4_recover, flow/recover.tcl) |
| `make correlation` | Wire capacitance of sample nets on the global-route estimate against extraction of the routed database |
| `make final` | Fill, final checks, final database, DEF and netlist |
| `make gds` | GDS streamed by KLayout |
| `make kit_update` | Banned cells, layer RC and OpenRCX rules of the kit update, derived from the installed kit into build/giske_tas/kit_update |
| `make kit_eco` | Kit-update ECO on the final database: banned cells swapped, the leaf-net split and delay-buffer move of the routed repair, every net routed globally on the database without its signal wires, repairs on the updated wire capacitance with the changed nets on their global routes, up to two rounds of a buffer halfway along each net still over its slew limit, every signal net routed again from its guides, with a second route of any violations' nets in the same session (7_kit_eco_route), threshold speed-up of failing paths and slew drivers, threshold steps for hold and the trim of clk (7_kit_eco_speed), the hold steps again in a new session on budgets read on the extracted wires (7_kit_eco_hold), then leakage recovery (7_kit_eco) |
| `make kit_fix` | Trial stages beside the post-ECO chain: a repair round on the sped-up ECO database's extraction that first splits the nets over the slew limit on their routed wires, with its own route (7_kit_fix_route), then a threshold speed-up (7_kit_fix_speed); its three runs, at commits 326f363, 08b4cef and e432bf7, were stopped in the route (runs/kit-update.rst, third to fifth forms); neither `make signoff` nor CI runs it |
| `make kit_gds` | GDS of the post-ECO database |
| `make views` | Hand-off views of the post-ECO database in build/giske_tas/views: GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, stand-alone SDC |
| `make views-commit` | The views above, with the abstract and the timing models copied to views/ for committing |
| `make signoff` | Everything above, then the full `signoff run` and own checks of the original build, and the same for the kit-update build (options in SIGNOFF_FLAGS, -j 12 by default) |
| `make own-checks` | Scan shift, four-state reset, utilization, skew and insertion, SLVT share, idle power, scan enable timing on FINAL_DB; with CHECKS="$(ECO_CHECKS)" also banned cells, frozen layout and views |
| `make own-cases` | Each own check on its bad input in tests/cases, which it must fail |
| `make check_floorplan` | Utilization, keep-outs, pin sides, macro orientation by row, chains, layers |
| `make check_placed_scan_enable` | Scan enable timing in the shift mode on the placed design |
| `make picture` | Layout picture of the routed design |

Each stage writes its database under build/giske_tas/ and runs again only when the content of its
inputs changes. build/ may be a link to a cache folder.

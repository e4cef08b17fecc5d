# Giske-TAS

Giske-TAS is the trade-at-settlement implied book of one product complex of a futures trading
ASIC. It takes book deltas from the market-data decoder, keeps the outright, TAS and
calendar-spread ladders of 16 contract months in ten 64 x 256 SRAMs, rebuilds the synthetic
outright book of every month and the implied book of every adjacent calendar spread, and sends
each changed level to the trigger block. It is one flat ASAP7 block, `giske_tas`, clocked at
900 MHz with a 250 MHz AHB-Lite register port. The chip holds four copies.

![Routed design](runs/routed.png)

The picture is the placed design of the run in runs/retimed-placement.rst (RTL of commit 7f6a7fa),
drawn by `make picture` with flow/layout_picture.py.

## Targets and results

The last full sign-off ran on commit c2232db. Since then the RTL gained an activity gate at the
root of the clk tree and per-slice copies of the window's lookup selects, the outline was frozen
from the specification's figures, and the power grid, the tree and the wire estimates changed.
That design has run through the tree and the global route only, so its figures are estimates
until it is routed and signed off again. Each row names the run and commit of its figure.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Delta throughput | one every 2 cycles | 2.000 cycles | sign-off bench, workload run, 10a2b77 |
| Full rebuild | 96 cycles | 72 cycles | sign-off bench, rebuild run, 10a2b77 |
| Delta to first update | 22 cycles | 20 cycles (worst, next-spread case) | sign-off bench, latency run, 10a2b77 |
| Line and branch coverage | 90% | 100% lines, 99.3% branches | sign-off coverage, 10a2b77 |
| Mutants caught | 85% all, 70% control | 96.7%, 95.0% (two survivors, below) | sign-off mutants, 10a2b77 |
| Size | about 50,000 instances, sign-off ceiling 150,000 | 106,311 synthesized cells at depth 6 | ORFS synthesis, 8c8857a |
| Outline | die 57,831 to 57,832 um2 | 313.146 x 184.680 um, 57,831.8 um2, cells at 52.34% of the core | floorplan stage, 8c8857a |
| clk 900 MHz, HCLK 250 MHz after routing | slack >= 0 | last sign-off at SS with maximum RC: setup -115.7 ps, hold -4.7 ps at FF; not met. New design: -54.3 ps at SS and +7.0 ps at FF on the global-route estimate, not routed | runs/signoff.rst, c2232db; runs/activity-gate-tree.rst, a6a70e0 |
| Skew, insertion delay | 80 ps, 350 ps | last sign-off 123.2 ps and 395.1 ps on extracted wires; new tree 53.1 ps and 375.2 ps at SS on the tree stage's estimate (81.6 ps and 415.8 ps on the global route's), not met | runs/signoff.rst, c2232db; runs/activity-gate-tree.rst, a6a70e0 |
| SLVT share | 25% of cells | 4.6% after the tree | runs/activity-gate-tree.rst, 4b84fe1 |
| Idle power | 15% of full load | 14.3% at SS, 4.5% at TT on the tree database with the gate (placement estimates), too little margin for the ECO; 32.7% at SS before the gate | runs/activity-gate-tree.rst, 4b84fe1; runs/signoff.rst, c2232db |
| Static IR drop | 2.5% per rail | last sign-off 3.62% VDD, 3.92% VSS at the SRAM pins; about 0.6% with the new grid in an own analysis of the placed design, not the sign-off's | runs/signoff.rst, c2232db; 337b7bf |
| Kit-update ECO | no banned cells, targets met | not started | open |

The block is not signed off. The RTL froze at commit 7f6a7fa and changed once since, at
8c8857a, with the idle-power report and the sign-off's worst setup path as its reasons. The
outline is frozen at the specification's die of 313.146 x 184.680 um, and the floorplan stops
when the cells need more than the starting utilization. The last complete pass, of commit
c2232db, was routed to GDS (detailed routing stopped at its limit of 20 iterations with 23
violations left, runs/detail-route.rst), wrote every view, and ran one `make signoff` of every
check in both modes at every corner: SIGNOFF OPEN, 22 checks pass, and every item of the six
that fail stands in signoff/pending (runs/signoff.rst). Those rows still carry that run's
figures. The changes since aim at its misses: the activity gate at idle power, the selects at
the worst setup path, the grid at the drop and at the M6 and V7 rule markers of the supply via
stacks, port buffers after placement at the 62 unbuffered ports, wire estimates scaled to
extraction at the slew and hold misses that the repairs did not see, and the tree at skew and
insertion. Which of these hold must be shown by the next routed run and sign-off.

`make eco` repairs ports, slew, setup and hold on the routed database's extracted wires and
routes the changed nets, now at 4 threads. On the last routed database its router, started in a
new session, worked over the whole die and ran out of memory at 8 threads, so no repaired
database exists yet and `make final` does not read the stage (runs/eco.rst).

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
| doc/ | Specification, interface guide and design review |
| constraints/ | func and shift constraints |
| flow/ | ORFS synthesis settings and the project's own OpenROAD stages |
| signoff/ | Sign-off configuration, the locked limits and the pending list |
| scripts/ | The project's own checks: scan shift, four-state reset, utilization, skew and insertion, SLVT share, idle power |
| runs/ | Run table and run records |
| tests/cases/ | Bad inputs that the project's own checks are seen to fail on |

## Tools

The project needs the `signoff` command, which is the project's sign-off, with OpenROAD,
OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with read_slang, Verilator 5 and the ASAP7 kit
(`PDK_ROOT`). Only a `signoff run` that ends in SIGNOFF PASS signs the block off.

## Use

Test command: `make ci`

It runs `signoff run signoff/giske_tas.toml --only lock,design,bench,coverage,mutants` beside the
flow from synthesis through detailed placement with its floorplan and scan check, and then
`signoff run --early` on the placed database. `.ci/run` calls it. In this run global placement is
not timing-driven (GPL_TIMING_DRIVEN=0), which saves about 35 minutes and leaves the checks of
constraints, macros, supplies, floorplan and scan unchanged. A clean clone of commit 0f158fe, run by `.ci/run` with an empty HOME, passed in 13 min 27 s on 15 cores.

| Command | What it does |
|---|---|
| `make synth` | ORFS synthesis at the slow corner |
| `make place` | Floorplan, power grid, scan swap, global placement, scan stitching, detailed placement |
| `make repair` | Setup repair at SS after placement, with SLVT offered to the repair only |
| `make cts` | Clock tree (activity gate at the core centre, designed trunk, leaf trees, balancing), setup repair with propagated clocks, hold repair at FF |
| `make groute` | Global routing with the clock on M4 to M7, repair of slew, setup and hold on the routed wires, antenna repair |
| `make route` | Detailed routing on M2 to M7, with M1 for pin access |
| `make eco` | Repair on the routed database's extracted wires (ports, slew, setup, hold), routing of the changed nets, and leakage recovery by threshold swaps on paths with slack |
| `make correlation` | Wire capacitance of sample nets on the global-route estimate against extraction of the routed database |
| `make final` | Fill, final checks, final database, DEF and netlist |
| `make gds` | GDS streamed by KLayout |
| `make kit_update` | Banned cells, layer RC and OpenRCX rules of the kit update, derived from the installed kit into build/giske_tas/kit_update |
| `make kit_eco` | Kit-update ECO on the final database: banned cells swapped, repairs on the updated wire capacitance, changed nets routed again |
| `make kit_gds` | GDS of the post-ECO database |
| `make views` | Hand-off views of the post-ECO database in build/giske_tas/views: GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, stand-alone SDC |
| `make signoff` | Everything above, then the full `signoff run` and own checks of the original build, and the same for the kit-update build (options in SIGNOFF_FLAGS, -j 12 by default) |
| `make own-checks` | Scan shift, four-state reset, utilization, skew and insertion, SLVT share, idle power on FINAL_DB; with CHECKS="$(ECO_CHECKS)" also banned cells, frozen layout and views |
| `make own-cases` | Each own check on its bad input in tests/cases, which it must fail |
| `make check_floorplan` | Utilization, keep-outs, pin sides, macro orientation by row, chains, layers |
| `make picture` | Layout picture of the placed design |

Each stage writes its database under build/giske_tas/ and runs again only when the content of its
inputs changes. build/ may be a link to a cache folder.

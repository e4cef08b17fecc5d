# Giske-TAS

Giske-TAS is the trade-at-settlement implied book of one product complex of a futures trading
ASIC. It takes book deltas from the market-data decoder, keeps the outright, TAS and
calendar-spread ladders of 16 contract months in ten 64 x 256 SRAMs, rebuilds the synthetic
outright book of every month and the implied book of every adjacent calendar spread, and sends
each changed level to the trigger block. It is one flat ASAP7 block, `giske_tas`, clocked at
900 MHz with a 250 MHz AHB-Lite register port. The chip holds four copies.

![Placed design](runs/placed.png)

The picture is the placed design of the run in runs/retimed-placement.rst (RTL of commit 7f6a7fa),
drawn by `make picture` with flow/layout_picture.py.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Delta throughput | one every 2 cycles | 2.000 cycles | sign-off bench, workload run, 08249c8 |
| Full rebuild | 96 cycles | 72 cycles | sign-off bench, rebuild run, 08249c8 |
| Delta to first update | 22 cycles | 20 cycles (worst, next-spread case) | sign-off bench, latency run, 08249c8 |
| Line and branch coverage | 90% | 100% lines, 99.3% branches | sign-off coverage, ef7a92f |
| Mutants caught | 85% all, 70% control | 96.7%, 95.0% (two survivors, below) | sign-off mutants, ef7a92f |
| Size | about 50,000 instances, sign-off ceiling 150,000 | 104,646 synthesized cells at depth 6 | runs/retimed-placement.rst, 7f6a7fa |
| Placed setup slack at SS, func | within 5% of the period (-55 ps) | -45 ps placed, -1.7 ps after placement repair | runs/retimed-placement.rst, 7f6a7fa |
| clk 900 MHz, HCLK 250 MHz after routing | slack >= 0 | -1.3 ps setup, +5.1 ps hold on global-route wires (estimate); detailed routing stopped at 39 violations, not extracted | runs/global-route.rst d127f69, runs/detail-route.rst |
| Skew, insertion delay | 80 ps, 350 ps | 59 ps skew, 355 ps insertion at SS after hold repair, not routed; insertion not met | runs/clock-tree.rst, f0fec51 |
| SLVT share | 25% of cells | 4.6% after the clock tree and hold repair | runs/clock-tree.rst, f0fec51 |
| Idle power | 15% of full load | 32.1% at SS, 22.5% at TT with the clock tree, not met (5.3% and 2.9% placed with ideal clocks) | runs/clock-tree.rst, 7144901 |
| Static IR drop | 2.5% per rail | not measured yet | open |
| Kit-update ECO | no banned cells, targets met | not started | open |

The block is not signed off. The RTL is frozen at commit 7f6a7fa, and from there on an RTL
change needs a reason from a report, a review or a failing test. The retimed RTL meets the 5% bar at
placement, and global routing has no overflow with setup and hold nearly met on the routed
wires. Detailed routing converged to 39 violations in 16 iterations (4 h 50 min at 8 threads)
and was stopped before it wrote a database, so the GDS, the hand-off views and the full `signoff
run` are still open. The clock tree misses the insertion limit by 5 ps, and idle power with the
tree is twice its limit because the ungated trunk runs in idle. The logic sign-off checks (size,
structure, crossings, equivalence, RTL match and gate-level simulation) pass on the
global-route database (runs/signoff-probe.rst). This is a flat block, so no flat timing across a
hierarchy applies. The own checks that miss their targets stand in signoff/pending with their
figures; the full `signoff run` has not run yet, so its misses are not listed there.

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
constraints, macros, supplies, floorplan and scan unchanged. A clean run of commit 7144901 passed in 24 minutes on 15 cores (synthesis 10, the source checks beside the flow, early sign-off 3).

| Command | What it does |
|---|---|
| `make synth` | ORFS synthesis at the slow corner |
| `make place` | Floorplan, power grid, scan swap, global placement, scan stitching, detailed placement |
| `make repair` | Setup repair at SS after placement, with SLVT offered to the repair only |
| `make cts` | Clock tree, setup repair with propagated clocks, hold repair at FF |
| `make groute` | Global routing with the clock on M4 to M7, repair of slew, setup and hold on the routed wires, antenna repair |
| `make route` | Detailed routing on M2 to M7, with M1 for pin access |
| `make final` | Fill, final checks, final database, DEF and netlist |
| `make gds` | GDS streamed by KLayout |
| `make views` | Hand-off views in build/giske_tas/views: GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC |
| `make signoff` | Everything above, then the full `signoff run` and the project's own checks |
| `make own-checks` | Scan shift, four-state reset, utilization, skew and insertion, SLVT share, idle power on FINAL_DB |
| `make own-cases` | Each own check on its bad input in tests/cases, which it must fail |
| `make check_floorplan` | Utilization, keep-outs, pin sides, macro orientation by row, chains, layers |
| `make picture` | Layout picture of the placed design |

Each stage writes its database under build/giske_tas/ and runs again only when the content of its
inputs changes. build/ may be a link to a cache folder.

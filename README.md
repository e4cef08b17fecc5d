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
| clk 900 MHz, HCLK 250 MHz after routing | slack >= 0 | sign-off at SS with maximum RC: setup -115.7 ps (389 endpoints); hold -4.7 ps at FF (12 scan inputs); not met | runs/signoff.rst, c2232db |
| Skew, insertion delay | 80 ps, 350 ps | 123.2 ps skew, 395.1 ps insertion at SS on extracted wires; not met (tree too deep, SRAM clock pins early) | runs/signoff.rst, c2232db |
| SLVT share | 25% of cells | 4.67% on the final database | runs/signoff.rst, c2232db |
| Idle power | 15% of full load | 32.7% at SS, 23.6% at TT on extracted wires, not met (5.3% and 2.9% placed with ideal clocks) | runs/signoff.rst, c2232db |
| Static IR drop | 2.5% per rail | 3.62% VDD, 3.92% VSS at the SRAM pins, not met | runs/signoff.rst, c2232db |
| Kit-update ECO | no banned cells, targets met | not started | open |

The block is not signed off. The RTL is frozen at commit 7f6a7fa, and from there on an RTL
change needs a reason from a report, a review or a failing test. The design is routed to GDS:
detailed routing stopped at its limit of 20 iterations with 23 violations left, on M2 to M4
(runs/detail-route.rst), and `make views` wrote the GDS, LEF abstract, Liberty at SS, TT and FF,
netlist, SPEF and SDC. One `make signoff` of commit c2232db ran every check of `signoff run`
in both modes at every corner and ended in SIGNOFF OPEN: 22 checks pass, and every item of the
six that fail stands in signoff/pending (runs/signoff.rst). Function, goals, size, structure,
crossings, equivalence, RTL match, placement, grid, macros, power, parasitics and corners pass.
Setup misses at SS with maximum RC, hold misses by 4.7 ps at FF on scan inputs, slew and port
buffering miss, static drop is 3.6 to 3.9% against 2.5%, and the routing check and LVS find
the router's 23 violations, six shorts among them, beside the SRAM pins that u_ingress reads. DRC finds two rules broken at the supply straps' via stacks. Each miss
stands in signoff/pending with its figure, as do the own
checks that miss: clock skew and insertion delay (123.2 ps and 395.1 ps) and idle power. This is a
flat block, so no flat timing across a hierarchy applies.

`make eco` repairs ports, slew, setup and hold on the routed database's extracted wires, but the
router, started on the routed database in a new session, works over the whole die and ran out of
memory, so no repaired database exists and `make final` does not read the stage
(runs/eco.rst).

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
| `make eco` | Repair on the routed database's extracted wires (ports, slew, setup, hold) and routing of the changed nets; not yet read by `make final` (runs/eco.rst) |
| `make final` | Fill, final checks, final database, DEF and netlist |
| `make gds` | GDS streamed by KLayout |
| `make views` | Hand-off views in build/giske_tas/views: GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC |
| `make signoff` | Everything above, then the full `signoff run` (options in SIGNOFF_FLAGS, -j 12 by default) and the project's own checks |
| `make own-checks` | Scan shift, four-state reset, utilization, skew and insertion, SLVT share, idle power on FINAL_DB |
| `make own-cases` | Each own check on its bad input in tests/cases, which it must fail |
| `make check_floorplan` | Utilization, keep-outs, pin sides, macro orientation by row, chains, layers |
| `make picture` | Layout picture of the placed design |

Each stage writes its database under build/giske_tas/ and runs again only when the content of its
inputs changes. build/ may be a link to a cache folder.

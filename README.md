# Giske-TAS

Giske-TAS is the trade-at-settlement implied book of one product complex of a futures trading
ASIC. It takes book deltas from the market-data decoder, keeps the outright, TAS and
calendar-spread ladders of 16 contract months in ten 64 x 256 SRAMs, rebuilds the synthetic
outright book of every month and the implied book of every adjacent calendar spread, and sends
each changed level to the trigger block. It is one flat ASAP7 block, `giske_tas`, clocked at
900 MHz with a 250 MHz AHB-Lite register port. The chip holds four copies.

![Routed design](runs/routed.png)

The picture is the final database of the gated design after the routed repair
(runs/gated-route.rst, final stage of commit 7b0ab73), drawn by `make picture` with flow/layout_picture.py: standard cells in grey
from their M1 shapes, the ten SRAMs outlined and named, and each signal pin as a red mark on
the die's edge.

## Targets and results

The figures come from one `signoff run signoff/giske_tas.toml -j 10 --record` of the final
database of commit a59ecf0 (runs/signoff.rst, third run), and from the project's own checks on
the same database, unless a row names another run.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Delta throughput, rebuild, latency | 2, 96, 22 cycles | interval 2, rebuild 72, latency 20 cycles; first delta after idle woken in 2 | sign-off bench, a59ecf0 |
| Line and branch coverage | 90% | 100% lines, 99.3% branches | sign-off coverage, a59ecf0 |
| Mutants caught | 85% all, 70% control | 96.7% all, 95.0% control (two survivors, below) | sign-off mutants, a59ecf0 |
| Size | about 50,000 instances, sign-off ceiling 150,000 | 106,311 synthesized cells at depth 6 | ORFS synthesis, 8c8857a |
| Outline | die 57,831 to 57,832 um2 | 313.146 x 184.680 um, 57,831.8 um2, cells at 52.34% of the core at the start | floorplan stage, 8c8857a |
| clk 900 MHz, HCLK 250 MHz after routing | slack >= 0 | setup +33.0 ps at SS with maximum RC, met; hold -9.5 ps at FF on 3 scan_in paths, not met | sign-off slack, a59ecf0 |
| Slew | 320 ps | 50 pins over at SS, worst 347.4 ps; not met | sign-off electrical, a59ecf0 |
| Clock-pin slew | 60 ps at TT | 8 of 18,217 pins over, worst 98.3 ps; not met | sign-off clocks, a59ecf0 |
| Skew, insertion delay | 80 ps, 350 ps at SS | 94.1 ps and 413.7 ps over 18,140 sinks on extracted wires; not met | own clock_skew, a59ecf0 |
| SLVT share | 25% of cells | 4.60% | own vt_share, a59ecf0 |
| Idle power | 15% of full load | 14.1% at SS, 4.6% at TT, leakage 80% of idle at SS; met with little margin | own idle_power, a59ecf0 |
| Static IR drop | 2.5% per rail | 0.52% VDD, 0.57% VSS, worst at the TAS SRAM pins; met | sign-off ir, a59ecf0 |
| DRC, routing | no marker, no open or short | DRC clean on the judged rules (the supply via stacks' M6.W.2 and V7.M7.EN.1 markers are gone); routing with no violation, open or short | sign-off drc and routing, a59ecf0 |
| Kit-update ECO | no banned cells, targets met | 48 banned dummy loads found in the final netlist and swapped in a trial; setup at SS +6.6 ps under the new capacitance before repair; the ECO has not run end to end, so there is no post-ECO database (its reroute form ran in the routed repair of 7b0ab73) | runs/kit-update.rst, a59ecf0 |

The block is not signed off. The sign-off ended in SIGNOFF FAIL: 21 checks pass; slack, electrical and clocks fail on open items, and routing, ir, drc and lvs failed only because the pending list still held rows of the earlier run under which nothing fails now. Those rows are removed, and every item that fails stands in signoff/pending with its figure. The clock-pin slew rows are new, so a rerun with this list should end in SIGNOFF OPEN; it has not been run. Against the last full pass of c2232db, setup at SS went from
-115.7 ps to met, the static drop from 3.62% and 3.92% to within 2.5%, the 62 unbuffered ports
to none, the router's 23 violations and 6 shorts to none, and idle power from 32.7% to 14.1% at
SS. What stands open is a hold miss of 9.5 ps at FF on three scan input paths, 50 pins over the
slew limit, the clock tree's insertion delay and skew and 8 clock pins over 60 ps of slew, and
the whole kit-update ECO.

The routed repair stage (`make eco`) now takes every signal wire off after its repair and routes
again from the guides, and the final database is built from it. On commit 7b0ab73 it added
1,928 hold buffers at a 12 ps margin and 11 slew buffers, and its router ended after 20
iterations in 1 h 45 min with 6 violations, five of them beside the SRAM pins that u_ingress
reads. On its own extraction the flow then read setup +4.7 ps at SS, hold +27.0 ps at SS and
+5.5 ps at FF, and one pin at 322.9 ps of slew; threshold recovery then cut the cells' leakage
at SS by 10.1% (runs/gated-route.rst). The own checks on it pass except clock_skew (93.1 ps
and 412.8 ps), with idle power at 13.5% at SS and 4.5% at TT. This final database has not been through the sign-off:
the figures in the table above are those of a59ecf0, whose final database was built from the
routed stage without the repair. The sign-off's routing check will fail on its 6 router
markers, which have no pending row, since no sign-off has named them yet. The kit-update ECO routes its changes the same way but has not
run end to end (runs/kit-update.rst).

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
| scripts/ | The project's own checks (scan shift, four-state reset, utilization, skew and insertion, SLVT share, idle power, banned cells, frozen layout, views) and the kit-update derivation |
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
| `make eco` | Repair on the routed database's extracted wires (ports, slew, setup, hold), global routing of the changed nets and a detailed route of every signal net from its guides (5_3_eco_route), then leakage recovery by threshold swaps on paths with slack (5_4_recover, flow/recover.tcl) |
| `make correlation` | Wire capacitance of sample nets on the global-route estimate against extraction of the routed database |
| `make final` | Fill, final checks, final database, DEF and netlist |
| `make gds` | GDS streamed by KLayout |
| `make kit_update` | Banned cells, layer RC and OpenRCX rules of the kit update, derived from the installed kit into build/giske_tas/kit_update |
| `make kit_eco` | Kit-update ECO on the final database: banned cells swapped, repairs on the updated wire capacitance, every signal net routed again from its guides (7_kit_eco_route), then leakage recovery (7_kit_eco) |
| `make kit_gds` | GDS of the post-ECO database |
| `make views` | Hand-off views of the post-ECO database in build/giske_tas/views: GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, stand-alone SDC |
| `make signoff` | Everything above, then the full `signoff run` and own checks of the original build, and the same for the kit-update build (options in SIGNOFF_FLAGS, -j 12 by default) |
| `make own-checks` | Scan shift, four-state reset, utilization, skew and insertion, SLVT share, idle power on FINAL_DB; with CHECKS="$(ECO_CHECKS)" also banned cells, frozen layout and views |
| `make own-cases` | Each own check on its bad input in tests/cases, which it must fail |
| `make check_floorplan` | Utilization, keep-outs, pin sides, macro orientation by row, chains, layers |
| `make picture` | Layout picture of the routed design |

Each stage writes its database under build/giske_tas/ and runs again only when the content of its
inputs changes. build/ may be a link to a cache folder.

# Giske-TAS

Giske-TAS is the trade-at-settlement implied book of one product complex of a futures trading
ASIC. It takes book deltas from the market-data decoder, keeps the outright, TAS and
calendar-spread ladders of 16 contract months in ten 64 x 256 SRAMs, rebuilds the synthetic
outright book of every month and the implied book of every adjacent calendar spread, and sends
each changed level to the trigger block. It is one flat ASAP7 block, `giske_tas`, clocked at
900 MHz with a 250 MHz AHB-Lite register port. The chip holds four copies.

![Placed design](runs/placed.png)

The picture is the placed design of the run in runs/placement.rst (commit cfa6f25), drawn by `make picture` with flow/layout_picture.py.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Delta throughput | one every 2 cycles | 2.000 cycles | sign-off bench, workload run, 31ec666 |
| Full rebuild | 96 cycles | 72 cycles | sign-off bench, rebuild run, 31ec666 |
| Delta to first update | 22 cycles | 20 cycles (worst, next-spread case) | sign-off bench, latency run, 31ec666 |
| Line and branch coverage | 90% | 100% lines, 99.3% branches | sign-off coverage, 31ec666 |
| Mutants caught | 85% all, 70% control | 96.7%, 95.0% (two survivors, below) | sign-off mutants, 31ec666 |
| Size | about 50,000 instances | 129,401 synthesized cells at depth 6, not met | runs/first-synthesis.rst, e96be04 |
| Placed setup slack at SS, func | within 5% of the period (-55 ps) | -1,141 ps (-406 ps inside clk), not met | runs/placement.rst, cfa6f25 |
| clk 900 MHz, HCLK 250 MHz after routing | slack >= 0 | not routed yet | open |
| Skew, insertion delay | 80 ps, 350 ps | not measured on this design | open |
| SLVT share | 25% of cells | 0% at placement | runs/placement.rst, cfa6f25 |
| Idle power | 15% of full load | not measured yet | open |
| Static IR drop | 2.5% per rail | not measured yet | open |
| Kit-update ECO | no banned cells, targets met | not started | open |

The block is not signed off. It has been taken through placement only, and the placed timing
misses the 5% bar by a wide margin (runs/placement.rst). The clock tree, routing, the GDS, the full
sign-off run, the project's own scripts for skew, idle power, scan shift and the four-state reset
check, and the kit-update ECO are open. The instance count is 2.6 times the planned estimate (see
runs/first-synthesis.rst). This is a flat block, so no flat timing across a hierarchy applies.

Two mutants survive the bench, both in logic that changes no output: a bit of the emitter's
comparison against the second row-queue entry, which is only consulted when the queue is empty
(rtl/tas_emitter.sv, the pending-read candidate), and the reset term of the UNDERFLOWS counter's
clock-gate enable, which leaves the gate open but the register unchanged (rtl/tas_regs.sv).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, with the SRAM, clock-gate and synchronizer wrappers |
| tb/ | Self-checking testbench, reference model and the SRAM's behavioural model |
| doc/ | Specification, interface guide and design review |
| constraints/ | func and shift constraints |
| flow/ | ORFS synthesis settings and the project's own OpenROAD stages |
| signoff/ | Sign-off configuration and the locked limits |
| runs/ | Run table and run records |
| tests/cases/ | Bad inputs that the project's own checks are seen to fail on |

## Tools

The project needs the `signoff` command, which is the project's sign-off, with OpenROAD,
OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with read_slang, Verilator 5 and the ASAP7 kit
(`PDK_ROOT`). Only a `signoff run` that ends in SIGNOFF PASS signs the block off.

## Use

Test command: `make ci`

It runs `signoff run signoff/giske_tas.toml --only lock,design,bench,coverage,mutants`, the flow
from synthesis through detailed placement with its floorplan and scan check, and
`signoff run --early` on the placed database. `.ci/run` calls it. On 15 cores a clean run takes about 67 minutes, of
which timing-driven global placement takes 48 and the source checks (bench, coverage, mutants)
7.

| Command | What it does |
|---|---|
| `make synth` | ORFS synthesis at the slow corner |
| `make place` | Floorplan, power grid, scan swap, global placement, scan stitching, detailed placement |
| `make cts_trial` | Trial clock tree on the placed database |
| `make check_floorplan` | Utilization, keep-outs, pin sides, macro orientation by row, chains, layers |

Each stage writes its database under build/giske_tas/ and runs again only when the content of its
inputs changes. build/ may be a link to a cache folder.

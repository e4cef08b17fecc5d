Giske-TAS integration guide
===========================

Giske-TAS is one flat ASAP7 block, ``giske_tas``, of about 106,000 cells and ten SRAM macros on a
die of 313.146 x 184.680 um. Its core clock clk runs at 900 MHz and its AHB-Lite register port
at 250 MHz on HCLK, and the two clocks are asynchronous. The chip holds four copies. This guide
is for you as the owner of the top level. It tells you what the hand-off views contain and what
the top must give the block: clock edges, port timing, resets, scan control and supply. The
ports and registers are described in the interface guide.

Views
-----

The views are written by ``make views`` (flow/views.tcl) from the post-ECO database, the final
database after the kit-update ECO, with its wires extracted on the updated kit's capacitance.
The abstract and the three timing models are also kept in the repository under views/.
The committed views come from the post-ECO database of the present RTL's layout.

======================= ===========================================================================
File                    Contents
======================= ===========================================================================
giske_tas.gds           Layout
giske_tas.lef           Abstract with the pins, and every layer from M1 to M9 obstructed over the
                        whole block
giske_tas.v             Netlist without fillers and taps, and without supply connections
giske_tas.spef          Wire parasitics extracted from the routed layout
giske_tas.sdc           Functional-mode constraints that read without any other file
giske_tas_ss.lib        Timing model at SS, 0.63 V, 100 C
giske_tas_tt.lib        Timing model at TT, 0.70 V, 25 C
giske_tas_ff.lib        Timing model at FF, 0.77 V, 0 C
======================= ===========================================================================

The block's setup and hold are signed off at SS, and hold also at FF (specification, section
"Clocks and resets"). The TT model lies outside the block's sign-off.

Each model was written by OpenSTA from the database and the SPEF at its own corner, with the
functional constraints less the port drivers and the derates. A model holds:

- the setup and hold time of every timed input against the rising edge of its clock, one figure
  for each data edge,
- the clock-to-output delay of every output as a table over the output load,
- the insertion delay of clk and HCLK as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs,
- VDD and VSS as supply pins.

Time the models with propagated clocks. With ideal clocks, OpenSTA takes the model's clock tree
path off every arc, and the setup, hold and clock-to-output figures are then not the block's.

The models carry no derates, so apply your own on-chip variation to them. Note that the SRAM
macros have only a typical view, which every corner of the models reads. The block's own
sign-off gives the macros twice the derate of the cells (10% against 5%) for that reason.

Each output's clock-to-output figure is that of its latest path, and the models hold no earliest
figure. A hold check at your capture register on a path from the block therefore reads the
latest clock-to-output and is optimistic by the spread between the block's earliest and latest
paths to that port. Check hold on those paths with the netlist, the SPEF and the constraints of
the block in your own timing run.

The models and constraints are of the functional mode, with scan_en held low, so scan_en and
scan_in have no arcs in them. Scan shift is timed as described under "Scan".

Clocks and insertion delay
--------------------------

Each clock pin drives a tree inside the block. The clk tree starts with the activity gate, which
stops the whole gated tree while the block is idle, and runs through a designed trunk to the
leaf clock gates and the SRAM clock pins. HCLK is not gated at the root.

============ ====================== ============================= ================
Clock pin    Place                  Insertion delay limit at SS   Skew limit at SS
============ ====================== ============================= ================
clk          M7, south edge centre  350 ps                        80 ps
HCLK         south edge             none set                      none set
============ ====================== ============================= ================

The insertion delay of each clock at each corner is given by the models. The released models
(post-ECO database of the present RTL's layout, runs/kit-update.rst, ECO on the mended layout)
give, for the rising edge:

====== ======================= ======================= ===========================
Corner clk earliest / latest   HCLK earliest / latest  Mean arrival at the budgets'
                                                       reference, clk / HCLK
====== ======================= ======================= ===========================
SS     290.8 / 418.0 ps        97.0 / 115.1 ps         349.9 / 124.7 ps
TT     225.3 / 343.7 ps        76.1 / 87.4 ps          280.2 / 93.1 ps
FF     180.0 / 306.3 ps        64.5 / 72.3 ps          244.1 / 75.9 ps
====== ======================= ======================= ===========================

The models' figures are those of ``min_clock_tree_path`` and ``max_clock_tree_path``; the mean
arrivals are those that flow/views.tcl printed when it chose the reference registers. ``min_clock_tree_path``
is the earliest arrival at the block's registers and SRAM clock pins and ``max_clock_tree_path``
the latest, for the rising and the falling clock edge. With propagated clocks,
``report_clock_latency -include_internal_latency`` in OpenSTA prints both for the top.

Your tree must bring each clock to the block's pin early by the block's insertion delay, so that
the block's registers take the edge together with the top's registers that exchange data with
them. Balance to the mean of the block's earliest and latest arrival, because the port budgets
count from the mean (see "Port budgets"). The block's own skew then falls on both sides of your
edge.

Port budgets
------------

Every budget counts from the rising edge of the port's clock as it arrives at the block's
reference register. That is the register whose clock arrival is nearest the mean arrival of the
block's tree at every corner of the models, one register for clk and one for HCLK. In
giske_tas.sdc each budget is a ``set_input_delay`` or ``set_output_delay`` with that register's
clock pin as ``-reference_pin``. The file therefore applies to the block's netlist and not to the
models. With your tree balanced as above, the reference edge is the edge at your own registers.

An input's maximum budget is the time after the reference edge by which your side must deliver
the port, and its minimum is the time after the edge before which the port must not change. An
output's maximum budget is the time that your side needs from the port to its capture edge, and
its minimum is the hold time that your side needs.

================================================ ===== ====== =========== ===========
Ports                                            Clock Dir    Maximum     Minimum
================================================ ===== ====== =========== ===========
delta_valid, delta_data[127:0], rst_n            clk   in     445 ps      0 ps
upd_ready                                        clk   in     500 ps      0 ps
delta_ready, upd_valid, upd_data[127:0]          clk   out    500 ps      0 ps
scan_in[14:0]                                    clk   in     445 ps      0 ps
scan_out[14:0]                                   clk   out    445 ps      0 ps
HRESETn, HSEL, HADDR[11:0], HTRANS[1:0],         HCLK  in     2,200 ps    0 ps
HWRITE, HSIZE[2:0], HWDATA[31:0], HREADY
HRDATA[31:0], HREADYOUT, HRESP                   HCLK  out    2,200 ps    0 ps
scan_in[15]                                      HCLK  in     1,600 ps    0 ps
scan_out[15]                                     HCLK  out    1,600 ps    0 ps
================================================ ===== ====== =========== ===========

scan_en has no functional budget, because you must hold it low in the functional mode. Its
budget for switching is given under "Scan".

The block's share is what the period leaves after the budget and the setup uncertainty (30 ps on
clk, 100 ps on HCLK). A clk input at 445 ps leaves the block 1,111 - 445 - 30 = 636 ps from the
port to its registers, and a clk output at 500 ps leaves it 581 ps from its clock edge to the
port. The block's constraints place 4 fF on each output and a BUFx4_ASAP7_75t_R driver on each
input. The models leave the driver out, so the drive of your own cell applies.

Every crossing between clk and HCLK inside the block passes a two-flop synchronizer or is held
stable under a synchronized request. Declare the two clocks asynchronous at the top.

Resets
------

============ ===== =======================================================================
Reset        Clock Inside the block
============ ===== =======================================================================
rst_n        clk   Registered once on clk in each unit before it fans out
HRESETn      HCLK  Resets the AHB front end. Registered once on HCLK and passed through a
                   two-flop synchronizer, it also resets the clk half of the AHB handshake.
============ ===== =======================================================================

Both resets are synchronous and active low. Neither is synchronized to its own clock inside the
block, so you must drive rst_n from logic on clk and HRESETn from logic on HCLK, and both edges of
each must meet its port budget. The clocks must run while a reset is held, because the resets act at
clock edges.

Either reset wakes the block. rst_n low at the port, a unit's rst_n register low, or the
synchronized HRESETn low holds the activity gate open, so a reset takes effect while the block is
asleep, and the minimum lengths already cover the wake-up. The two resets are independent of each
other. Their minimum lengths and what each one clears are given in the interface guide, section
"Resets".

Scan
----

The block has 16 scan chains of mux-D flops (SDFH), from scan_in[n] to scan_out[n]. Chains 0 to
14 are clocked by clk and chain 15 by HCLK, and no chain crosses between the clocks. The flop has
only an inverted output, so a chain inverts at every flop, and the polarity at scan_out follows
the chain's length, which you take from the netlist.

scan_en high selects shift. It also opens every clock gate, the activity gate among them, and
holds every SRAM's chip enable low. Shift runs at 100 MHz on both clocks. In shift mode every scan
and functional port has a budget of 4,000 ps (40% of the 10 ns period) against the same
reference registers as in the functional mode. The hand-off constraints and models cover the
functional mode only, so write the shift constraints of your top from these figures.

You must switch scan_en only while both clocks run at the shift rate or are stopped, as between
the last shift and a capture pulse. The shift constraints leave scan_en free, so its switching is
timed on both clocks against the budget of 4,000 ps, from the port to every scan flop, clock gate
and SRAM chip enable. Its buffer tree takes far longer than a functional cycle to reach its last
load, so the block has no at-speed capture. In the functional mode you must hold scan_en low. The
functional constraints hold it low by case analysis, so no path from it is timed there.

Supply and IR drop
------------------

VDD and VSS are M9 straps, 1.6 um wide, that run the full height of the core. A VSS and a VDD
strap lie side by side 2 um apart (0.4 um spacing), and the pair repeats every 21.6 um. Connect
your grid to every strap. Under M9 the block's grid uses M1 and M2 rails, M5 and M6 straps over
the core and the macros, M7 straps and M8 straps, and M8 and M9 carry power only. Signals inside
the block use M1 to M7. The abstract obstructs every layer over the whole block, so route no signal
of the top over it. The signal pins are on M4 and M5 at the block's edges, with clk on M7.

The block takes a share of 2.5% per rail of the static IR drop, counted from its M9 pins to its
cells with 3 mW in each SRAM macro (specification, section "Floorplan"). Your grid must hold the
supply at the block's pins within the rest of the chip's budget. The figure measured for the
released views is given in the sign-off run record of the final database.

Misses that stand
-----------------

The block is not signed off. These misses of the post-ECO build, from which the views are
written, stand at hand-off (sign-off run record, tenth run, and the kit-update run record, ECO
on the mended layout):

=========================== ====================== ===================================================
Target                      Limit                  State in the post-ECO build
=========================== ====================== ===================================================
Hold at FF                  Slack of at least zero -1.4 ps on 2 scan inputs inside u_rebuild (direct
                                                   Q-to-SI paths), timed in both modes. No port is
                                                   on these paths.
Slew                        320 ps                 45 pins over at SS and TT, 48 at FF, worst
                                                   416.9 ps, inside the block: the chip-enable gates
                                                   of the outright SRAMs, scan-enable pins of clock
                                                   gates and flops, and u_ingress beside its SRAMs.
Clock-pin slew              60 ps at TT            24 of 18,301 pins over, worst 90.2 ps.
clk insertion delay and     350 ps and 80 ps at SS 436.8 ps and 115.9 ps over 18,224 sinks. Balance
skew                                               your tree with the models' figures above.
Routing                     No marker              One M3 spacing marker inside the block, at an SRAM
                                                   pin of u_synthetic_book.
=========================== ====================== ===================================================

Setup passes at every corner (+10.0 ps at SS), and LVS passes. The timing models hold the
block's interface arcs only, so a top timed with them does not see a miss between two of the
block's own registers. A miss of insertion delay or skew changes the clock balance that you
build, so take the clock figures from the models.

First sign-off of the routed design
===================================

Run: the checks of ``signoff run signoff/giske_tas.toml`` (signoff 1.6d) on the build of commit
45a50f1: build/giske_tas/6_final.odb and 6_final.gds from ``make final`` and ``make gds`` on the
routed database of runs/detail-route.rst (second run). To finish within the working session, the
checks ran as five runs with ``--only`` side by side on the same build, each with its own folder
and three cores:

- ``--only lock,design,bench,coverage,mutants`` (the sources)
- ``--only logic --record``
- ``--only gatesim --record``
- ``--only timing,layout --record``
- ``--only decks,project --record``

Together they cover every check of the configuration, in both modes at every corner. Each ends
in SIGNOFF PARTIAL or FAIL, so this is no sign-off verdict, and ``make signoff`` (one run) has
not been run on this build.

Results
-------

=========== ======= ==========================================================================
Check       Result  Tool's line, shortened
=========== ======= ==========================================================================
lock        pass    2 of 2 items
design      pass
bench       pass    interval 2, rebuild 72, latency 20, flood 18 cycles
coverage    pass
mutants     pass    two survivors, as in the README
gatesim     pass    22 of 22 items, 1,662 s
size        pass    2 of 2 items, 104,636 synthesized cells
structure   pass    7 of 7 items
equiv       pass    6 of 6 items
rtl         pass    7 of 7 items, 1,519 s; 56 of 56,560 compare points rest on 20,000 random
                    cycles (u_rebuild stage five)
crossings   pass    6 of 6 items
frozen      n/a     the configuration freezes nothing
placement   pass    4 of 4 items
macros      pass    7 of 7 items
grid        pass    7 of 7 items
antenna     n/a     the kit has no antenna rules
power       pass    4 of 4 items
ir          fail    drop/VDD 3.617% (at most 2.5), 25.3 mV at u_tas_bank[1].u_sram.u_macro;
                    drop/VSS 3.9209%, 27.4 mV at u_tas_bank[0].u_sram.u_macro
parasitics  pass    3 of 3 items
corners     pass    11 of 11 items
slack       fail    33 of 36 items: setup/func/SS -0.11566 ns, 389 of 38,922 endpoints,
                    10.54 ns in all; hold/func/FF and hold/shift/FF -0.004667 ns, 12 endpoints
electrical  fail    6 of 13 items: slew over 0.32 ns on 257 pins at SS and 50 at TT and FF in
                    each mode; port_buffers: 62 ports meet logic with no buffer or pad between
sdc         pass    23 of 23 items
constrained pass    19 of 19 items
exceptions  pass    3 of 3 items
clocks      pass    16 of 16 items
routing     see below
lvs         fail    6 of 7 items: 4 shorts, VDD to u_ingress/net15685 (and two more nets),
                    u_rebuild/_18630_ to u_rebuild/net14360, u_ingress word_data[20] to
                    u_outright_bank[3] SRAM read_data[180], u_ingress/net15752 to net15811
drc         fail    3 of 5 items, 3,177 s, on 122 of the die's 608 windows: M6.W.2 (maximum
                    vertical width of M6, 640 nm) 210 markers; V7.M7.EN.1 (enclosure of V7 by
                    M7) 36 markers; 76,691 markers in 18 rules that stock blocks break too
rebuilt     n/a     no [[rebuilt]] view is listed
levels      n/a     no macro is a hardened block
goals       error   the bench figures are not measured in a run without the bench
faults      n/a     no [[fault]] is listed
record      error   in the gatesim and decks runs: the checks that ran gave no figure
=========== ======= ==========================================================================

Goals and record are errors of the split, not of the design: goals bound the bench's figures,
and the runs that judged them held no bench. A single run decides both. The logic run wrote
runs/signoff.csv with the one figure it measured.

Reading the misses
------------------

- Setup at SS. The worst path runs from u_ingress/lookup_book[0] through the lookup select of
  u_window, whose buffers drive 11 loads and 38 fF at 213 ps slew, to lookup_word_q[14]: 1.15 ns of
  data, with the capture clock 35 ps earlier than the launch through two gated branches. The
  routing stage's own extraction, with the same constraints, read +77.9 ps worst setup slack;
  why the two differ by 190 ps is not yet found.
- Hold at FF. All 12 endpoints are scan inputs fed from scan_in[3]. The hold repair ran on
  global-route parasitics only; no repair has run on the extracted wires.
- Slew. The worst pins are the enables and scan enables of clock gates in u_window. No
  repair has run on the extracted wires.
- Port buffers. The flow inserts no buffer at the ports; 62 ports, HRDATA among them, meet logic
  directly.
- IR drop. Both worst points are at the SRAM pins of the TAS banks. The cause is not yet
  analysed; the grid's script gives the macros M5 straps joined to M6.
- DRC. Both rules fall on the supply straps: the M5 to M8 via stacks leave M6 and M7 landing
  pads under the 1.6 um M8 straps that are wider than M6 allows and not enclosed as V7 needs.
  This is read off the marker places and the grid's script, not yet confirmed on each marker.
- LVS shorts. They sit where the router left its 23 violations (six shorts among them).

Own checks on the final database
--------------------------------

``make own-checks FINAL_DB=build/giske_tas/6_final.odb``, beside the sign-off::

  scan_shift: PASS, 16 of 16 chains shift intact (87 to 1188 flops), 0 of 10 macros enabled in shift
  reset_x: PASS, 0 of 2 views fail (RTL: no control output X; netlist: no control output X)
  utilization: PASS, standard cells 42.14% of the core outside the macros, limit 47.65%
  clock_skew: FAIL, skew 103.3 ps (limit 80), insertion delay 261.7 ps (limit 350), over 17817 sinks
  vt_share: PASS, SLVT 4.67% of 113250 cells, limit 25%
  idle_power: FAIL, idle standard-cell power SS 35.5%, TT 24.6% of full load, limit 15%
  own checks: 4 passed, 2 failed

Clock latency at SS on the extracted wires, from clock_skew::

  latency at SS in ps      sinks      min      max     mean     skew
  macro pins                  10    158.4    206.0    173.7     47.7
  gated pins               17765    236.0    261.7    248.1     25.7
  free pins                   42    206.8    261.5    227.0     54.8
  all sinks                17817    158.4    261.7    248.0    103.3

The insertion delay is met on the extracted wires (261.7 ps); the estimate from placement had
read 361.1 ps. The skew misses because the SRAM clock pins arrive up to 90 ps before the gated
flops, against the plan's 40 ps.

Views
-----

``make views`` wrote the GDS, LEF abstract, netlist, SDC, SPEF and Liberty at SS, TT and FF, each
Liberty in a session with one corner, in 762 s.

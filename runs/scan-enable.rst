Scan enable timing
==================

Run: ``make check_floorplan BUILD=build/probe GPL_TIMING_DRIVEN=0`` on the RTL of commit c3bcd4a
with the constraints of this change, then scripts/scan_enable.tcl and
``signoff run signoff/giske_tas.toml --early`` on its placed database
(build/probe/3_3_detail_place.odb). Wires are the placement estimate, and clocks are ideal.

Cause
-----

Both modes held scan_en by case analysis, low in func and high in shift, so the timer propagated
no edge from the port. Its input delays on clk and HCLK were present in both files and timed no
path in either, and the port-budget check passed on their presence alone. No path from scan_en to
the SE pins of the scan flops and clock gates, or to the gates on the SRAM chip enables, was timed
in any mode.

Change
------

The shift mode leaves scan_en free, so the switching between shift and capture is timed at the
shift rate on both clocks, against the budget of 4,000 ps. The functional mode still holds it
low, and the integration guide tells the top to switch it only while both clocks run at the shift
rate. Its functional budgets no longer appear in the guide.

Each load is timed from the budget of its own clock. The first try left the other clock's budget
in place as well, and the crossing bounds of the shift mode (one functional clk period) then held
the path from the HCLK budget to every clk load::

  scan_enable: worst slack -5403.4 ps at u_rebuild/g_published\[0\].synthetic_price\[1\]$_DFF_P_/SE

Two false paths, from each clock's budget through scan_en to the other clock's loads, take those
paths out. The sign-off's crossing check counts them as crossings without a bound::

  fail crossings/shift: clk to HCLK: no bound on the paths to u_ahb/hclk_reset_n$_DFF_P_/SE,
    u_ahb/read_data[0]$_DFF_P_/SE and 88 more; HCLK to clk: no bound on the paths to
    activity_q$_SDFFE_PP1P_/SE, drain_count[0]$_SDFFE_PP0N_/SE and 18591 more

No bound within the locked limit of one clk period can hold a path that starts 4,000 ps after its
clock edge, so the item stands in signoff/pending as a 'tool:' row, and the own check
scripts/scan_enable.tcl stands in for it. The check walks the enable's buffer tree to its loads,
reads the shift mode, and fails when a load has no arrival from scan_en or a negative slack.

Results
-------

====================================== ===================================================
Check                                  Result on the placed database
====================================== ===================================================
scan_enable, shift mode                18,683 loads timed (18,217 SDFH, 456 clock gates,
                                       10 AND2 on the SRAM enables), last load 2,420.0 ps
                                       after the port, worst slack +3,455.6 ps
scan_enable on tests/cases/            fails: 18,683 of 18,683 loads not timed
scan_enable_held.sdc
signoff --early                        SIGNOFF PARTIAL, constrained open on crossings/shift
                                       (pending), sdc and exceptions pass
====================================== ===================================================

The figures are of a placement that is not timing-driven, on the RTL before the sequence-number
and latency mends.

On the global-route database of the mended RTL (runs/mend-layout.rst), with propagated clocks,
the first version of the check stopped with a Tcl domain error. The timer reads a pin's arrival
only after a full timing update, and until then gave -INF at the port's buffer and at one load
whose falling edge alone was timed, which Tcl's expr took for numbers. The check now times every
path first, takes the later of the rising and falling arrivals, and counts a NaN or infinite
figure as untimed. It then passed::

  scan_enable: scan_en drives 19056 loads through 320 buffers and inverters
  scan_enable: last load u_rebuild/g_published\[10\].sequence_q\[14\]$_DFF_P_/SE, 2636.8 ps after the port
  scan_enable: worst slack 3187.3 ps at u_rebuild/g_published\[9\].sequence_q\[12\]$_DFF_P_/SE
  scan_enable: PASS, all 19056 loads timed with slack

The first figure of the table above is that of the check as it stands.

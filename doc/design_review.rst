Giske-TAS design review
=======================

The plan was read against the requirements before design work started, by working concrete
cases through it. Each row gives the failing case that was shown, its severity, the fix now in
the specification, and the bench run or flow run that covers it. Bench cases are named as
``run/case``, where run is the bench's +test value and case the name that the log prints.

First reading
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A month step that reused month m-1's TAS rows from the previous step paired month 15's
       TAS bid with month 5's TAS ask after a walk that ended at month 15, and a write during a
       step's reads left a spread wrong with its flag clear.
     - serious
     - Each task reads month m-1's TAS rows afresh from the other TAS SRAM. Nothing is kept
       between tasks. The flag is cleared at the capture and a later mark wins.
     - review/"R1 single estimates after a full rebuild", review/"R1 and b: deltas at each cycle of a task's reads"
   * - R2
     - Slot addressing aliased at window edges: a TAS window from slot 28 read slots 32 to 35
       as 0 to 3, a synthetic price outside the outright window read another tick, and a delta
       at base + 64 landed on tick base.
     - serious
     - Every lane is masked by occupancy and by an in-window test. TAS slots outside 0 to 31
       are empty. Out-of-window deltas are dropped and counted.
     - review/"R2 window edges", window runs
   * - R3
     - A reference estimate that moved month 7 by one tick left every lane equal, so nothing
       was sent and the trigger block kept the old prices.
     - serious
     - Each book keeps its published best price, and all D levels count as changed when it
       moves.
     - review/"R3 price moves with equal quantities"
   * - R4
     - The emitter latched a row, waited on upd_ready, and sent the latched value after a
       rebuild had written a newer one whose mask bit was already set.
     - serious
     - The emitter takes a book's mask and values in one cycle and clears the mask then. New
       rows come from the rebuild's write data.
     - review/"R4 and a: book rebuilt twice while its update waits", backpressure run
   * - R5
     - rst_n in mid-transfer pulsed the AHB acknowledge and cleared its read data, or let a
       write survive the reset.
     - serious
     - The clk half of the handshake is reset by synchronized HRESETn only, and answers with
       an error while rst_n is low. After HRESETn alone the HCLK half waits for the
       acknowledge to read low.
     - review/"R5 resets during AHB transfers", reset/"rst_n at each clk cycle of an AHB write", reset/"HRESETn at each HCLK cycle", reset/"both resets at each HCLK cycle"
   * - R6
     - After reset, power-up or scan shift the book SRAMs held stale rows, so the first
       rebuild compared against them and upd_valid could be unknown. Scan shift also wrote
       the SRAMs.
     - serious
     - A valid bit per book, cleared by rst_n, makes every row read as empty. tas_sram holds
       chip enable low while scan_en is high.
     - review/"R6 reset in mid-traffic then replay", reset/"scan shift then both resets", four-state reset simulation
   * - R7
     - A flood to one SRAM stopped an in-order walk at the first busy month, and a walk took
       about 550 cycles.
     - serious
     - The sequencer skips a task whose SRAMs are busy. A task that waits 128 cycles makes the
       ingress refuse two accept slots (64 fired in mixed traffic, see the specification).
     - flood/"R7 flood to one SRAM with a month 5 delta inside" (FIGURE flood_latency_cycles)
   * - R8
     - Idle power failed with SLVT at its 25% limit: leakage at SS and 100 C gave about 20% of
       full load against 15%.
     - serious
     - RVT flops and quiet banks, LVT datapath, SLVT near 5% on critical paths only. Idle power
       is estimated at SS from the placed design.
     - idle-power estimate on the placed design, runs/retimed-placement.rst (5.3% at SS, 2.9% at TT, ideal clocks) and runs/clock-tree.rst (32.1% at SS, 22.5% at TT with the tree, not met); scripts/idle_power.py in the own checks; review/"R8 idle with both clocks" checks function only
   * - R9
     - A trunk of 270 to 300 ps plus a gate stage of 50 to 136 ps passed the 350 ps insertion
       limit, and gated trees showed 84 to 330 ps of skew.
     - serious
     - Trunk about 260 ps, gate and leaf about 90 ps. ICGx1 drives at most about 16 flops.
       Clock wires on M5 and M6.
     - trial clock trees, runs/clock-tree.rst; scripts/clock_skew.tcl in the own checks; review/"R9 register groups hold their values" checks function only
   * - R10
     - The SRAMs' 50 ps hold time on 2,640 inputs took 8,000 to 15,000 hold buffers.
     - serious
     - SRAM clock pins may be clocked up to 40 ps early, inside the 80 ps skew. Hold buffers
       are counted in the channel budget.
     - macro clock offsets and hold-buffer count after the clock tree, runs/clock-tree.rst; review/"R10 back-to-back deltas on one row" checks function only
   * - R11
     - A tick-table write moved every TAS price of a month but marked no book.
     - minor
     - TICK writes mark the month's tasks. ENABLE and MONTH_MAP writes mark all.
     - review/"R11 and e: TICK write with no delta after it"
   * - R12
     - A plain priority encoder on a shifted bitmap picked slot 1 (tick 1025) over slot 10
       (tick 970).
     - minor
     - Bitmaps are rotated by their base before encoding.
     - review/"R12 best after wrapping shifts", window run
   * - R13
     - Sums wrapped: a saturated anti-diagonal plus a calendar level of 1 gave 0, 600,000 plus
       600,000 wrapped, and 5 minus 10 gave 1,048,571.
     - minor
     - Every sum saturates at both ends, and underflows are counted.
     - review/"R13 saturation at each adder", saturation run
   * - R14
     - Prices past 16 bits wrapped (32,760 + 31, a spread of 40,000).
     - minor
     - Estimates, TICK writes and shifts that put a slot outside 16 bits are rejected and
       counted. Spread prices are formed in 17 bits and out-of-range pairs dropped.
     - review/"R14 extreme estimates and spreads", saturation run
   * - R15
     - South-row SRAMs in R0 or MY put their read data 34 to 47 um from the logic band, across
       the write-data pins.
     - minor
     - North row R0 or MY, south row MX or R180.
     - floorplan check in CI (flow/check_floorplan.tcl); review/"R15 every macro row in use"
   * - R16
     - The emitter had no SRAM read cycle during a rebuild, so loaded output latency grew to
       hundreds of cycles.
     - minor
     - New rows reach the emitter from the rebuild's write data through a row queue. The
       22-cycle bound is for the uncontended case.
     - workload run (loaded latency line), review/"R16 latency under light load"
   * - N1
     - Claimed that two TAS rows per side cannot serve both the merge and the grid when the
       synthetic best and the TAS best differ.
     - not a fault
     - No TAS level lies beyond the best TAS price and the synthetic window starts at or beyond
       it, so the TAS window covers every TAS level that the book needs.
     - review/"N1 outright best better than the TAS best"

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With the emitter busy, book (3, bid) was rebuilt to 50 and then to 70. Both rows were
       queued, the first was sent and its mask cleared, the second found no changed bit, and
       70 was never sent.
     - serious
     - A queued row that is rebuilt again has its values replaced. A row read from the SRAM
       has its mask taken and cleared in the read's issue cycle.
     - backpressure and review/"R4 and a: book rebuilt twice while its update waits"
   * - S2
     - The flags were cleared when the rows were read, after the best tick had been captured,
       so a new best level written in between was lost.
     - serious
     - The flag is cleared in the capture cycle, before any row read, and a mark in that cycle
       wins.
     - review/"R1 and b: deltas at each cycle of a task's reads"
   * - S3
     - The starvation guard freed two port cycles, but a month step needed four reads of the
       flooded SRAM, so month 0 was never published during a flood.
     - serious
     - Each side is a task of its own with two reads per SRAM, and the guard refuses two
       accept slots, which frees one read cycle and the following write cycle.
     - flood/"c: flood to month 0's outright SRAM"
   * - S4
     - A TAS delta whose only output is in the next spread took 24 cycles against 22.
     - serious
     - Dirty flags per task (half-step) and only dirty tasks run, giving 20 cycles. A reference
       estimate, which marks four tasks, is applied at the end of c+3, so a change in the
       fourth of them takes 22.
     - latency/"d: TAS bid month 0 seen only in spread 0", latency/"latency of a change in the
       last marked task" (FIGURE update_latency_cycles)
   * - S5
     - The order count, flags and sequence number of an implied level were undefined.
     - minor
     - A pair takes the smaller count and the OR of the flags. Each task and book keeps the
       sequence number of the latest delta, and FFFF_FFFFh marks a register write.
     - review/"e: implied count, flags and sequence numbers", review/"R11 and e: TICK write with no delta after it",
       review/"sequence number of the latest change", and in every run the check of each
       update's level against the book after the delta that it names

Second reading
--------------

After the first full pass measured idle power at 32.7% of full load at SS, the plan gained an
activity gate at the root of the clk tree, a power grid whose via stacks join adjacent layers
only, and a frozen outline. The changed plan was read again by working cases through it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The floorplan still sized the core from the synthesized cell area, so the corrected size
       of about 105,000 cells moved the outline, and any later RTL change or the kit-update ECO
       would move it again.
     - serious
     - The floorplan builds the frozen die (313.146 x 184.680 um) and core from the
       specification's figures, and stops when the cells need more than 52.5% of the core.
     - check_floorplan in CI (die and core against the frozen figures, starting utilization),
       tests/cases/floorplan_faults.tcl (a widened die), the die_area_um2 goal of the sign-off,
       scripts/utilization.tcl on the final database
   * - A2
     - A burst of 16 estimates changes all 62 published rows. When the rebuild ends with levels
       left only as changed-mask bits, no enable term holds, the gate closes and the levels wait
       for the next delta.
     - serious
     - The emitter term covers queue and skid entries, set changed-mask bits and outstanding
       book reads.
     - gate/"gate: estimate burst past the row queue", gate/"gate: estimate burst held by
       upd_ready low, then 1 in 3", and the RTL assertion in giske_tas (no term finds the gate
       shut)
   * - A3
     - One word waits in the output register while upd_ready is held low. An enable term of
       upd_valid alone holds the whole tree open, the 32% state. A registered upd_ready would
       block the edge that completes the transfer and send the word twice.
     - minor
     - The transfer term is upd_valid and upd_ready from the ports, on the gate's enable pin
       directly, and timed as a clock-gating check.
     - gate/"gate: upd_ready low through a long stall" (word sent once, block asleep during the
       stall); idle power with a stalled output is not reported yet
   * - A4
     - Idle power figures disagreed: 94% of idle power in the clock network, yet leakage at
       about 12% of full load. The gate removes switching, not leakage, so the margin under 15%
       is about 2 points.
     - serious
     - scripts/idle_power.py reports leakage, the gated tree, the ungated tree with the
       free-running group, and HCLK, idle and full load on one database. SLVT is kept to the
       trunk where insertion needs it and to the repairs.
     - idle_power on the tree, final and post-ECO databases at SS and TT, with the split
   * - A5
     - The insertion split used the whole 350 ps and left out the free-running group, which
       skips the activity gate and would arrive early against the 80 ps skew.
     - serious
     - Split of 50 + 160 + 90 ps on the global-route estimate, 30 ps for extraction and 20 ps
       of margin. The free-running group hangs on a delay chain ahead of the gate that brings
       it level with the gated flops.
     - clock_skew on the tree and final databases, with the free-running and ungated flops as
       rows of their own

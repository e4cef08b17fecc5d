Giske-TAS specification
=======================

Giske-TAS is the trade-at-settlement (TAS) implied book of one product complex. It takes book
deltas from the market-data decoder, keeps the outright, TAS and calendar-spread ladders of 16
contract months in ten 64 x 256 SRAMs, and publishes two derived books: the synthetic outright
book of each month (outright plus TAS liquidity at each price) and the implied book of each of
the 15 adjacent calendar spreads. Every change to a published level goes to the trigger block as
an update word. The chip holds four copies of the block, one per product complex.

The block is one flat level, ``giske_tas``, on ASAP7. The core clock clk runs at 900 MHz and the
AHB-Lite register port at 250 MHz on HCLK, asynchronous to clk. The ports, words and registers
are given in the interface guide. This document gives the rules behind them and the
implementation that you build and sign off.

Books and levels
----------------

A level is 32 bits: quantity [19:0], order count [29:20] and flags [31:30]. A level with zero
quantity is empty and reads as all zeros. Prices are signed 16-bit ticks, and a level's price
follows from its slot.

============================ ============ ======== =========================================
Ladder                       Count        Slots    Slot of a price
============================ ============ ======== =========================================
Outright                     16 x 2 sides 64 ticks tick mod 64, window base to base + 63
TAS                          16 x 2 sides 32       slot s has price REF[m] + TICK[m] + s
Calendar                     15 x 2 sides 32 ticks tick mod 32, window base to base + 31
============================ ============ ======== =========================================

Spread s joins months s and s + 1 (s = 0 to 14). Each outright and calendar ladder has a base
tick, reset to 0. Each ladder has an occupancy bitmap with one bit per slot, set while the slot
holds a level. The SRAM rows are addressed by slot, so a window shift changes only the base and
the bitmap. A level is read only when its occupancy bit is set and its tick lies inside the
window (0 <= tick - base < length, computed in 17 bits), so a read past a window edge never
aliases to another tick.

The best tick of a bid ladder is its highest occupied tick, and of an ask ladder its lowest. The
best TAS price is the price of the highest (bid) or lowest (ask) occupied slot. A ladder's window
for a book is the D ticks (or slots) from its best outward: best, best - 1, ... for a bid and best,
best + 1, ... for an ask. D is the parameter IMPLIED_DEPTH, 6 to 8. It is 6, the size that comes
nearest the planned instance count (see the run record "First synthesis and the implied depth").

Applying deltas
---------------

Deltas are applied one at a time in arrival order. Each sees every earlier delta.

================== ===============================================================================
Op                 Effect
================== ===============================================================================
Level add          quantity += qty, count += count (both signed), flags = flags. A result above
                   2^20 - 1 or 2^10 - 1 saturates and counts in SATURATIONS. A result below zero is
                   clamped to zero and counts in UNDERFLOWS.
Level set          quantity = qty, count = count, flags = flags, all unsigned.
Window shift       base += price (signed). Ticks in both the old and the new window keep their
                   levels, and the slots of ticks that enter are cleared. A shift of the length or
                   more clears the ladder.
Reference estimate REF[m] = price.
================== ===============================================================================

A level whose quantity becomes zero is removed: its occupancy bit is cleared, and its slot is
written with zeros. A level add to an empty slot starts from zero.

Range checks keep every price inside 16 bits. A shift is rejected when base + length - 1 would
pass 32,767 or base would fall below -32,768. A reference estimate or TICK write is rejected when
REF + TICK + 31 would pass 32,767 or REF + TICK would fall below -32,768. Rejected changes count in
PRICE_REJECTS and change nothing.

Synthetic outright book
-----------------------

The synthetic book of month m and one side combines the outright ladder with the TAS ladder of
that month and side. Its best price Bs is the better of the best outright tick and the best TAS
price (higher for a bid, lower for an ask). Level i (0 to D - 1) has price Bs - i for a bid and
Bs + i for an ask, and holds the outright level at that price plus the TAS level at that price.
Quantities and counts add with saturation at 2^20 - 1 and 2^10 - 1, and flags are ORed. A price
outside the 16-bit range gives an empty level.

Every outright level inside the synthetic window lies within D ticks of the best outright tick,
because none lies beyond it and the window starts at or beyond it. The same holds for TAS levels
and the best TAS price. Each ladder's own window of D slots from its best therefore covers every
level that the book needs, and at most two SRAM rows hold it.

Implied spread book
-------------------

The implied bid of spread s pairs TAS bid level i of month s (price Bb(s) - i) with TAS ask level
j of month s + 1 (price Ba(s+1) + j). The pair's price is P0 - (i + j), where P0 = Bb(s) - Ba(s+1).
The implied ask of spread s pairs TAS ask level i of month s with TAS bid level j of month s + 1,
at P0 + (i + j), where P0 = Ba(s) - Bb(s+1). Spread prices are formed in 17 bits.

A pair exists when both legs hold a level. Its quantity and count are the smaller of the two
legs' quantities and counts, and its flags are the OR of the legs' flags. The pairs on one
anti-diagonal (i + j = k, k < D) share a price and use disjoint legs, so their quantities and
counts are summed, with saturation, and their flags ORed. The grid holds D(D+1)/2 pairs per side.

The published implied book of spread s and one side starts at its best price Bp, the better of
P0 (when both months have a TAS level on the paired sides) and the best calendar tick. Level i
has price Bp - i (bid) or Bp + i (ask). It holds the anti-diagonal at that price, when one exists
and its 17-bit price lies inside the 16-bit range, plus the calendar level at that price, added
with saturation and ORed flags.

A disabled month (ENABLE bit clear) has its outright and TAS ladders read as empty by every
rebuild. Its synthetic books are then empty, and the implied books that use it hold calendar
levels only.

Publishing
----------

Each published book is one SRAM row of D levels (lane i at bits [32i+31:32i], the rest zero). The
book SRAMs hold two copies of every row. A rebuild reads the current copy, writes the new row to
the other copy and then flips the row's copy bit, so a published row is never half written.

For each of the 62 books (32 synthetic, 30 implied) the block keeps a copy bit, a valid bit, the
published best price, a D-bit changed mask and the sequence number of the latest delta included.
rst_n clears the valid bits and best prices, and a row with a clear valid bit reads as empty, so
no SRAM content is trusted after reset.

A rebuild compares the new row with the published one. Level i counts as changed when its
contents differ, or when the new book is not empty and its best price differs from the published
best price. A book is empty when its new row holds no level, and it then keeps its published best
price. The copy bit, the valid bit and the sequence number are kept per task, since both books of
a task are written together. The best prices are kept per book. The changed levels are ORed into the
changed mask, and the new best price, copy bit and sequence number are stored.

The delta emitter sends the changed levels of one book at a time, in ascending level order. It
takes a book's mask and its values in one cycle and clears the mask in that cycle, so a rebuild
write after that sets the bits again and the newer value goes out next. New rows enter a two-entry
row queue from the rebuild's write data. A row rebuilt while it waits in the queue has its queued
values, best price and sequence number replaced. When the queue is full, a new row stays only in
the SRAM and in its mask. The free slots are assigned before the compare ends, so when one slot is
free and the other holds a different book, that slot goes to the synthetic row. An implied row that
changed without getting a slot is then treated like a row that found the queue full. The emitter
reads such a book from its SRAM in a free port cycle, taking and clearing the mask in the cycle
that issues the read.

Rows leave the queue in the order in which they entered it, and the emitter takes the head entry
when it starts a book. A book that enters the row queue therefore goes out after at most two other
books, that is after at most 2D updates of other books. A book that finds the queue full is read
from its SRAM once the queue is empty, whether upd_ready is high or low, so its wait has no bound
while other books keep the queue filled. An update's price is the stored best price minus (bid) or
plus (ask) the level index.

upd_valid and upd_data come from a port register that is backed by a one-word skid register. A word
goes straight to the port register when it is free, and otherwise waits in the skid register. The
emitter sends only while the skid register is empty, and that condition is registered, so upd_ready
reaches only the two valid flops, the UPDATES event flop and the clock gates of the two word
registers. UPDATES counts a transfer one cycle after it.

Sequence numbers
----------------

Each rebuild task keeps the sequence number of the latest delta that marked it, or FFFF_FFFFh
when a register write marked it last. When a register write and a delta mark a task in the same
cycle, FFFF_FFFFh is kept. When a reference estimate and another delta mark a task in the same
cycle, the estimate's number is kept, because the other delta was accepted two cycles earlier.

The task's number is taken with its ladder state in n+1, and a mark that arrives in n+1 supplies
it. A level change that lands at the end of n+1 is merged into the captured state, but its mark
arrives in n+2, so the run takes that delta's number in n+2 instead. A shift or an estimate that
lands at the end of n+1 is not captured, and its mark runs the task again. The number is stored
with each row that the task writes and sent in every update of that row. A dropped delta marks
nothing.

Rebuild
-------

A rebuild task is one half-step (m, X) for month m and side X. It builds the synthetic book of
(m, X) and, for m > 0, the implied book of spread m - 1 on side not-X, since both use TAS(m, X).
It reads two rows from each of four ladder SRAMs: outright(m, X), TAS(m, X), TAS(m - 1, not X)
and calendar(m - 1, not X). Each ladder's two rows are the row of its best tick and the next row
outward. Nothing is kept from one task to the next.

Every task has a dirty flag and a sequence number.

================================== =============================================================
Event                              Tasks marked
================================== =============================================================
Outright level or shift (m, X)     (m, X)
TAS level (m, X)                   (m, X) and (m + 1, not X)
Calendar level or shift (s, Y)     (s + 1, not Y)
Reference estimate or TICK write m (m, 0), (m, 1), (m + 1, 0), (m + 1, 1)
ENABLE or MONTH_MAP write          all 32
================================== =============================================================

Tasks for month 16 do not exist and are not marked. A task's flag is cleared in the cycle that
captures its best ticks, bases, estimates and bitmaps, before any of its rows is read. A mark in
that same cycle wins over the clear, so a change that lands after the capture always causes
another run.

The sequencer starts at most one task every two cycles. It takes the next dirty task after the
last one started, in the order (0, bid), (0, ask), (1, bid), ... (15, ask), whose four ladder SRAMs
are free of deltas in both of its read cycles, and skips a task whose SRAMs are busy. A task is
not started while an earlier run of the same task is still in the pipeline. A full rebuild of all
32 tasks takes 64 cycles of starts plus the pipeline, about 76 cycles against a limit of 96.

The rebuild time is the number of cycles from the first cycle with a dirty task, after a cycle
with none, to the cycle of the last book write with no task dirty or in flight, both counted. It
saturates at FFFFh.
REBUILD holds the last such figure and REBUILD_MAX the longest.

Rebuild under load
------------------

Deltas have priority at the ladder SRAMs. When a dirty task has found no free read slot for 128
cycles, the sequencer asks the ingress to refuse two accept slots. That frees one read cycle and
the following write cycle on every ladder SRAM. The first dirty task passed over is watched and
goes first whenever its SRAMs are free, so it starts in the freed slot.

The wait is 128 cycles and not 64 because a task of months 1 to 15 reads both TAS SRAMs and
needs two back-to-back deltas that miss its four SRAMs. In the bench's mixed workload (about a
third of deltas on TAS ladders) 0.2 to 0.3% of the waits passed 64 cycles, which cost about one
guard per 4,000 deltas. With 128 cycles no guard fired over 72 seeded workload and random runs,
and the longest wait seen was 111 cycles. Each guard counts once in GUARDS. Under a flood of deltas to one SRAM, the tasks that do not read it proceed. When W dirty tasks
read the flooded SRAM, the watch serves them in round-robin order after the task that started
last, and starts come every 136 cycles (the 128-cycle wait, the refused slots and two cycles to the
next watch), so each of them starts within W x 136 cycles. An outright SRAM holds the eight tasks of
four months, so each of its books is rebuilt, and its first changed level sent, within
8 x 136 + 34 = 1,122 cycles, plus one cycle for each changed level of other books sent before it. Deltas to a TAS SRAM block every task of months
1 to 15, since each of them reads both TAS SRAMs, so a TAS flood rebuilds one task per guard.

Memories
--------

======================== ====================================================== ============================
Instances                Contents                                               Row address
======================== ====================================================== ============================
u_outright_bank[0:3]     Outright ladders of months with m mod 4 = bank         (m / 4) x 16 + side x 8 + slot[5:3]
u_tas_bank[0:1]          TAS ladders of months with m mod 2 = bank              (m / 2) x 8 + side x 4 + slot[4:3]
u_calendar_bank[0:1]     Calendar ladders of spreads with s mod 2 = bank        (s / 2) x 8 + side x 4 + slot[4:3]
u_synthetic_book         Published synthetic books, two copies                  copy x 32 + m x 2 + side
u_implied_book           Published implied books, two copies                    copy x 32 + s x 2 + side
======================== ====================================================== ============================

The lane of a slot is slot[2:0]. Each macro is a fakeram7_64x256 behind ``tas_sram``, which holds
chip enable low while scan_en is high. The macro has no write mask, so every write carries the
whole row. Read data is valid only in the cycle after a read.

Pipeline
--------

The ingress accepts a delta at an edge that ends an accept slot, so delta_ready can be high only
in every second cycle. Count cycles from c, the first cycle in which the accepted delta sits in
the ingress input register.

===== ============================================================================================
Cycle Ingress
===== ============================================================================================
c     Decode op, book, ladder, bank, row and lane
c+1   Validity checks (op, book, spread 15, TAS shift, TAS slot)
c+2   Drive the read address. Bound the TICK of a reference estimate.
c+3   SRAM read (sampled at the end of c+3). The window registers the target ladder's bitmap
      and base, merged with the previous delta's change that lands at the end of c+3. Check a
      reference estimate against TICK. REF and the estimate's dirty flags update at the end of
      c+3.
c+4   Select the row and lane into the read registers. Select the target slot's occupancy bit,
      test the window and the shift range, and compare bank and row with the previous delta's.
      Compute the new level of a set, of an empty slot and of a lane forwarded from the previous
      delta's result, and the quantity bound at which an add to the read lane removes the level.
c+5   Modify: add to the read lane with saturation when the slot is occupied and not forwarded,
      merge the new level into the row (the previous delta's row when it hit the same bank and
      row). Bitmap, base, dirty flags and counters update at the end of c+5.
c+6   SRAM write of the whole row
===== ============================================================================================

Every earlier delta but the previous one has updated the window by the end of c+1. The previous
delta's change lands at the end of c+3, at the same edge that registers the lookup, so the window
merges that change into the registered bitmap word and base. The lookup therefore sees the state
as it stands after all earlier deltas. tas_regs performs TICK writes only in cycles with the
parity of c, so a reference check in c+3 and a TICK check never pass against each other's old
value. A TICK write waits at most one cycle.

Reads fall in cycles of one parity and writes in the other. The next delta reads its row in
c+5, one cycle before this one's write, which is why it takes the row from this delta's result
register when the bank and row match. The result register holds its value from the end of c+5
to the end of c+7, so the next delta compares bank and row and adds to the forwarded lane in its
c+4, and merges the lane into the forwarded row in its c+5. Each of these steps is one cycle and
has no timing exception.

An add removes a level when the old quantity is at most -qty. The removal of an add to the read
lane is found by that compare instead of the sum, because it drives every bitmap bit of the
window at the end of c+5.

A rebuild task starts in a decision cycle n, which has the parity of c. In n the sequencer knows
from the ingress which SRAMs it reads in n+3 and writes in n+4, which are the task's read cycles.

===== ============================================================================================
Cycle Rebuild
===== ============================================================================================
n     Choose the task
n+1   Capture the four ladders' bitmaps, bases, REF and TICK, including a level change that
      lands at the end of n+1, because its row is written before the reads; clear the dirty flag
n+2   Encode best ticks and best TAS prices. Take the number of a level change merged at the
      capture edge.
n+3   Read the first row of each ladder
n+4   Read the second row; compute Bs, P0, Bp, the lane masks and the one-hot row position of
      each window lane
n+5   Pick the window lanes from both rows and register them
n+6   Merger and grid, first stage
n+7   Merger result; grid second stage
n+8   Grid result; read the published rows (current copy); look up the task's copy bit, valid
      bit and published best prices
n+9   Write the new rows (other copy); compare; update masks, best prices and the queue
n+10  Emitter selects the book and registers the first update
n+11  upd_valid is high
===== ============================================================================================

Book SRAM reads fall in even cycles after n and writes in odd ones, so back-to-back tasks share the
book SRAMs without conflict.

================================================= ======
One TAS delta to its first implied update          Cycles
================================================= ======
Accept cycle to input register                     1
Ingress decode to modify (c to c+5)                6
Decision and capture (n = c+6, n+1)                2
Encode and row reads (n+2 to n+5)                  4
Merger or grid (n+6 to n+8)                        3
Published read, write and compare (n+8, n+9)       1
Emitter select and output register (n+10, n+11)    1
Total                                              18
================================================= ======

The table counts a delta whose effect is in the first task that it marks. The sequencer starts
one task every two cycles, so each later task adds two cycles. A reference estimate writes no row
and is applied at the end of c+3, so its first task is decided in c+4, two cycles before a level
delta's would be.

================================== =========== ===========
Delta, cycles to its first update  First task  Last task
================================== =========== ===========
Outright or calendar level, shift  18          18
TAS level                          18          20
Reference estimate                 16          22
================================== =========== ===========

Every delta therefore offers its first update within the limit of 22 cycles, whichever of its
tasks holds its change. Contention adds the wait for free SRAM cycles, and output backpressure
adds the time that upd_ready is low.

Units
-----

=================== ========== ===========================================================================
Unit                Clock      Job
=================== ========== ===========================================================================
tas_ingress         clk        Accept slots, decode, read-modify-write with row forwarding, ladder SRAM
                               requests, dirty marks and counter events
tas_window          clk        Bitmaps, bases and reference estimates; best ticks for a task
tas_rebuild         clk        Dirty flags and sequence numbers, task choice, ladder and book SRAM ports,
                               lane masks, compare, masks and copy bits, rebuild time, guard
tas_merger          clk        Synthetic rows from the outright and TAS windows
tas_grid            clk        Implied rows from the TAS legs and the calendar window
tas_emitter         clk        Row queue, changed-mask scan and update words
tas_regs            clk        Registers and counters, clk half of the AHB handshake
tas_ahb             HCLK       AHB-Lite front end, HCLK half of the handshake
tas_sram            clk        fakeram7_64x256 wrapper
tas_clock_gate      either     ICG wrapper, test enable from scan_en
tas_sync            either     Two-flop synchronizer
=================== ========== ===========================================================================

The top ``giske_tas`` connects units, instantiates the ten SRAM wrappers and holds the activity
gate with its enable register (see "Clock gating"). For a bid,
window lane k of a ladder whose best lane is b is lane b - k of the first row when b >= k, else
lane b - k + 8 of the second row. For an ask it is lane b + k of the first row when b + k < 8, else
lane b + k - 8 of the second. The rebuild decodes this position for every window lane in n+4 and
registers it one-hot (16 positions, the second row counted as 8 to 15). In n+5 it picks the D
window lanes of each ladder from the registered first row and the arriving second row, and the
merger and the grid start from these lanes. The TAS lanes feed both units, so the rebuild
registers them twice, once for each.

Unit ports
----------

The top connects the units by these signal groups. Task h is 2m + side, ladder bank b is 0 to 3
for the outright SRAMs, 4 and 5 for TAS and 6 and 7 for calendar, and book k is 0 (synthetic) or
1 (implied). Every unit registers rst_n once and resets synchronously from that register. Units
with such a register take the port clock as ``free_clk`` for it and the gated clock for the rest.

================================ ==================== =====================================================
Signals                          From, to             Meaning
================================ ==================== =====================================================
entry_phase                      ingress, rebuild     High in cycles with the parity of c, the only
                                                      cycles in which a task may start
plan_read, plan_write [7:0]      ingress, rebuild     Banks that the ingress reads in cycle now+3 and
                                                      writes in now+4 (a superset)
ingress_bank_enable [7:0],       ingress, rebuild     The ingress request this cycle, which always wins
ingress_bank_write,                                   the ladder port mux
ingress_address [5:0]
ingress_write_data [255:0]       ingress, SRAMs       Write data of every ladder SRAM
ingress_dirty, ingress_sequence  ingress, rebuild     Task marks of one level delta or shift and its
[31:0], ingress_level                                 sequence number, for one cycle, registered at the
                                                      end of c+5. ingress_level is high when the marks
                                                      come from a level change.
estimate_dirty,                  ingress, rebuild     Task marks of one reference estimate and its
estimate_sequence [31:0]                              sequence number, for one cycle, registered at the
                                                      end of c+3
config_dirty [31:0]              regs, rebuild        Task marks of a register write
guard_pause                      rebuild, ingress     Refuse the next two accept slots
lookup_*, update_*               ingress, window      Target ladder and slot (c+3), its base and
                                                      occupancy (c+4), and the bitmap or base change
                                                      (end of c+5)
estimate_update, estimate_month, ingress, window      REF change of a reference estimate (end of c+3)
estimate_value
capture_valid, capture_task      rebuild, window      Task to capture in n+1
outright_*, tas_*, leg_*,        window, rebuild      Best tick or slot, best TAS price, empty flag,
calendar_*                                            base and bitmap of the task's four ladders,
                                                      registered at the end of n+2
merger and grid inputs           rebuild, merger,     The D window lanes of each ladder, the distance
                                 grid                 from the book's best and the lane masks, in n+6
synthetic_row, implied_row,      merger, grid,        New rows, valid in n+9, each with a flag that
synthetic_filled, implied_filled rebuild              it holds a level
row_write, row_task,             rebuild, emitter     Rows written in n+9 with their changed levels,
row_select, \*_changes,                               best prices and sequence number. row_select is
\*_best, row_sequence                                 the task one-hot.
emitter_read, book_free,         emitter, rebuild     Book SRAM reads for books that are not queued, in
published_*                                           free cycles
month_enable, tick_offset,       regs, window,        Configuration
month_code                       ingress, emitter
event_*, rebuild_*, guard_event, units, regs          Counter events and status
update_sent, emitter_busy
request*, acknowledge*           ahb, regs            The four-phase handshake
lookup_next_request, _book,      ingress, window      The stage 2 lookup, from which the window
_ladder                                               registers its decoded selects at the stage 3 edge
\*_active, in_reset              units, top           Work in flight and a unit's rst_n register low,
                                                      the enable terms of the activity gate
================================ ==================== =====================================================

Clocks and resets
-----------------

========= ========== ============== =========================
Clock     func       shift          Setup / hold uncertainty
========= ========== ============== =========================
clk       1.111 ns   10 ns          30 / 8 ps
HCLK      4 ns       10 ns          100 / 8 ps
========= ========== ============== =========================

The modes are func and shift (constraints/func.sdc and constraints/shift.sdc). Setup and hold are
signed off at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF.

The register file lives in the clk domain. An AHB transfer crosses by a four-phase handshake:
the HCLK half raises a request with the address, write flag and write data held stable, the clk
half synchronizes it, copies the held words into its own registers, performs the access in the
next cycle and raises an acknowledge with the read data and an error bit held stable, and the HCLK half synchronizes that, ends the transfer and drops the
request. The clk half drops the acknowledge once it sees the request low. The held words are a
qualified crossing, selected by the synchronized request or acknowledge. Both bounds are set by
set_max_delay of one clk period.

The clk half of the handshake is reset by HRESETn, registered once on HCLK and then synchronized, not by rst_n. While
rst_n is low it answers each request with an acknowledge and the error bit and touches no
register. After HRESETn alone the HCLK half raises no request until the synchronized acknowledge
reads low. rst_n is registered once before it fans out, and its minimum of 4 cycles covers that
register, the one-cycle pipeline clear and the output registers. HRESETn's minimum of 4 HCLK
cycles (16 ns) holds the synchronized reset in the clk half low for at least 12 clk cycles, which
clears an acknowledge in flight.

Clock gating
------------

Clock gating has two levels. The activity gate ``u_activity_gate``, a ``tas_clock_gate`` instance
of ICGx8DC in the top, stops the whole gated tree of clk while the block is idle. It takes the
place of the tree's first buffer. Below it, leaf gates next to their registers each cover one
register group with one enable (a ladder's bitmap, a base, a configuration word, a pipeline
stage), ICGx1 up to about 16 flops and ICGx2 or ICGx4 above that.

A small free-running group is clocked by clk ahead of the activity gate: the gate's enable
register and its drain counter, the rst_n register of each unit, and the two-flop synchronizers
of the clk half of the AHB handshake. Every other clk flop and every SRAM clock pin is behind the
gate. HCLK is not gated at the root.

The enable register ``activity_q`` is set at an edge when any of these terms held in the cycle
before it:

============================== ==============================================================
Term                           Holds while
============================== ==============================================================
Delta offered                  delta_valid is high at the port
Ingress                        a delta is in the ingress pipeline or its read-modify-write
Rebuild                        a rebuild task is dirty or in flight, or a book write is pending
Emitter                        a queue or skid entry is held, a changed-mask bit is still set,
                               or a book read is outstanding
Transfer                       upd_valid and upd_ready are both high at the ports
Register access                the synchronized request or the acknowledge of the clk half of
                               the AHB handshake is high
Reset                          rst_n is low at the port, a unit's rst_n register is low, or
                               the synchronized HRESETn of the clk half is low
============================== ==============================================================

``activity_q`` is cleared only after no term has held for 4 cycles in a row. The drain covers
registers that take an event one or two cycles after its cause, such as the event counters and
the UPDATES count. The gate's enable pin takes ``activity_q`` or the transfer term directly from
the ports, so the edge that completes a stalled transfer passes without waiting for the enable
register. An output word held by upd_ready low needs no edge until the transfer, so a stalled
trigger block does not hold the tree open. The gate's test-enable pin takes scan_en, so the gate
is open throughout scan shift.

While ``activity_q`` is low, delta_ready is low. A delta offered then sets ``activity_q`` at the
next edge, and delta_ready resumes its pattern of every second cycle. The first delta after idle
is therefore accepted at the second or third rising edge after delta_valid rises, one cycle later
than when the block is awake. Its update latency, counted from acceptance, is unchanged. An AHB
transfer that arrives while the gate is closed sets ``activity_q`` once its request is
synchronized and takes one more clk cycle than otherwise. rst_n low sets ``activity_q`` at the next
edge, so its minimum length of 4 cycles still covers the reset.

The enable is timed at SS like any register input, with the transfer term as a clock-gating check
from upd_ready (500 ps input delay) and upd_valid. delta_valid (445 ps input delay) reaches only
the enable register. Event counters count events only, so no counter that software reads stops
while the gate is closed.

Of the 350 ps insertion limit at SS on extracted wires, the pin to the activity gate and the gate
get about 50 ps, the trunk to the leaf gates' clock pins about 160 ps, and the leaf gate with its
leaf net about 90 ps. That is 300 ps on the global-route estimate, with 30 ps for the extracted
wires over the estimate and 20 ps of margin. The trunk is a designed tree from the clock pin to
the centre of the logic band and from there to balanced taps. The free-running group and the
ungated flops are few, and their branch carries delay to arrive with the gated sinks. Clock wires
are estimated on M5 to M7 and routed on M4 to M7, because over the SRAMs M6 is the only free
horizontal layer. The macro clock pins may be clocked up to 40 ps early to save hold buffers on
their 50 ps hold time, and that offset counts inside the 80 ps skew limit, which is measured over
every sink.

A register group whose flops are placed more than 70 um apart gets copies of its leaf gate, one at
the centre of each part, with the same enable and scan enable, so that no leaf net spans the core.
The copies are made in the clock-tree stage and the RTL keeps one gate per group.

Idle power is measured at SS, where the 15% target is set, and also reported at TT, with
leakage, the gated tree, the ungated tree with the free-running group, and HCLK given separately.
Once the activity gate closes, leakage is most of what remains, so flops and quiet register banks
(bitmaps, bases, configuration) and hold buffers use RVT, the datapath LVT, and SLVT stays near
5% of cells, on critical paths and in the part of the trunk that the insertion budget needs.

Scan
----

Scan uses mux-D flops (SDFH), swapped for the functional flops and stitched into 16 chains by the
project's own scripts: 15 chains on clk and chain 15 on HCLK, balanced by location. No chain ends
on the first stage of a synchronizer. ASAP7's SDFH has only an inverted output, so a chain inverts
at each flop. Shift runs at 100 MHz on both clocks with scan_en high, which also opens every clock
gate and holds every SRAM's chip enable low.

Floorplan
---------

The outline follows from a starting utilization of 52%, counted as synthesized standard-cell area
plus macro area over the core area, at an aspect ratio of 1.7 to 1. The plan's estimate of 7,500
um2 of cells gave a core of about 44,000 um2. The RTL at freeze synthesizes to 13,955.5 um2 of
standard cells (104,646 cells), which with the 15,561 um2 of macros fixes the outline below. The
core sits 1.08 um inside the die on every side.

========== ============ ============ ============
Outline    Width (um)   Height (um)  Area (um2)
========== ============ ============ ============
Die        313.146      184.680      57,832
Core       310.986      182.520      56,761
========== ============ ============ ============

The macros (33.25 x 46.8 um, pins on one side edge on M4) sit flush with the north and south core
edges, ordered by the data flow from west to east: OB0, OB1, TB0, CB0 and SYN in the north row,
OB2, OB3, TB1, CB1 and IMP in the south row. The outright banks lie near the ingress at the west
edge, the TAS and calendar banks beside the merger and grid, and the book SRAMs beside the emitter
at the east edge. Read-data pins lie at the low end of the pin edge, so the north row uses R0 or
MY and the south row MX or R180, which turns read data toward the logic band in both rows. Pin
edges face channels at least 20 um wide.

Deltas enter on the west edge and updates leave on the east edge. The AHB, scan, clk and rst_n
pins are on the south edge, clk at its centre. Signals use M1 to M7, and M8 and M9 carry power
only. The grid has M1/M2 rails, M5 and M6 straps over the core and macros, and M8 and M9 straps,
with the block's supply pins on M9. The static IR drop limit is 2.5% per rail, with 3 mW per macro.

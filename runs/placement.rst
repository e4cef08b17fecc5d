First placement of the full design
==================================

Run: ``make place`` stages on the RTL of commit cfa6f25 (before HRESETn was registered on
HCLK), 8 threads, stages read from build/giske_tas/. Synthesis took 375 s, the power grid 227 s,
timing-driven global placement about 50 minutes, scan stitching and detailed placement about
4 minutes. The detailed placement stage was run by hand after the global placement script
stopped on a line edited while it ran; the database it saved is the one that stage writes.

Floorplan and scan, from flow/check_floorplan.tcl on the placed database (115 passed, 0 failed)::

  pass  core 316.926 x 186.840 um, aspect 1.696 against 1.7
  pass  starting utilization 52.00% from 15228.4 um2 of synthesized cells, against 52%
  pass  placed utilization 54.99%, at most 10 points over the start
  pass  chain 15: 86 flops on HCLK, against HCLK
  pass  clk chains from 1127 to 1128 flops

Timing at SS in func mode, ideal clocks, placement parasitics, from the detailed placement log::

  worst slack max -1140.76
  worst slack min -6.56
  tns max -462111.97
  Startpoint: HRESETn (input port clocked by HCLK)
  Endpoint: u_regs/u_sync_reset.first_stage$_DFF_P_
  Startpoint: u_ingress/lookup_ladder[0]$_DFF_P_
  Endpoint: u_ingress/stage5_occupied$_DFF_P_
                                 -405.87   slack (VIOLATED)

The worst path was the HRESETn input into the clk-side reset synchronizer, which carries the
2.2 ns AHB input budget into a one-period crossing bound. Commit 31ec666 registers HRESETn on
HCLK first. The worst path inside clk is the ingress window lookup: the registered ladder and
slot index fan out through a chain of five BUFx5 stages (fanout 47 to 66 each, 575 ps) to the
selection of one bit out of the 2,048 outright occupancy bits, then through ten levels of the
mux tree. That lookup needs a cycle of its own or a decoded, replicated index, and the grid and
rebuild stages need the same reading. The placed design is therefore far from the 5% bar
(-55 ps), and no part of it was repaired for setup yet.

The scan enable net reaches every SE pin unbuffered (slew 212 ns against 320 ps), because
repair_design ran before the swap added its loads to the net. Thresholds at placement: 126,161
RVT, 10,325 LVT and no SLVT cells (0%, limit 25%), since SLVT is barred until the repair after
placement and ABC was not used for mapping.

========================== ========== ==================
Figure                     Placed     Target
========================== ========== ==================
Setup WNS, SS func (ps)    -1,141     -55 (5% bar)
Setup WNS inside clk (ps)  -406       -55
Setup TNS (ns)             -462
Hold WNS, ideal (ps)       -6.6
Overflow                   not routed
Placed utilization         55.0%      62% at most
Area (um2)                 32,560
SLVT share                 0%         25% at most
========================== ========== ==================

Not run: the trial clock tree on this database (it ran only on a stand-in top while the scripts
were written, where it missed the split budget: trunk 287 to 418 ps against 260, skew 247 ps
against 80), the idle and full-load power estimates, and global routing.

Run 32, the first full pass of the flow's own tree, and the ECO's clock balance
===============================================================================

Runs 32 to 35 of the table. Run 32 is ``make signoff`` on a clean checkout of commit 72dd07d: the
first full pass with the flow's own group trees and the trunk on TopMetal1 (4c4ec4c, 1ca95d3,
bbd166a), the third ECO round for shift-mode hold (db0512d) and the RTL of 77970d1 and 037e0a1.
Runs 33 to 35 are trials beside it.

Run 32: make signoff from a clean checkout of 72dd07d
-----------------------------------------------------

``git clone`` of the repository at 72dd07d into a new folder with a new empty build folder, then
``make signoff`` on eight threads, beside the trials. Synthesis to the stitched chains took 10
minutes, the tree 13, global route 9, detailed route 78 (no violation left), and the ECO rounds 71, 45
and 42 minutes; the final database and GDS followed at 12:07, 4 hours 35 minutes after the start.

The sign-off command's results as they stood when this record was written (DRC and goals still
running):

=============  ========  ====================================================================
check          result    figure or first miss
=============  ========  ====================================================================
design, size   pass
structure      pass
equiv          pass      6 of 6
bench          pass      20 of 20
gatesim        pass      24 of 24
coverage       pass      10 of 10
crossings      pass      11 of 11
placement      pass
antenna        pass
grid, macros   pass      7 of 7, 19 of 19
parasitics     pass
corners        pass      15 of 15
exceptions     pass
constrained    pass      26 of 26
sdc            pass      34 of 34
power          pass
lvs            pass      13 of 13
rtl            pass      7 of 7
routing        pass      6 of 6
rebuilt        open      0 of 7 views equal: views/ holds run 25's
ir             error     the supply sources at run 25's taps lie on no wire of VDD or VSS
slack          open      func setup -1.574 ns (42 endpoints, TNS -20.99 ns), from the core reset
                         synchronizer through the reset tree and a lane's job_ready
                         (``rst_n & ~pending_valid``) into the scheduler; hold, recovery and
                         removal met in every mode and corner; capture and shift output setup
                         -9.09 ns at scan_out[7], timed from group 2 while its chain ends in
                         group 1
clocks         open      typical slew 346 ps against 150 ps at u_hash_keys' BIST flag, 5 of
                         11,515 pins (the flags on their macros' clock buffers)
electrical     open      slow: slew on 9 pins (u_eb_lo B_BM[5] 0.712 ns against 0.595 ns) and
                         capacitance on 2 (SRAM data outputs, 67.7 fF against 64 fF); typical
                         10 and fast 15 pins, all SRAM pins on tie cells of eight
=============  ========  ====================================================================

Against run 25, the tree and ECO changes closed test-mode hold (the third ECO round) and cut the setup
miss to -1.57 ns on 42 endpoints from -1.60 ns on 124; the worst path is new. Commit 5e220b1 (tie
cells, BIST flags) postdates the run, and constraints commit 5a32947 fixes the scan port groups.

Own checks: scan-sim (16 chains flushed), gate-bist, gate-reset and check-scan-ir pass. scan-check
fails on group_share (group 0 holds 36.2% of the scan flops, over 35%: the 1,024 subkey flops of
77970d1 joined it) and on the four scan ports whose group the SDC still gave by run 25's shares.
check-physical passes utilization (52.0% at the start, 58.3% final), hold cells (1.03%), taps and chain
balance, and fails:

=======================  ==========  =========  =========================================
tree                     insertion   skew       note
=======================  ==========  =========  =========================================
func, slow               3.185 ns    0.928 ns   90 sinks over 3.0 ns, group 1 last
func, fast               1.751 ns    0.683 ns   u_eb_lo A_CLK slew 0.458 ns against 0.380
shift scan_clk0, slow    3.420 ns    1.659 ns   the ring node first, at 1.761 ns
shift scan_clk1, slow    3.587 ns    0.882 ns
shift scan_clk2, slow    3.115 ns    0.458 ns
shift scan_clk3, slow    3.127 ns    0.743 ns
=======================  ==========  =========  =========================================

and layers: 29 signal nets reach TopMetal1 (eb_raddr[1], key_wr_data[43] of lane 0 and others), none
of them in the routed database before the ECO. The ECO's detailed route takes signals up to TopMetal1 so
as to accept the trunk's wires, and its reroute used that layer.

The trunk is on TopMetal1 at last: 1,016 um on the trunk's corner net and 202 um on the root's, and no
other net on that layer (read from the routed database). The tree, routed and extracted by the flow at
the slow corner, reaches the muxes at 0.94 to 1.20 ns and the registers at 2.35 to 3.38 ns:

=====================  ======  ======================  =============
branch                 sinks   registers (ns)          median (ns)
=====================  ======  ======================  =============
group 0 leaves         3,788   2.35 to 3.35            2.50
group 1 leaves         842     2.89 to 3.38            2.95
group 3 leaves         2,296   2.44 to 3.17            2.52
gate clone buffers     4,201   2.40 to 3.17            2.62
SRAM clock buffers     28      2.38 to 3.02            2.69
=====================  ======  ======================  =============

The layout picture in runs/layout.png is run 32's final database (make layout-picture). The lookup's
registers lie on both sides of the die, west and east of the key macros.

Group 1 ends last. Its registers are spread over the die, so its root buffer drives three branches
2.5 mm apart (0.71 ns for that level, 0.633 pF), and its mux drives the root buffer over a 0.14 pF net
(0.52 ns, 0.46 ns of slew). The tree stage's group balance had judged group 0 the latest on estimated
wires and delayed groups 2 and 3 instead.

Run 33: SRAM tie cells and BIST flags (commit 5e220b1)
------------------------------------------------------

Run 32's floorplan, then global placement to global route with the scripts of 5e220b1 on four
threads. Global placement gave the SRAM pins of every tie net tie cells of two (1,063 new cells,
marked as inserted so that the starting utilization stays at the netlist's 52.0%), and the tree stage
kept the BIST flags on the register trees. At the tree stage no register clock pin is over 150 ps
(worst 72 ps) and the placement estimate lists no SRAM tie pin over its limit; run 30 had two flags at
163 and 353 ps. Global route: no overflow, setup -0.35 ns (TNS -2.27 ns), hold -0.15 ns; run 32 at
the same stage, -1.54 ns (TNS -15.97 ns). The detailed route was stopped to free threads for run 35.
A CI trial of 5e220b1 passed (check-floorplan 10 of 10 with the same die, 2,499 s on three threads).

Run 34: the ECO's group balance on run 26
-----------------------------------------

A first ECO balance measured each group's mean register arrival in the extracted view and put
sg13g2_buf_16 after the muxes of the early groups (run 26's routed database: group 3 0.39 ns early,
four buffers; group 0 one). It ran through repair and rerouting without error but was stopped, because
run 32 showed that a balance by group means moves the early groups' late tails further out: group 0's
latest register (3.35 ns) would have moved to about 3.6 ns.

Run 35: the ECO's leaf balance on run 32
----------------------------------------

The ECO now balances leaf by leaf (flow/eco.tcl, CLOCK BALANCE). In each functional round it measures
every leaf's registers in the extracted view. A leaf that ends after 2.9 ns hangs from the net above its
parent where that net has room under the fanout limit; then every leaf that ends earlier than the
latest less 0.45 ns gets sg13g2_buf_4 buffers ahead of it (about 0.09 ns each). Run 35 ran the ECO on a
copy of run 32's routed database on seven threads.

=========================  ======================  ============================  ==================
run 35                     registers (ns)          setup, slow (ns)              hold (ns)
=========================  ======================  ============================  ==================
run 32 routed, before ECO  2.35 to 3.38            -1.79 (TNS -90.15)            -0.30
after round 1              2.61 to 3.33            -1.46 (TNS -24.53)            -0.12
after round 2              2.54 to 3.29            -1.27 (TNS -12.72)            -0.18
run 32's own ECO, round 2  --                      -1.58 (TNS -21.08)            +0.05
=========================  ======================  ============================  ==================

Register figures are the latest rising clock arrival at each register with the SDC's derate, as
check-physical reads it, from the flow's extraction at the slow corner. The first round put 2,609
buffers ahead of 1,266 leaves and moved 17 late leaves up a level; the second added 794 buffers ahead
of 688 leaves and moved 4. After two rounds 98% of the registers lie within 2.81 to 3.18 ns, but the
latest stays at 3.29 ns: the late leaves of group 1 found no room under the fanout limit above their
parents. The hold miss at u_hash_keys' data input followed the second round's delay on seven SRAM
clocks, so SRAM clocks now take delay in the first round only (commit 2860ebe). The insertion delay
needs the top of the group trees rebuilt: the root buffer beside its mux, and the long top-level
branches with a lower resistance than Metal2 to Metal5 give.

What failed or went unchecked
-----------------------------

- Run 32's DRC and goals never reported: the machine stopped the run while the command was in DRC.
  Three of its decks had finished by then with no violation (the back-end deck and two of the six
  extra decks); the other decks, the goals check and the verdict are missing.
- Run 33 stopped before detailed routing, so the tie cells and the flags have no extracted or signed-off
  figure yet.
- Run 35 ran two of the ECO's three rounds and no sign-off check.
- Run 32's own-check fails are listed above; the ECO's signals on TopMetal1 and group 0's share are
  open (rows clock_trunk_layers and scan_group_share).
- The worst setup path runs through the reset tree into the scheduler; no fix has been tried.
- Run 32's IR check could not run: the configuration's supply sources named run 25's tap positions,
  which lie on no wire of the larger die (fixed in the configuration after the run).

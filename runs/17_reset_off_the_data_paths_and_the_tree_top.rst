Run 36, the reset off the data paths, and trials 37 to 41 on the tree's top
===========================================================================

Runs 36 to 42 of the table. Run 36 is ``make signoff`` on a clean checkout of commit 8f7975a, which
takes the core reset tree off the lanes' job_ready and removes the rebuffer chains that setup repair
strings on side paths. Runs 37 to 41 are trials beside it for the commits that followed: the trunk
extended to each group's root net, a data slew limit of 1.0 ns before routing, the ring logic in scan
group 1, the lanes' clock gates enabled from the reset-end register and leaf clusters of 120 um.

Run 32's worst paths
--------------------

Run 32's setup miss (-1.574 ns on 42 endpoints) had two causes that the layout could not fix. A lane's
``job_ready`` was formed as ``rst_n & ~pending_valid``, so the first edge after the reset's release
timed the whole core reset tree (1.83 ns) into the scheduler's lane choice. And setup repair at global
route had strung rebuffer cells in series, one a pass, on side paths: ten chains of 4 to 75 cells, 161
in all, the longest putting 9.3 ns on the scan link from the core reset synchronizer to the ring node
(-1.18 ns against its 8.51 ns bound). A register that the reset clears and the free clock sets now gives
``job_ready`` (8f7975a), and every run of at least four linked rebuffer cells is removed after each
setup repair (tried on run 32's global-route database: 161 cells removed, none left).

The signed-off paths after those also showed long nets on weak drivers: 2,398 pins over 1.0 ns of slew
at the slow corner, among them a register output at 1.43 ns and a nor2 at 1.32 ns on the next path
(2.95 ns of cell delay between them), all under the kit's limit of 2.5 ns.

Run 36: make signoff from a clean checkout of 8f7975a
-----------------------------------------------------

``git clone`` of the repository at 8f7975a into a new folder with a new empty build folder, then ``make
signoff`` on eight threads from 14:15, beside the trials. Synthesis to the stitched chains took 12
minutes, the tree 10, global route 7, detailed route 77 (no violation left) and the ECO rounds 74, 51
and 53 minutes; the final database and GDS followed at 19:04, 4 hours 49 minutes after the start. No
stage strung a rebuffer chain of four cells or more.

========================  =============  ==============  ====================
stage (slow corner)       WNS (ns)       TNS (ns)        source
========================  =============  ==============  ====================
placement                 -0.13          -0.83           placement estimate
tree                      -0.09          -0.29           placement estimate
global route              -0.19          -0.42           global-route estimate
routed, before the ECO    -0.99          -61.57          flow extraction
after ECO round 1         -0.57          -3.88           flow extraction
after ECO round 2         -0.56          -3.17           flow extraction
final                     -0.17          -0.28           kit extraction
========================  =============  ==============  ====================

Once routed, the worst paths ran through nets far longer than the estimates had them: an sg13g2_nand3_1
on 247 fF (3.3 ns of slew, 2.9 ns of delay) and an sg13g2_nor2_1 on 254 fF in the statistics and
register access units (-0.99 ns), and the clone enables of lanes 1 and 2 (169 of the 208 failing
endpoints, up to -0.62 ns), whose gate took ``~rst_n`` into its enable and so timed the reset tree into
every clone. The routed
registers arrive at 2.11 to 3.47 ns (median 2.49 ns, 95% by 2.82 ns; run 32: 2.35 to 3.38 ns), the
latest in lane 0's macro data registers and memory BIST, at the far end of group 1's root net, whose
wire alone took 0.35 ns on Metal2 to Metal5.

The ECO's first round balanced the routed tree: 4 leaves climbed a level and 1,614 leaves took 7,692
delay buffers towards the window below the latest register, 8,101 cells in all and 13,424 nets routed
again. After that round the registers span 2.62 to 3.17 ns, within the skew limit but over the insertion
limit, and setup reads -0.57 ns (TNS -3.88 ns, worst at the egress's out_final) with hold at
-0.15 ns (flow extraction, slow corner). The second round moved 75 late leaves up a level and gave 3
leaves 6 buffers, and its hold repair (109 buffers) met hold in its own view, while the extraction
after it still read -0.27 ns at lane 0's round-key SRAM inputs, whose clocks the first round had raised
with the registers (commit 6d156eb keeps the SRAM clocks at the early edge of the window). The third
round repaired shift-mode hold alone (141 cells). The final database reads -0.17 ns of setup on three
endpoints at the egress's out_final and +0.02 ns of hold in functional mode with the kit's extraction
at the slow corner, at 61% utilization. The balance raises the early leaves to the latest rather than
lowering it, so the insertion delay stays that of the latest branch.

The sign-off command's results as they stood when this record was written (the command was still
running):

=============  ========  ====================================================================
check          result    figure or first miss
=============  ========  ====================================================================
lock, design   pass      2 of 2, 14 of 14
size           pass
structure      pass      7 of 7
bench          pass      20 of 20
crossings      pass      11 of 11
equiv          pass      6 of 6
coverage       pass      10 of 10
grid           pass      7 of 7
placement      pass      3 of 3
antenna        pass
parasitics     pass      3 of 3
corners        pass      15 of 15
power          pass      4 of 4
exceptions     pass      3 of 3
constrained    pass      26 of 26
sdc            pass      34 of 34
routing        pass      6 of 6
clocks         pass      every item of 37 (the one fail is the pending row of run 32's clock
                         pin slew, which no longer fails)
rebuilt        open      0 of 7 views equal: views/ held run 25's
electrical     open      one pin at the slow corner, u_eb_lo A_DIN[7] 0.614 ns of slew against
                         0.595 ns; typical and fast pass (run 32: 9, 10 and 15 pins)
slack          open      func setup -0.555 ns at the slow corner on 25 of 24,552 endpoints (TNS
                         -3.18 ns), u_buffer.read_pointer[1] to the egress's out_final[7]; func
                         hold -0.064 ns at the fast corner on 6 endpoints (the lookup's
                         sc_capture to register access cmd_rdata); capture and shift hold
                         -0.003 ns at the fast corner at u_counters_sa A_ADDR[5] from memory BIST
=============  ========  ====================================================================

Of our own checks, scan-sim (16 of 16 chains flushed), gate-bist (13 of 13 macros), gate-reset and
check-scan-ir (VDD 0.51%, VSS 0.73% of 1.32 V at 1.25 times the random-fill shift power) pass.
Check-physical fails: functional insertion 3.591 ns and skew 0.821 ns at the slow corner (2.042 and 0.706
ns at the fast corner), shift insertion 3.105 to 3.930 ns at the slow corner with scan_clk0 and scan_clk1
over the skew limit (0.681 and 0.782 ns), and 22 signal nets on TopMetal1 after the ECO; clock pin slew,
hold cells (1.19%) and utilization (52.0% at the start, 60.5% final) pass. The command's IR (2 of 2),
mutants, RTL rules (7 of 7) and LVS (13 of 13) passed as well.
Scan-check fails group_share (group 0 at 36.2%, fixed in e8ffbff) and coverage: 81 scan flops of lane 1
reach scan_en through 101 sg13g2_buf_2 in series, which placement built while scan_en was free for
repair, one more than the chain definition follows (row scan_enable_chain).

Trials
------

All from the flow's scripts of the named commit (uncommitted for runs 37 and 38) on four or three
threads; figures at the slow corner with each stage's own estimate.

=====  ==================================  ==========  ==========  ==========  ===========================
run    from                                placement   tree        global      note
                                                                   route
=====  ==================================  ==========  ==========  ==========  ===========================
37     run 32's tree, trunk to the roots   --          --          -1.65       18 trunk nets; 161 chain
                                                                               cells removed; the old
                                                                               reset path; stopped in
                                                                               detailed route
38     run 36's floorplan, trunk and       -0.12       0.00        -0.04       1,175 repair buffers in
       slew limit 1.0 ns                   (-0.69)     (0.00)      (-0.14)     placement against 553,
                                                                               +1% cell area
39     synthesis of e8ffbff                -0.13       -0.06       -0.02       scan shares 32.9, 18.3,
                                           (-0.83)     (-0.23)     (-0.05)     28.9, 20.0%; 4 levels,
                                                                               group means 2.58 to 2.70
40     run 39's stitched database, leaf    --          -0.07       -0.16       3 levels, group means 2.41
       clusters of 120 um                              (-0.13)     (-3.39)     to 2.49; worst the clone
                                                                               enables from the reset
41     synthesis of dd8a732                -0.10       -0.08       -0.21       3 levels, group means 2.45
                                           (-0.55)     (-0.08)     (-1.48)     to 2.51; worst the
                                                                               scheduler from a lane
=====  ==================================  ==========  ==========  ==========  ===========================

Figures are WNS with TNS in parentheses, in ns. No trial's global route overflowed.

- The trunk (e8ffbff) now includes each group mux's output, its balance buffers and its root buffer's
  net, 18 nets routed on Metal5 and TopMetal1.
- The slew limit (e8ffbff) doubled placement's repair buffers for 1% of cell area and moved the tree
  stage and global route of run 38 to within 0.04 ns.
- The ring logic in group 1 (e8ffbff) brings group 0 to 32.9% of the scan flops. The ring's tree needed
  five balance buffers to come within 0.15 ns of group 1's at the tree stage (run 39).
- Leaf clusters of 120 um (dd8a732) give group 0 499 leaves, under the 512 that three levels of eight
  reach, so every group drops a level, and the groups' mean arrivals at the tree stage fall by about
  0.2 ns. With the tree one level shallower the clone enables from the reset tree became run 40's
  worst paths; dd8a732 also takes the reset off the lanes' gate enables, and run 41's worst path is
  then the scheduler's lane choice from a lane's pending_valid, launched at 2.47 ns and captured at
  2.18 ns.

Run 38 routed: the trunk to the roots
-------------------------------------

Run 38 takes run 36's floorplan through placement, the tree, global route and detailed route (no
violation left) with the trunk extended to each group's root net and the slew limit of 1.0 ns, on the
same netlist as run 36. Both routed databases were extracted by the flow and measured at the slow
corner before any ECO:

=================================  ==========  ==========
registers' clock arrival (ns)      run 36      run 38
=================================  ==========  ==========
earliest                           2.11        2.05
median                             2.49        2.38
95%                                2.82        2.69
99%                                3.05        3.00
latest                             3.47        3.26
group 1 root net, wire             0.35        0.09
group 0 root net, wire             0.14        0.12
setup WNS, func                    -0.99       -0.43
setup TNS, func                    -61.57      -21.99
pins over 1.0 ns of slew           2,482       473
=================================  ==========  ==========

On TopMetal1 and Metal5, group 1's 2.3 mm root net lost three quarters of its wire delay, and the
level-three buffers that it drives became 0.12 ns faster on the sharper slew (0.37 to 0.25 ns), while
the root buffer took 0.05 ns more for the wider wire's capacitance. The latest registers are still group 1's (lane
0's macro data registers and memory BIST, 3.24 to 3.26 ns), at the end of a leaf net 1.1 mm from its
level-one buffer, since group 1's units lie in the northwest and in the south band. Run 38's worst
paths are the clone enables of lanes 1 and 2 from the reset tree, which commit dd8a732 removes; with
the slew limit before routing, the pins over 1.0 ns fell from 2,482 to 473.

Run 42: commit dd8a732 routed
-----------------------------

Run 42 is ``make signoff`` on a clean checkout of dd8a732 whose build folder was seeded with run 41's
(the same commit's stages through global route, made on three threads), so make started at detailed
route, on eight threads from 17:43; the route ended with no violation. Measured like runs 36 and 38
(flow extraction, slow corner, before the ECO), its registers arrive at 1.97 to 2.85 ns (median 2.25
ns, 95% by 2.49 ns, 99% by 2.67 ns), the first routed tree of this flow whose latest register the
flow's extraction puts under 3.0 ns; the latest are still lane 0's macro data registers. Our own check,
which reads sign-off's parasitics, put run 36's final tree later than the flow's measure (3.591 ns at
its latest register against 3.17 ns after the first ECO round), so the check's verdict on this tree
is still to come. Setup reads -0.41 ns (TNS -14.38 ns), the
worst at the enables of GHASH's 206 gate clones. The ECO's first round planned no climb and 2,208 delay
buffers on 1,218 leaves towards the window below the latest. That round ran the ECO of dd8a732 and
was stopped with the session; commit 6d156eb changes the ECO, so it is to be run again from the routed
database.

What failed or went unchecked
-----------------------------

- Run 36's sign-off (macros, gatesim, DRC, goals) and the views' checks had not finished when this
  record was written.
- Run 37 stopped in detailed routing, since run 38 covers the trunk on the newer netlist.
- Run 38 was not taken through the ECO or signed off.
- Run 42 stopped in the ECO's first round; its build folder was not empty at the start.
- Runs 39 to 41 stop at global route; no routed or signed-off figure exists for the tree of 120 um
  clusters or for the ring in group 1.

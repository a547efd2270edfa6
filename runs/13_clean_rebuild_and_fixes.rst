A clean rebuild, SRAM clock pins and the ECO's limits
=====================================================

Runs 17 to 20 of the table. Run 17 is ``make signoff`` on a clean checkout of commit 5a8a63b with an
empty build folder. Run 18 tries the tree stage's handling of the SRAM clock pins (commit d92effc) on
run 14's stitched database, through detailed route. Runs 19 and 20 try the ECO stage's repair changes
as a third round on run 16's database; run 20 is the version that the flow now runs.

Run 17: make signoff from a clean checkout
------------------------------------------

``git clone`` of the repository at commit 5a8a63b into a new folder, with a new empty build folder, then
``make signoff`` on eight threads (the default). Make ran every stage from synthesis to the GDS,
including both ECO rounds, then the sign-off command in full beside the own checks. Stage times:
synthesis to scan stitching 11 minutes, tree 5, global route 9, detailed route 72, ECO rounds 64 and
41, final database and GDS 5; the layout took 3 hours 26 minutes, and the sign-off command 95 minutes
(5,729 s, most of it in DRC) beside the own checks; make ended after 5 hours 2 minutes.

- Global route: as run 14 (no overflow; -0.54 ns, TNS -53.8 ns after repair).
- Detailed route: 44,258 violations after the first iteration (run 14: 44,198), none at the end.
- ECO round 1: 388 cells added, 3,398 nets routed again, antenna rounds 68, 5 and 0 nets; round 2: 18
  cells added, 2,405 nets routed again, antenna rounds 4 and 0 nets. The flow's extraction read setup
  -1.68 ns before round 1, -1.06 ns after it and -0.52 ns (TNS -10.38 ns) after round 2, hold +0.05 ns.

Sign-off of run 17 (build folder of the clean checkout; the lock check was not applicable there):

=============  ========  ====================================================================
check          result    figure or first miss
=============  ========  ====================================================================
design, size   pass      69,600 cells synthesized (69,581 logic cells), 10,482 registers
structure      pass
equiv, rtl     pass
bench          pass      20 of 20; 3,244.1 Mb/s, verdict latency 14 cycles (goals pass)
gatesim        pass      24 of 24
coverage       pass      100% of lines and branches
mutants        pass      28 of 30, 19 of 20 in control
crossings      pass      11 of 11
placement      pass      93,213 cells placed; utilization 57.3%
grid, macros   pass
routing        pass      no router violation; wire 7.175 m
antenna        pass      1 of 1
clocks         pass      36 of 36 (the pending rows removed after run 14)
ir             pass      0.558% (6.70 mV)
power          pass      193.17 mW on the functional workload (typical corner)
corners        pass
parasitics     pass
sdc            pass
constrained    pass      26 of 26
exceptions     pass
lvs            pass      13 of 13
drc            fail      one M2.b space or notch (0.21 um) at (1516.32, 871.32); run 14 had none
electrical     open      slow: slew on 148 pins, capacitance on 95; typical: 21 and 41; fast: 22 and 8
slack          open      func setup -1.177 ns (335 endpoints, TNS -82.19 ns); recovery -1.029 ns
                         (4 endpoints); capture and shift setup -2.366 ns (3 endpoints); hold
                         -0.100 ns (1 endpoint, fast, capture and shift)
record         open      no runs/signoff.csv row, kept for a passing layout
=============  ========  ====================================================================

The verdict line was ``SIGNOFF FAIL macsec_ingress (not signed off): 25 passed; failed: drc; open:
slack, electrical, record``. The recovery miss is new: the core reset tree reaches g_lane[2] through
two buf_1 fanout buffers (fanout41314, fanout41702: 288 fF, 1.81 ns of slew) that the ECO's
repair_design added while it judged nets by wire load (the cause below). Own checks
(build/own-checks.log): scan-check, scan-sim, gate-bist, gate-reset and check-scan-ir pass, each with
its fault case caught; check-physical fails on insertion delay (3.584 ns, slow, func; scan_clk1 and
scan_clk2 3.183 and 4.016 ns in shift), skew (1.122 ns slow; fast 0.591 ns passes) and the counter
SRAMs' A_CLK slew at the fast corner (0.455 and 0.404 ns against 0.380 ns); hold cells 1.58%
(1,495 cells), utilization 57.3%, taps, layers, TopMetal2 spacing and chain balance pass. Its fault
harness misses the skew and slew cases again (signoff/pending).

Run 18: SRAM clock pins near the registers' earliest latency
------------------------------------------------------------

The tree builder balances each SRAM clock pin against the registers with chains of delay buffers
(88 of them on run 14's tree, up to 15 in a row before one pin). In run 14 the SRAM clock pins arrived
0.3 to 1.2 ns after the earliest registers (2.74 to 3.63 ns against 2.43 ns, extracted, slow corner),
at the late end of the window where the plan puts them in the early half; with the SRAMs'
clock-to-output of up to 7 ns at the slow corner, their read paths were 80 of the 354 setup misses of
run 16. Trials on run 14's stitched database, stopped after the tree (estimated parasitics, slow
corner, latency of the rising edge with the 5% late derate; two threads each):

==============================================  ================  ================  ================
tree                                            registers (ns)    SRAM pins (ns)    delay buffers
==============================================  ================  ================  ================
TritonCTS as committed (run 14's tree)          3.24 to 3.89      3.35 to 3.96      88
``-no_insertion_delay``                         2.39 to 3.89      2.23 to 3.59      0
a buf_16 after each group mux,                  1.99 to 4.24      1.89 to 3.73      0
``-no_insertion_delay``
a buf_16 after each group mux, the builder's    1.88 to 4.05 (all sinks)            379, removed
delay buffers removed
pins hung on their own path (commit d92effc)    3.24 to 3.89      3.17 to 3.32      60 (28 removed)
==============================================  ================  ================  ================

Without the builder's insertion delay, or with a buffer after each group mux, the registers spread by
1.5 to 2.2 ns, so the builder's balancing stays and only the SRAM pins leave its chains. Each pin gets
a buf_16 beside it whose input climbs the pin's own path towards the group root until the pin arrives
within 0.05 ns of the registers' 2% quantile (3.27 ns here); three rounds took every pin there.

The stages from the tree to detailed route were then run with commit d92effc's scripts on four threads
(build/flow-x), and the routed database was extracted with flow/extract.tcl; run 17's routed database,
from the committed tree before d92effc on eight threads, was measured the same way:

=========================================  ===========================  ===========================
figure (slow corner)                       run 17, routed               run 18, routed
=========================================  ===========================  ===========================
register clock latency                     2.461 to 3.318 ns            2.447 to 3.282 ns
SRAM clock pins                            2.729 to 3.641 ns            2.278 to 2.874 ns
setup before the ECO (flow extraction)     -1.68 ns, TNS -71.66 ns      -1.25 ns, TNS -35.07 ns
hold before the ECO                        -0.38 ns                     -0.38 ns
hold buffers of the tree stage             986                          595
=========================================  ===========================  ===========================

- Tree stage: hold before its repair -0.889 ns on 799 endpoints in run 14, -0.597 ns on 606 here.
  Setup after the stage's repair as in run 14 (-0.965 ns, scan input paths).
- Global route: no overflow; the repair ended at -0.498 ns (run 14: -0.537 ns) and inserted 1 hold
  buffer (run 14: 59). The report after the second global route read -1.23 ns (TNS -89.2 ns; run 14:
  -0.54 and -53.8 ns): its worst path starts at u_parser.sl[4], whose output drove 0.31 pF with a slew
  of 1.95 ns after that route, a net that the repair before it had not seen over a limit. Detailed
  route (4 threads, 2 hours 26 minutes): 44,631 violations after the first iteration, none at the end,
  7.165 m of wire.
- The SRAM pins now arrive 0.17 ns before to 0.43 ns after the earliest register, all in the first 60%
  of the window; the window is still 1.0 ns wide and ends at 3.28 ns, over the budgets of 0.6 and
  3.0 ns, at the GHASH and lane registers behind their clock gates (row clock_tree_latency).

Runs 19 and 20: the ECO's limits and the test-mode paths
---------------------------------------------------------

Causes found in run 16's logs and reports:

- repair_design in the ECO session has no estimated parasitics and judges nets by wire load
  (EST-0027): before run 16's second round it found 32 slew and 45 capacitance violations where the
  extracted view listed 124 pins, and mended none of them (124 pins before and after, on a rerun of
  that step on run 16's database). Each net that still breaks a slew or capacitance limit at either
  corner in the extracted view now gets the next stronger size of its driver, or a buf_8 beside the
  driver where the kit has no stronger size.
- The test mode net, held at 0 by case analysis, was skipped by repair: its port buffer (buf_1) drives
  the five clock muxes and the two reset bypass muxes across the die with 3.5 ns of slew at sign-off. It
  is free while repair_design runs (the rerun above: 124 pins to 116).
- The ECO repaired in functional mode only: the SRAM-to-BIST compare paths are two-cycle paths there and
  the scan inputs have no hold check, so capture mode's -2.35 ns and shift mode's -0.113 ns were never
  repaired. For repair, the paths from the group 0 SRAMs to the compare registers get a bound of
  9.0 ns (capture mode's 10 ns step less its 1.2 ns uncertainty, less the functional uncertainty), and
  the scan inputs their hold check; both exceptions are restored afterwards. A first version bounded
  the paths from every SRAM and stopped at -2.22 ns on paths that capture mode gives 20 to 40 ns; it
  was stopped after its repair.
- Setup is repaired to a margin of 0.3 ns, since the flow's extraction read 0.5 ns better than the
  sign-off command in run 16.

Both runs read run 16's ECO database as round 3 on four threads, followed by flow/final.tcl,
flow/gds.py and ``signoff run --only slack,electrical``. Run 19 buffered all 76 nets over a limit; run
20, the version that the flow now runs (commit 4b6b631), resized 16 drivers and buffered 60, and took
1 hour 37 minutes for its round.

=====================  =======================  =======================  =======================
sign-off item          run 16                   run 19                   run 20
=====================  =======================  =======================  =======================
setup, func, slow      -0.902 ns, 354           -0.609 ns, 203           -0.862 ns, 200
                       endpoints, TNS -79.04    endpoints, TNS -25.46    endpoints, TNS -30.48
setup, capture/shift   -2.351 ns, 3 endpoints   -0.980 ns, 1 endpoint    -1.005 ns, 1 endpoint
hold, func             met                      -0.603 ns (slow), 2      met
                                                endpoints
hold, capture/shift    -0.113 ns (fast), 1      -0.603 ns (slow), 2      met
                       endpoint                 endpoints
slew, slow             157 pins                 63 pins                  72 pins
capacitance, slow      97 pins                  52 pins                  51 pins
slew, typical / fast   not counted here         19 / 20 pins             19 / 20 pins
capacitance, typ/fast  not counted here         6 / 1 pins               7 / 2 pins
=====================  =======================  =======================  =======================

Run 19's new hold miss is the buffer's own doing: a buf_8 beside g_lane[1].u_lane.macro_data[39]
took over its 0.34 pF of wire to two SRAM data inputs, so the data now arrive 0.60 ns before the
SRAM's hold time of 1.02 ns has passed. The session could not see it: the driver's net kept its extracted
wire and the buffer's new net had none until the next extraction. Run 20 therefore resizes a driver
where it can, which keeps the extracted wire on the same net, and leaves what a buffer changes to the
next round. Run 20 has no hold miss in any mode; its worst setup path (u_ghash.g_operand[2] to
u_ghash.previous[70]) is 0.25 ns worse than run 19's, with as many endpoints. The slew misses left
at the slow corner are nets that the round's own buffers and reroute changed, and the SRAM inputs at
the typical and fast corners, whose drivers no round has yet reached.

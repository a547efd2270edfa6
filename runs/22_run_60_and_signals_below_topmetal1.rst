Run 60, the signals below TopMetal1 (trial 61) and run 62
==========================================================

Run 60
------

``make signoff`` from a clean checkout of 1e0662f (the flow of ffd6d6c: five ECO rounds) with an empty
build folder, on fifteen threads (``THREADS=15``), started at 21:08. The machine of the earlier records
had been replaced, so nothing of runs 52 to 59 was at hand. Stage ends: synthesis 21:08:43, placement
21:14, tree 21:20, global route 21:27, detailed route 21:46 (17 minutes, no violation), ECO rounds 22:06,
22:22, 22:31, 22:42 and 22:51, final database 22:54, GDS 22:55, views 22:59; the sign-off command ended
at 23:51 and the own checks at 00:08.

Slow-corner func setup by the flow's own reports: placement -0.10 ns, tree -0.08, global route -0.19 (no
overflow, 9.95 m of global route), before the ECO -0.31 (flow extraction), after its rounds -0.10, -0.10,
(shift), -0.05 and +0.00. The fifth round buffered seven single-size gates, among them lane 1's
``u_round.c894`` (50.8 fF) and ``c127``, ``c219``, ``c1175``, ``c1480``, lane 2's ``c1019`` and the lookup's
``c12744``; six of them are the drivers that trial 57 buffered on run 52.

The sign-off command (``make signoff``'s, every check): SIGNOFF FAIL, 27 passed; failed: rebuilt; open:
goals, record.

- PASS design, size, placement, structure, bench 20 of 20, antenna, grid 7 of 7, crossings 11 of 11,
  equiv 6 of 6, parasitics, electrical 28 of 28, slack 57 of 57, corners 15 of 15, coverage 10 of 10,
  macros 19 of 19, mutants, gatesim 24 of 24, exceptions, constrained 26 of 26, clocks 36 of 36, sdc 34
  of 34, power (201.2 mW, clock 56.8 mW, macros 52.0 mW), routing 6 of 6 (no router violation, 7.93 m of
  wire, 14,988 um of it on TopMetal1), ir (0.565% on VDD), rtl 7 of 7, lvs 13 of 13, drc 3 of 3 (3,156 s;
  density not checked).
- slack: func setup +0.0037 ns at the slow corner, +2.05 ns typical, +2.87 ns fast; func hold +0.089,
  +0.069 and +0.047 ns; capture and shift setup +0.62 ns and hold +0.047 ns at worst.
- FAIL rebuilt: 0 of 7, since views/ held run 52's views.
- OPEN goals: die_area_um2 6,013,693 um2 against at most 5,803,600 (row macsec_ingress:goals); OPEN
  record (row macsec_ingress:record). N/A lock (no lock beside a clone outside the checkout), frozen,
  levels, faults.

Own checks: scan-check, scan-sim, gate-bist, gate-reset, check-scan-ir (VDD 0.50% of 1.32 V at 1.25
times), views and views-check pass, and so does each fault target. check-physical fails 2 of 32:

- layers: 23 signal nets on TopMetal1 (run 52: 14).
- insertion.shift.scan_clk1.slow: 3.016 ns on five sinks of one leaf, ``g_lane[0].u_lane.macro_data[0,
  1, 9, 11, 12]`` behind ``clock_gate_buffer_412`` (run 52: 2.977 ns). The same sinks arrive at 2.746 ns
  in func, so the scan clock's leg from its port to group 1's mux input is 0.27 ns slower than the trunk's
  leg, and the group's two balance buffers, which the tree stage puts after the mux to line group 1 up with
  the others in func, delay the shift clock too. Not repaired in this session; a way to judge first is to
  put the balance buffers on the trunk leg of the mux and read the capture mode's hold across the groups,
  which the same buffers now balance.

Func insertion 2.746 ns and skew 0.556 ns at the slow corner, 1.395 and 0.353 ns at the fast corner;
hold cells 1.07%; utilization 52.0% at the floorplan, 59.2% final.

Trial 61: why the ECO puts signals on TopMetal1
-----------------------------------------------

Run 60's routed database has no signal wire on TopMetal1; after the ECO's first round, 23 signal nets
have, and each of them carries an antenna diode of that round. The ECO widens the router's range to
TopMetal1 before its detailed route, so that the router accepts the trunk's wires, and the antenna repair
that follows routes the nets that take diodes at global route within that range: their guides then hold
one long vertical TopMetal1 segment each (``net34345``: 700 um, from y = 914 to 1,613 um), across the
macro columns where Metal4, the other vertical layer, is blocked. The detailed router follows the guides.

On a copy of run 60's first-round database (four threads):

- The 23 nets' wires destroyed and the global router run incrementally in the signal range: it routed
  none of them again (GRT-0009, 0 nets), since an incremental pass routes only nets whose pins changed;
  disconnecting and connecting the same pin, or moving the driver and back, changes nothing either.
- With each net's diode disconnected for one incremental pass and connected again for a second, both in
  the signal range, the global router routed all 23 again, and no guide of a signal net was left on
  TopMetal1 (net34345: 972 um of route, none on TopMetal1).
- The detailed router with the signal range alone stops on the trunk's guides (DRT-0155), and with those
  guides taken away on the trunk's wires (DRT-0218, a guide not connected to the design). With the
  trunk's range, as in the ECO, it followed the new guides: 0 signal nets on TopMetal1, the 6 trunk nets
  kept, no router violation after the 4th iteration, and no net over an antenna rule.

This is the sixth attempt of the row clock_trunk_layers and the first that works. Commit c0c04a6 puts it
in every ECO round after the antenna repair: the signal nets on TopMetal1 are routed again that way, and
any antenna that they break is repaired in the signal range and routed, up to three times.

Run 62
------

Run 60's build folder up to its routed database (the stages from synthesis to detailed route of the clean
checkout of 1e0662f, which c0c04a6 does not change) was copied into a new folder beside a clean checkout
of c0c04a6, and ``make signoff`` ran there on eight threads from the ECO stage on, started at 23:10.
First round: 23 signal nets on TopMetal1 after the antenna repair, 0 after one layer round, with no net
over an antenna rule.

Trial 63: the group balance buffers on the mux's functional input
-----------------------------------------------------------------

The tree stage of run 60 (from its stitched database, four threads) again, with each group balance buffer
put on the group mux's functional input A0 (the trunk's leg) rather than after the mux. Groups 1 and 3
each took one buffer there (run 60: two for group 1 and one for group 3 after the mux), and every group
ended within the 0.08 ns tolerance (g0 2.464, g1 2.460, g2 2.507, g3 2.493 ns). OpenSTA's clock latency
at the slow corner with placement parasitics, run 60's tree against the trial's:

=========  ================  ================
clock      run 60 (min/max)  trial 63
=========  ================  ================
core_clk   2.121 / 2.881     2.116 / 2.874
scan_clk0  2.012 / 2.528     2.012 / 2.528
scan_clk1  1.682 / 2.777     1.490 / 2.599
scan_clk2  2.173 / 2.833     2.155 / 2.804
scan_clk3  2.096 / 2.756     1.993 / 2.636
=========  ================  ================

Func setup after the tree stage's repair stayed at -0.08 ns; the global route stage on the trial's tree
(six threads) had no overflow and func setup -0.16 ns, TNS -0.26 ns (run 60: -0.19 and -0.21 ns), with
the balance buffers' nets among the trunk nets routed on Metal5 to TopMetal1. The scan_clk1 spread includes the ring's
registers, which the ECO's shift round lines up with group 1 later. The change is in cts.tcl (the
commit after c0c04a6); it moves every stage from the tree on, and no full pass has run it yet.

Run 62 ended its ECO at 01:20 and its GDS at 01:21. Flow extraction after the rounds: -0.10, -0.09,
(shift), -0.08 and +0.03 ns; the fifth round buffered the same seven drivers as run 60's. The layer
rounds moved 23 signal nets in the first round, 2 in the second and 2 in the third (two of which then
broke an antenna rule and took diodes in the signal range), and none was left after any round.

The sign-off command, as far as it had reported when these records were written (01:57): PASS design,
size, placement, structure, bench 20 of 20, antenna, grid 7 of 7, crossings 11 of 11, equiv 6 of 6,
coverage 10 of 10, electrical 28 of 28, parasitics, slack 57 of 57, corners 15 of 15, macros 19 of 19,
exceptions, clocks 36 of 36, constrained 26 of 26, sdc 34 of 34, routing 6 of 6, gatesim 24 of 24,
power, ir, rtl 7 of 7, mutants; FAIL rebuilt (views/ held run 52's; 7 of 7 after ``make views-commit``
in run 62's folder, and those views are committed). Slack: func setup +0.025 ns at the slow corner, +2.05
typical, +2.86 fast; hold +0.089, +0.070 and +0.051 ns; capture and shift setup +0.59 ns, hold +0.051 ns.

check-physical: layers passes (101,115 routed nets, 4,499 clock nets of which 16 trunk, 6 on TopMetal1,
nothing above Metal5 elsewhere); func insertion 2.748 ns and skew 0.560 ns at the slow corner, 1.396 and
0.355 ns at the fast corner; hold cells 1.04%; insertion.shift.scan_clk1.slow fails, 3.026 ns on 19
registers of lane 0 (trial 63's change is not in this run).

The command ended at 02:38: drc 3 of 3 (3,732 s) and lvs 13 of 13 passed; SIGNOFF FAIL, 27 passed;
failed: rebuilt (run 52's views); open: goals, record. Own checks up to check-scan-ir-faults passed
(scan-check, scan-sim, gate-bist, gate-reset, check-scan-ir, views, views-check and the fault targets
so far), check-physical 31 of 32; the remaining fault targets had not ended at 02:46.

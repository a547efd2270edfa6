Run 52 and the ECO's sizing trials 53 to 55
===========================================

Run 52 is ``make signoff`` on eight threads (``THREADS=8``, the Makefile's default) from a clean checkout
of commit 74b5056 with an empty build folder, started at 09:37. At 11:13, before its ECO stage began
(the routed database was written at 11:14:35), the checkout was advanced to commit 875b62e, which
changes only ``flow/eco.tcl``; no stage before the ECO reads that file, so the run stands for a clean
``make signoff`` of 875b62e. Trials 53 to 55 are ECO rounds on run 50's third-round database (runs/19),
run beside it on three or four threads.

Run 52
------

========================  ==========  =============  ==============  ==========================
stage                     ended       WNS (ns)       TNS (ns)        source (slow corner)
========================  ==========  =============  ==============  ==========================
synthesis, scan           09:33       --             --              --
placement                 09:40       -0.10          -0.55           placement estimate
tree                      09:50       -0.08          -0.08           placement estimate
global route              10:00       -0.19          -0.21           global-route estimate
detailed route            11:14       -0.27          -0.90           flow extraction
ECO round 1               12:13       -0.09          -0.25           flow extraction
ECO round 2               12:56       -0.07          -0.19           flow extraction
ECO round 3 (shift)       13:20       --             --              hold only, +0.03 ns
ECO round 4 (setup)       13:40       -0.05          -0.09           flow extraction
final database, GDS       13:47       --             --              --
views                     13:54       --             --              --
the command (slack)       --          -0.049         -0.092          the command, func setup
========================  ==========  =============  ==============  ==========================

Placement, the tree and global route read the same figures as run 50 on fourteen threads. The ECO's
first round buffered 99 macro outputs that were over 80% of their capacitance limit (875b62e), and the
later rounds 10 and 8 more; the second round no longer lost setup (run 50: -0.11 to -0.45 ns), and the
fourth round's sizing took -0.07 to -0.05 ns.

The command's verdicts, from build/signoff-command.log, as far as it had reported when this record was
written (its DRC was still running):

- PASS: lock, design, size, structure, placement, bench (20 of 20), antenna, grid (7 of 7), crossings
  (11 of 11), equiv (6 of 6), coverage (10 of 10), parasitics, corners (15 of 15), constrained
  (26 of 26), clocks (36 of 36), exceptions, sdc (34 of 34), routing (6 of 6), macros (19 of 19),
  gatesim (24 of 24), power, ir, mutants, rtl (7 of 7), lvs (13 of 13).
- electrical: every slew, capacitance and fanout item passes at every corner (run 50: A_DOUT[5]
  65.86 fF against 64); the check fails only because the pending row macsec_ingress:electrical still
  stood, and that row is removed.
- OPEN slack (56 of 57): func setup -0.049 ns at the slow corner on 2 of 24,510 endpoints (TNS
  -0.092 ns), ``g_lane[1].u_lane.state[85]`` to ``state[98]`` and ``head_data[98]``; hold met in every
  mode and corner, worst +0.029 ns (capture and shift, fast corner).
- FAIL rebuilt: views/ held run 50's views during the run; run 52's views are committed with this record.

Own checks on run 52: scan-check and scan-sim pass (16 chains, each flushed), gate-bist (13 of 13
macros named), gate-reset and check-scan-ir (VDD 0.50% of 1.32 V at 1.25 times) pass. check-physical
passes 31 of 32: every clock group within insertion and skew at both corners (func 2.740 and 0.552 ns
slow, 1.377 and 0.341 ns fast; scan_clk1 2.977 and 0.492 ns slow), hold cells 1.06% (1,145 cells),
utilization 52.0% to 59.2%; layers fails with 14 signal nets on TopMetal1 (run 50: 12).

Trials
------

Each trial is the ECO's fourth round (setup by sizing) with 875b62e's script on run 50's third-round
database, or a round after it, judged by the flow's extraction after rerouting (slow corner, func).

===  ====================================  ================  ==============  =================
run  change                                session after     rerouted WNS    rerouted TNS
                                           repair (WNS)
===  ====================================  ================  ==============  =================
51   24bc52e (runs/19)                     +0.215            -0.03           -0.04
53   875b62e: 82 macro outputs buffered    +0.209            -0.09           -0.24
54   a fifth sizing round on run 53        +0.203            -0.23           -0.68
55   run 53 without pin swaps              -0.027            see below       see below
===  ====================================  ================  ==============  =================

With pin swaps (123 and 124 swaps in runs 53 and 54) the session reads about +0.2 ns after repair, and
the rerouted extraction reads -0.03 to -0.23 ns; without them (run 55, 151 cells resized, none swapped)
the session reads -0.027 ns after repair. A net whose pins repair changes loses its extracted
parasitics in the session, which then judges it without wires (EST-0027), so swapped pins are the likely
source of the optimism. A second sizing round does not converge (run 54). Run 55's rerouted figures had
not been read when this record was written.

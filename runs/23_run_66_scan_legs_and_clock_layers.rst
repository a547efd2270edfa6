Runs 64 and 66, the scan clock legs (trial 68) and clock nets on TopMetal1 (trial 67)
=====================================================================================

Run 64
------

``make signoff`` from a clean checkout of 9986b5c (the tree of 2dd51e7: group balance buffers on each
mux's functional input) with an empty build folder on seven threads, started at 00:51. It reached the
ECO's second round when the machine's runs were stopped at 02:56, and was not resumed: global route -0.16 ns (no
overflow), detailed route ended 01:57, the first ECO round read -0.15 ns after its repair (flow
extraction, slow corner). Its figures are not used elsewhere.

Run 66
------

``make signoff`` from a clean checkout of de375cb (the flow of 2dd51e7 and c0c04a6) with an empty build
folder on fifteen threads (``THREADS=15``), started at 03:13. Stage ends: synthesis 03:14, global
placement 03:17, detailed placement 03:19, tree 03:25, global route 03:30 (no overflow, 9.95 m), detailed
route 03:55 (no violation), ECO rounds 04:36, 04:56, 05:24 (shift), 05:36 and 05:47, final database
05:49, GDS 05:51; the sign-off command started at 05:57 and ended at 06:54.

Slow-corner func setup by the flow's own reports: detailed placement -0.10 ns, tree -0.08, global route
-0.25 (TNS -0.44), before the ECO -0.29 (flow extraction), after its rounds -0.04, -0.29, (shift), -0.02
and +0.09 ns. The second round's hold repair and legalisation (one cell moved 131 um) left three
registers of the scheduler's ``booked_j0`` at -0.29 ns, which the fourth and fifth rounds repaired. The
first round's clock balance gave 1,437 leaves 3,953 buffers (registers from 1.819 to 2.785 ns before
it). The fifth round buffered nine single-size gates, among them lane 1's ``u_round.c894`` (50.8 fF) as in
runs 52, 60 and 62. Layer rounds: 18 signal nets moved below TopMetal1 in the first round, 1 in the
third.

The sign-off command (``make signoff``'s, every check): SIGNOFF FAIL, 27 passed; failed: rebuilt; open:
goals, record.

- PASS design, size, placement, structure, bench 20 of 20, antenna, grid 7 of 7, crossings 11 of 11,
  equiv 6 of 6, parasitics, electrical 28 of 28, slack 57 of 57, coverage 10 of 10, corners 15 of 15,
  macros 19 of 19, mutants, gatesim 24 of 24, clocks 36 of 36, exceptions, constrained 26 of 26, sdc 34
  of 34, power (210.7 mW, clock 66.3 mW, macros 52.0 mW), routing 6 of 6 (no router violation, 7.96 m of
  wire, 7,420 um of it on TopMetal1), ir (0.670%, 8.0 mV), rtl 7 of 7, lvs 13 of 13, drc 3 of 3 (3,406 s).
- slack: func setup +0.091 ns at the slow corner, +1.98 ns typical, +2.82 ns fast; func hold +0.055,
  +0.073 and +0.049 ns; capture and shift setup +0.459 ns, hold +0.049 ns at worst. Clock latency
  2.759 ns, skew 0.547 ns, port skew 0.168 ns (the command's figures).
- FAIL rebuilt: 0 of 7, since views/ held run 62's views; after ``make views-commit`` in run 66's folder,
  ``signoff run --only rebuilt`` passed 7 of 7, and those views are committed with this record.
- OPEN goals: die_area_um2 6,013,693 um2 (row macsec_ingress:goals); OPEN record (row
  macsec_ingress:record, see Record below).

Own checks: scan-check, scan-sim, gate-bist (13 macros), gate-reset, check-scan-ir (VDD 0.53%, VSS 0.84%
of 1.32 V at 1.25 times), views and views-check pass, and so does each fault target (the own checks
ended at 07:29). check-physical fails 2 of 32:

- layers: the group tree net ``clock_tree_g0_1_34_clk`` uses TopMetal1. The first ECO round put three
  antenna diodes on it, and the repair routed it in the clock range that reaches TopMetal1 for the trunk;
  the layer rounds of c0c04a6 moved signal nets only (trial 67 below).
- insertion.shift.scan_clk1.slow: 3.065 ns on 78 registers of lane 0 (``macro_data``, behind
  ``clock_gate_1_1``), 0.049 ns worse than run 60. The same registers arrive at 2.778 ns in func. The
  extracted clock paths at the slow corner: core_clk reaches group 1's mux output at 1.04 ns (trunk on
  TopMetal1 and Metal5, the group balance buffer beside the mux on A0, mux 0.20 ns), scan_clk1 at 1.33 ns:
  its pin lies on the south edge at x = 450 um, two repeaters (``wire45954`` sg13g2_buf_8 and
  ``wire45953`` sg13g2_buf_16) carry it about 1.8 mm to the mux at (1127, 1115), and the last 0.77 mm on
  Metal2 to Metal5 (0.265 pF) makes the mux take 0.52 ns. Moving the balance buffers off the scan path
  (2dd51e7, trial 63) was right but not enough: the leg itself is 0.29 ns slower than the trunk.

Func insertion 2.834 ns and skew 0.592 ns at the slow corner (limit 0.6 ns), 1.549 and 0.505 ns at the
fast corner; hold cells 1.19% (1,308 cells); utilization 52.0% at the floorplan, 59.8% final; the layout
picture in the README is run 66's.

Trial 67: clock nets in the ECO's layer round
---------------------------------------------

Run 66's ECO database, four threads: the layer round of eco.tcl with the trunk's nets named by
clock_trunk_nets and every other net on TopMetal1 routed again below it, clock nets included. One net
(``clock_tree_g0_1_34_clk``) moved; the detailed router ended with no violation, no net broke an antenna
rule, and check-physical's layer check on the result passes (103,140 routed nets, 27 trunk nets, 8 on
TopMetal1), while it fails on run 66's database naming that net. The change is in eco.tcl from the
commit after run 66; no full pass has run it yet.

Trial 68: the scan clock legs as trunks
---------------------------------------

Run 66's tree database, four threads. The route stage of the commit after run 66 (clock_trunk_nets
with the four scan legs: each scan clock's port net and the nets of its repeaters up to the group mux's
A1, nine nets, marked as clock nets) routed the legs on Metal5 and TopMetal1 (net45953: 10 guides on
Metal5 and 3 on TopMetal1, against 20 on Metal3, 20 on Metal4 and 6 on Metal5). With global-route
parasitics at the slow corner, scan_clk1 reached group 1's mux output at 1.165 ns with the legs in the
signal range and at 0.911 ns with them in the trunk's range, 0.25 ns earlier; the rest of the path was
not compared, since that session routed every clock net in the trunk's range. The trial's global route
was then routed in detail (route_detail.tcl, six threads, no violation) and judged by check-physical
with its own extraction, as was run 66's routed database, both before any ECO round: scan_clk1 reaches
lane 0's ``macro_data[12]`` at 2.848 ns in the trial against 3.074 ns in run 66 (slow corner), and
insertion.shift.scan_clk1.slow passes there (func reaches the same register at 2.808 ns in the trial);
layers passes on both (27 trunk nets; 21 of them on TopMetal1 in the trial, 8 in run 66). The skew
items fail on both, since the ECO's rounds balance the leaves and line the ring up with group 1 only
later. No full pass has run it yet.

Record
------

``signoff run signoff/macsec_ingress.toml --record --out build/signoff-record -j 12`` on run 66's build
folder, with run 66's views committed there, 07:01 to 07:55. Every check ran: SIGNOFF FAIL, 28 passed;
failed: record, only because the pending row macsec_ingress:record still stood while the command wrote
the figures ("nothing fails under the pending row ... remove the row"); open: goals (die_area_um2;
die_aspect passes). rebuilt passed 7 of 7, slack 57 of 57 with the same figures as run 66's command
(+0.091 ns, hold +0.049 ns), drc 3 of 3 (3,216 s) and lvs 13 of 13. The 20 figures it wrote are
runs/signoff.csv, which the command generates and which is committed unchanged; the row is removed.
With the row removed, ``signoff run --only size,placement,routing,slack,record`` on the same folder
(08:03 to 08:11) passed record 9 of 9 against the committed file.

Gate clones, the BIST compare and a calibrated estimate
=======================================================

Runs 21 to 24 of the table. Run 21 is ``make signoff`` on a clean checkout of commit f0508a8, the
first full pass with the SRAM clock pins of d92effc and the ECO of 4b6b631. Runs 22 to 24 are trials
on the RTL of commit d20ec9f (the BIST compare in the SRAM wrappers), each from synthesis on four
threads: run 22 with the tree of commit 5fdf938 (clock gate clones) through global route, run 23 with
that tree, the tie cell names of 3eccd85 and the calibrated wire RC of 0027870 through detailed route,
and run 24 with the SRAM pin delay of f796b38, stopped after the tree.

Tree trials at the tree stage
-----------------------------

Run 18 left the registers at 2.45 to 3.28 ns (routed, flow extraction, slow corner), over the budgets
of 3.0 ns and 0.6 ns. Two causes were read from the paths of run 21's routed database, which repeats
run 18's tree (flow extraction, slow corner):

- Each lane and GHASH sat behind one sg13g2_slgcp_1 and a tree of five buffer levels, and TritonCTS
  matched that on every other branch: group 3's mux was reached through eight delay buffers on the
  trunk (1.89 ns at its output against 1.03 to 1.24 ns for the others), and its scheduler, egress and
  elastic buffer registers arrived last, at up to 3.29 ns.
- The middle of the trunk is reached at 0.67 ns and the muxes at 1.03 to 1.24 ns, so the group trees
  have about 1.8 ns for four to six buffer levels and, in the gated units, the gate.

Trials on a stitched database (run 14's, then the RTL of d20ec9f), stopped after the tree, estimated
parasitics with the kit's wire RC, slow corner; the register latencies leave out the SRAM pins:

=====================================================  ===================  =====================
tree                                                    registers (ns)       notes
=====================================================  ===================  =====================
TritonCTS as committed (run 18)                         3.22 to 3.85         88 delay buffers
gates cloned to 8 registers each                        3.22 to 3.83         builder adds 2 buffers
                                                                             below every clone
clones, trees only below the muxes (``-clk_nets``)      2.77 to 3.47         no trunk delay chain
as above, ``-no_insertion_delay``                       2.17 to 3.38
as above, an inverter pair after each mux               2.65 to 3.73
as above, trunk buffered every 450 um                   2.73 to 3.82
clones, ``-clk_nets``, trunk every 450 um               2.97 to 3.55
clones, ``-clk_nets``, macro clustering 8               2.80 to 3.50
clones, ``-clk_nets``, ``-balance_levels``              2.77 to 3.47
``-sink_clustering_levels`` 2 or 3                      3.22 to 3.83         no effect
RTL of d20ec9f: clones, ``-clk_nets``                   2.67 to 3.70         BIST flags at 1.98
as above, far registers join a near leaf (5fdf938)      2.42 to 3.73         flags on their SRAM
as above, 4 registers a clone                           2.26 to 3.58         twice the clones
=====================================================  ===================  =====================

The clones and ``-clk_nets`` remove the trunk's delay chains and bring the groups together; a buffer
or inverter pair after each mux and a trunk buffered more often made it worse in the estimate. With
the RTL of d20ec9f the thirteen BIST flags sit beside their SRAMs, far from other registers, and the
builder hung them on level-one buffers; they now share their SRAM's clock buffer, and other far
registers join the nearest leaf of their own group and gate that has room (9 joined, 5 got a copy of a
leaf beside them). The gated registers still end latest, by the gate's own 0.3 to 0.4 ns and the long
wire to the leaf that drives it: a leaf that drives only gates could be dissolved into its parent net
for 8 of 127 such leaves, since the parents are full, and 4 registers a clone gained 0.08 ns for twice
the clones, so neither was kept.

Run 22: the tree of 5fdf938 through global route
-------------------------------------------------

Synthesis of the RTL of d20ec9f gave 69,497 cells and 10,495 flops (the 13 BIST flags added, the
memory BIST's 64-bit reductions gone). The tree stage cloned the gates into 111 for each lane and 194
for GHASH. The figures are each stage's own report at the slow corner, with the kit's wire RC:

==========================================  =========================  =========================
figure                                      run 21 (tree of f0508a8)   run 22 (tree of 5fdf938)
==========================================  =========================  =========================
tree stage, after its repair                -0.93 ns, TNS -6.20 ns     -0.40 ns, TNS -2.43 ns
global route, before its repair             -1.27 ns, TNS -208.4 ns    -2.47 ns, TNS -293.9 ns
global route, report after the 2nd route    -1.23 ns, TNS -89.24 ns    -0.69 ns, TNS -96.67 ns
==========================================  =========================  =========================

Run 22's worst path after global route ends at u_lookup.hkm_addr[5], the hash-subkey address of the
early read; run 21's at u_scheduler.next_counter and waiting. Its detailed route was stopped in favour
of run 23, which has the calibrated RC as well.

Runs 23 and 24: calibrated RC through detailed route, and the SRAM pin delay
----------------------------------------------------------------------------

Run 23 repeats run 22 from synthesis with the tie cell names of 3eccd85 and the calibrated wire RC of
0027870 (next section), so every stage's estimate and the trees that TritonCTS builds change. Its
figures are the stages' own reports at the slow corner with the calibrated estimate, which on run 18
read the extracted slack within 0.14 ns on average at global route (next section):

============================================  =========================  =========================
figure                                        run 22 (kit RC)            run 23 (calibrated RC)
============================================  =========================  =========================
placement, after its repair                   -0.00 ns                   -0.23 ns, TNS -2.67 ns
tree stage, after its repair                  -0.40 ns, TNS -2.43 ns     -0.42 ns, TNS -9.68 ns
global route, report after the 2nd route      -0.69 ns, TNS -96.67 ns    -0.52 ns, TNS -19.33 ns
hold at global route                          -0.04 ns                   +0.02 ns
global route overflow                         none                       none
============================================  =========================  =========================

Run 23's register clock latency read 2.02 to 3.10 ns at the tree stage and 1.82 to 3.13 ns at global
route (1% to 99%: 2.34 to 2.92 ns), the earliest being the BIST flags on their SRAMs' clocks; its SRAM
pins read 1.95 to 2.59 and 1.74 to 2.56 ns, before the registers, because the builder's macro tree is
shallower than the register trees once the gates are clones and the pins' buffers can only climb
towards the root. Commit f796b38 therefore puts up to three sg13g2_dlygate4sd1_1 ahead of a pin's
buffer until it reaches the target; run 24 is that tree on run 23's stitched database: 21 delay cells
in three rounds, every sink at 2.44 to 3.10 ns (registers 1% to 99%: 2.55 to 3.05 ns), SRAM pins at
2.52 to 2.79 ns, setup after the stage's repair -0.42 ns (TNS -10.05 ns).

Run 23's detailed route was stopped at its third iteration (14,624 violations, on four threads) when
the session's time ran short, so no routed or extracted figure of the new tree exists yet.

Calibrated wire RC
------------------

The estimates of placement, the tree stage and global route used the platform's wire RC (signal 2.07
and clock 2.49 ohm/um with 0.173 and 0.145 fF/um, Metal2 to Metal5 at 2.5 to 0.68 ohm/um, vias of 2
ohm). scripts/calibrate_rc.py fits them to the kit's extraction of run 18's routed database (all
88,721 nets): per layer from the routed length on each layer and the cuts of each via layer, and for
the placement estimate from each net's Steiner length. Metal2 to Metal5 came out at 0.44 ohm/um, each
via at 20 ohm, signal wire at 0.82 ohm/um and 0.212 fF/um, clock wire at 0.88 ohm/um and 0.187 fF/um.
The layer capacitance written to flow/layer_rc.tcl is fitted to the lengths that the global-route
estimate sees, which exceed the routed ones on short nets. Against the extraction, on run 18 (slow,
func; latency over 10,500 register clock pins, slack at the 200 worst endpoints; errors are estimate
less extraction):

============================  ========  =========  ================  ===========================  ===========================
estimate                      WNS (ns)  TNS (ns)   latency (ns)      latency error min/max/mean   slack error mean/abs/max
============================  ========  =========  ================  ===========================  ===========================
extracted                     -1.247    -35.07     2.097 to 3.282
placement, kit RC             -0.735    -4.76      2.108 to 3.872    -0.03 / 1.06 / 0.73          0.83 / 0.83 / 2.39
placement, fitted RC          -0.687    -27.33     2.225 to 3.491    -0.09 / 0.62 / 0.42          0.32 / 0.39 / 1.59
global route, kit RC          -1.226    -89.24     2.175 to 3.858    0.04 / 0.89 / 0.53           0.15 / 0.34 / 1.27
global route, fitted RC       -1.244    -60.68     2.169 to 3.408    0.03 / 0.35 / 0.23           -0.06 / 0.14 / 0.39
============================  ========  =========  ================  ===========================  ===========================

What the fit cannot remove: the three trunk nets extract at 0.11 to 0.13 fF/um against 0.19 for the
other clock nets, which leaves about 0.33 ns of the placement estimate's latency error; about 1,050
nets are routed over 1.5 times their Steiner length, which only the global-route estimate sees; and
the placement estimate overstates the capacitance of nets under 200 um by about 15%. The fit rests on
run 18 alone, at the slow corner.

The same work found that the tie cells that scan replacement split off shared their nets' names, and
OpenSTA took the SPEF's name for the instance, so 89,128 coupling capacitances (43 pF) at 956 nets were
dropped in every extraction that the flow itself read (more than 1,000 STA-1652 warnings at each
read_spef), including the ECO's. The final stage renames those cells, so the sign-off command was not
affected. Commit 3eccd85 names them apart at the scan stage.

The trunk on TopMetal1
----------------------

With the clock layer range opened to TopMetal1 for run 23's global route (a trial on its tree), the
router left the three trunk nets on Metal1 to Metal5 and put 31 other clock nets on TopMetal1. An
incremental route after narrowing the range kept those 31 routes, and widening the range for an
incremental route of the trunk alone stopped on an assertion in the router's layer table. The trunk
stays on Metal2 to Metal5 (row clock_trunk_layers).

Run 21: make signoff from a clean checkout of f0508a8
------------------------------------------------------

``git clone`` of the repository at commit f0508a8 into a new folder with a new empty build folder, then
``make signoff`` on eight threads. The layout took 3 hours 31 minutes (synthesis to scan stitching 11
minutes, tree 7, global route 10, detailed route 73, ECO rounds 54 and 47, final database and GDS 9), the
sign-off command 2 hours 6 minutes beside the own checks, most of it in DRC; make ended after
5 hours 34 minutes. The ECO's own view (nominal
extraction, short of the coupling capacitance) read -1.36 ns before round 1, -0.29 ns after it and
-0.10 ns (TNS -0.15 ns) after round 2.

=============  ========  ====================================================================
check          result    figure or first miss
=============  ========  ====================================================================
design, size   pass      69,600 cells synthesized
structure      pass
equiv, rtl     pass
bench          pass      20 of 20; 3,244.1 Mb/s, verdict latency 14 cycles
gatesim        pass      24 of 24
coverage       pass      10 of 10
mutants        pass      28 of 30, 19 of 20 in control (survivors 11, 12, 101)
crossings      pass      11 of 11
placement      pass
routing        pass      6 of 6
antenna        pass
clocks         pass      36 of 36
ir, power      pass
corners        pass      (the nominal rules scaled by 1.12 and 0.88 at slow and fast)
sdc            pass      34 of 34
constrained    pass      26 of 26
exceptions     pass
macros, grid   pass
lvs            pass      13 of 13
drc            clean     every deck found nothing (run 17: one M2.b space); failed only
                         because the pending row of that space had nothing under it
electrical     open      slow: slew on 63 pins (u_parser.beat_is[1] 2.772 ns against 2.507 ns),
                         capacitance on 37 (fanout41124 375.3 fF against 300 fF); typical: slew on
                         19 (u_pn_state A_BM 0.669 ns against 0.476 ns), capacitance on 1; fast:
                         slew on 19 (the same A_BM pins)
slack          open      func setup -0.626 ns (398 endpoints, TNS -55.6 ns), GHASH multiplicand to
                         previous; capture and shift setup -0.2525 ns on 1 endpoint (u_hash_keys
                         A_DOUT[4] to u_memory_bist.result[7]); hold, recovery and removal met
record         open      no runs/signoff.csv row, kept for a passing layout
=============  ========  ====================================================================

The verdict line was ``SIGNOFF FAIL macsec_ingress (not signed off): 25 passed; failed: drc; open:
slack, electrical, record``, goals 6 of 6 (die 5,803,536 um2, aspect 1.2998), power 192.88 mW, wire
7.174 m. Own checks: scan-check, scan-sim (all 16 chains flushed), gate-bist, gate-reset and
check-scan-ir pass with their fault cases caught; check-physical fails on five items: insertion
3.277 ns and skew 1.003 ns (func, slow; run 17: 3.584 and 1.122 ns), insertion 3.178 and 3.580 ns
for scan_clk1 and scan_clk2 and skew 0.740 ns for scan_clk3 (shift, slow); the fast corner passes
(insertion 1.604 ns, skew 0.526 ns), and the counter SRAMs' clock slew at the fast corner now passes;
hold cells 0.95% (894 cells; run 17: 1,495), utilization 57.2% final. check-physical-faults, still the
harness of f0508a8, missed its skew and slew cases again (7 of 9 caught); the harness of ecf9dc9 caught
9 of 9 on run 20's layout.

Against run 17, the held reset trees removed the recovery miss, the ECO's limit repair in the extracted
view roughly halved the slow-corner slew and capacitance misses (148 and 95 to 63 and 37), and the
interim bound on the BIST paths took capture setup from -2.366 to -0.253 ns. The worst func path,
from a GHASH multiplicand register to previous[79], spends 4 ns in three sg13g2_buf_1 on the
multiplicand's fanout net: place31818 from placement and fanout41138 and fanout41135, which the ECO's
repair_design added while it judged by wire load (fanout41138: 310 fF, 1.95 ns of slew). The ECO's own
view read this path 0.5 ns better than sign-off, for the two causes found this stop (tie cell names
and the slow corner's capacitance scaling), so its repair stopped short. The typical-corner misses
sit at the A_BM pins of u_pn_state, tied through a tie cell, which the ECO of f0508a8 did not time at
that corner.

Run 43, functional timing and the functional tree within limits, and trials 44 and 45
=====================================================================================

Runs 43 to 45 of the table. Run 43 is ``make signoff`` of commit 6df5ceb, which is dd8a732 with the ECO
keeping the SRAM clocks at the early edge of the skew window (6d156eb). It started from run 42's build
folder, whose stages from synthesis to detailed route had been built for dd8a732 from the same inputs,
so make rebuilt the ECO and everything after it. Run 44 is a trial of balanced buffer trees for the scan
enable and the clock gate enables, and run 45 a trial of the ECO's antenna repair in the plan's layer
range, both on run 42's databases.

Run 43
------

The ECO's three rounds took 67, 44 and 27 minutes on eight threads (run 36: 74, 51 and 53), the final
database and GDS followed at 22:55, and the views, the command and the own checks ran from there. The
first round gave 1,217 leaves 2,203 delay buffers (run 36: 1,614 leaves, 7,692 buffers), since the routed
tree of dd8a732 was already much tighter than run 36's.

========================  =============  ==============  ==========================
stage (slow corner)       WNS (ns)       TNS (ns)        source
========================  =============  ==============  ==========================
placement                 -0.10          -0.55           placement estimate
tree                      -0.08          -0.08           placement estimate
global route              -0.21          -1.48           global-route estimate
routed, before the ECO    -0.41          -14.38          flow extraction
after ECO round 1         -0.20          -1.24           flow extraction
after ECO round 2         -0.10          -0.13           flow extraction
signed off                -0.103         -0.127          the command, func setup
========================  =============  ==============  ==========================

The flow's clock measure put the registers at 1.97 to 2.85 ns routed and 2.125 to 2.709 ns after the
second round; check-physical, with sign-off's parasitics and the 5% late derate, read 2.149 to 2.727 ns.
Functional insertion and skew are within 3.0 and 0.6 ns at both corners for the first time:

==================  ===============  ==============  ===============
own check           run 32           run 36          run 43
==================  ===============  ==============  ===============
func slow           3.185 / 0.928    3.591 / 0.821   2.727 / 0.579
func fast           1.751 / 0.683    2.042 / 0.706   1.393 / 0.371
scan_clk1 slow      3.587 / 0.882    3.930 / 0.782   3.023 / 1.056
scan_clk1 fast      --               --              1.539 / 0.662
TopMetal1 signals   29               22              12
==================  ===============  ==============  ===============

(insertion / skew in ns; scan_clk0, scan_clk2 and scan_clk3 pass in run 43.)

The command's verdicts, from build/signoff-command.log:

- PASS: lock, design, size, structure, placement, bench (20 of 20), grid, antenna, crossings (11 of
  11), equiv (6 of 6), coverage, parasitics, corners, exceptions, clocks (36 of 36), constrained, sdc,
  power, gatesim (24 of 24), macros (19 of 19), routing, ir, mutants, rtl, lvs (13 of 13).
- OPEN slack: func setup -0.103 ns on 2 of 24,514 endpoints, ``u_datapath.u_input.main_data[6]`` to
  ``u_datapath.u_lookup.hkm_ren``; func hold met at every corner; output hold -0.094 to -0.117 ns at
  ``ring_out_data`` in capture and shift on 16 to 17 of 117 endpoints.
- OPEN electrical: ``u_sc_table`` A_DOUT[48] at 68.68 fF against 64 fF (slow corner, where the command
  takes 1.12 times the extracted capacitance), and a fanout of 10 and 9 on two level-2 clock buffers of
  group 0.
- OPEN rebuilt: the built views against run 36's in views/ (0 of 7).
- PASS drc (3 of 3 decks, 7,292 s, density not checked). OPEN goals (5 of 6): die_area_um2 6,013,693
  um2 against at most 5,803,600 um2 (row macsec_ingress:goals); die_aspect 1.29997 passes. OPEN record.
- Verdict: SIGNOFF OPEN, 26 passed; open slack, electrical, rebuilt, goals and record. Power 201.8 mW,
  static IR drop 0.58%, wire 7.85 m.

Own checks: scan-check passes all seven rules (group shares 32.9%, 18.3%, 28.9% and 20.0%), scan-sim
flushes all 16 chains (719 and 720 flops), gate-bist passes all 13 macros, gate-reset passes and
check-scan-ir reads VDD 0.46% and VSS 0.74% at 1.25 times the shift power. check-physical fails four of
32 rules: layers (12 signal nets on TopMetal1), scan_clk1 insertion and skew at the slow corner and its
skew at the fast corner. Hold cells take 1.13% of the cell area and the final utilization is 59.2%.
The views, their timing and IR reports and views-check (23 of 23) pass; views-check-faults missed its
lef_supply case, which moved VDD's TopMetal2 shapes onto TopMetal1 where they now also meet that layer's
obstructions. Commit a4a7ac4 drops the shapes instead, and the case script of a4a7ac4 on run 43's views
catches 14 of 14. Every other fault harness catches all its cases. ``make signoff`` took from 20:29 to
01:11 for the ECO onwards: 2 hours 26 minutes to the GDS, then the views and the command (DRC alone
7,292 s) beside the own checks.

Causes of the remaining misses
------------------------------

The ring logic has shifted with group 1 on ``scan_clk1`` since e8ffbff. Its tree is balanced against
group 1 in the tree stage and in the ECO, but with the functional offset between the ring mux and group
1's mux, while in the test modes both hang from the scan clock pin by paths of their own. The ring's
registers arrive at 1.968 ns and group 1's latest at 3.023 ns, which fails the shift skew and, since the
ring ports' test budgets are taken from group 1's mean arrival, their output hold. The balance has to be
measured on ``scan_clk1`` itself, which only the ECO's shift round can do, and made up on the ring mux's
scan clock input alone, so that functional mode keeps its tree.

Run 47 is the ECO's third round, so changed, on run 43's second-round database (four threads). Its
buffers were counted at the leaves' 0.09 ns each: eight of them for a mean difference of 0.690 ns moved
the ring by 1.03 ns, to 2.978 to 3.123 ns against group 1's 2.548 to 3.054 ns (flow extraction, slow
corner, shift), so the ring then ended last. The round now measures each buffer as it goes in and stops
within half a step of group 1's mean. Run 49 repeats run 47 with that loop: five buffers, after
which the round's own view (run 43's second-round extraction, the new buffers without wires) put the ring
0.076 ns before group 1's mean. Routed and extracted, the ring's registers arrive at
2.592 to 2.736 ns and group 1's at 2.546 to 3.052 ns on ``scan_clk1`` (slow corner, flow extraction,
shift), a spread of 0.506 ns against run 43's 1.087 ns in the same view, and hold is met with +0.05 ns.

Group 1's own latest sink on ``scan_clk1`` (3.023 ns by check-physical, 3.054 ns in the flow's view)
stays over 3.0 ns: the scan clock's path to group 1's mux is about 0.3 ns longer than ``core_clk``'s.

The two level-2 clock nets over the fanout limit came from the tree stage's SRAM clock moves, which hang
an SRAM's clock buffer one or more levels up and did not look at the target net's load count. With
three-level trees the level-2 nets carry eight buffers each, so two moves overfilled them. The move now
passes over a full net (commit fdd80c1). Run 46, that tree stage on run 42's stitched database, leaves
no clock net over eight loads, where run 42's tree stage had left four, and reads -0.08 ns as before.

The capacitance miss is a margin: the flow's extraction after the ECO lists no pin over a limit, while
the command reads the SRAM output's net at 1.12 times the extracted capacitance.

The setup miss at ``hkm_ren`` (-0.103 ns) is a single path from the input stage's data register into the
lookup's hash-key read enable, after the ECO's second round had left -0.10 ns in the flow's view.

Run 44: balanced trees for the scan enable and the gate enables
---------------------------------------------------------------

In run 42's placement the scan enable reached its 11,700 loads through chains of up to 97 sg13g2_buf_2
(1,761 buffers), built by placement's repair with the enable free, and run 43's scan-check passed only
because the limit of its chain definition is 100. After the tree stage, repair gave the GHASH gate's 206
clones their enable through six levels of small buffers, 2.26 ns of the -0.41 ns path that led 75 of
run 42's 81 routed setup misses (``u_scheduler.j0_held`` through the egress to ``clock_gate_4_*``).
Commit 8771165 builds both kinds of net as the reset trees are built. The tree stage and global route of
run 42's stitched database on four threads:

==============================  ================  ================
                                run 42 (dd8a732)  run 44 (8771165)
==============================  ================  ================
scan enable, buffers from pin   up to 97          7 to 11
GHASH enable                    6 levels          2 levels, 30 buffers
tree stage WNS / TNS (ns)       -0.08 / -0.08     -0.08 / -0.08
global route WNS / TNS (ns)     -0.21 / -1.48     -0.10 / -0.31
global route overflow           0                 0
==============================  ================  ================

Routed on four threads (no violation left), run 44 read worse than run 42 in the flow's extraction:
-0.61 ns (TNS -24.60 ns) against -0.41 ns (-14.38 ns), hold -0.10 ns, and 421 pins over 1.0 ns of slew.
The GHASH clones still lead. Their enable tree had taken the reset trees' sizes, an sg13g2_buf_2 at each
leaf part and an sg13g2_buf_4 above it, while eight clones lie up to a leaf cluster apart: the leaf buffer
drove 265 fF with 0.84 ns of slew (1.02 ns of delay) and the one above 384 fF (0.53 ns). The gate's clock
pin arrives 1.08 ns before the launching register's, as a gate above its leaf buffer does, so the enable
has 6.9 ns. The enable trees now take sg13g2_buf_8 and sg13g2_buf_16; run 48 is that tree stage and
global route on run 42's stitched database. At global route it reads -0.20 ns
(TNS -0.32 ns, hold +0.02 ns, no overflow), the worst now the scheduler's ``waiting[7]``; no gate clone
is among the worst endpoints, which in run 44 had reached -0.06 ns there. Routed figures are still to
come.

Run 45: the ECO's antenna repair and TopMetal1
----------------------------------------------

Every signal net that run 43's first ECO round left on TopMetal1 had taken a diode in that round's
antenna repair. The ECO gives the router the trunk's range (signals up to TopMetal1) so that it accepts
the trunk's wires. Rerouting the 3,338 nets at macro pins and ports alone, as the ECO does in each round,
put none there (run 42's routed database: none before, none after). Run 45 then took run 42's routed
database through one antenna round as the ECO runs it (39 nets, 58 diodes, detailed route, two threads),
but with the plan's signal range set while repair_antennas ran: 10 signal nets ended on TopMetal1, among
them ``cnt_sc_ren``, ``core_reset_tree_1_49_n`` and five of run 43's own. The range that the antenna
repair sees is therefore not the cause; the detailed router takes the repaired nets up by itself when its
range allows it. The change was not kept. With the plan's signal range for the antenna repair and the
signal range alone, the global router aborted on the trunk's TopMetal1 wires (an out-of-range index in
removeWireUsage), so the clock range stayed at the trunk's.

The same round with the ECO's ranges unchanged (the control, two threads beside it) left 12 signal nets on
TopMetal1.

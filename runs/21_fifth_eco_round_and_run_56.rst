The ECO's fifth round (trial 57), TopMetal1 (trial 58) and run 56
===================================================================

Run 52 ended at -0.049 ns of func setup on two lane-1 endpoints, ``state[98]`` and ``head_data[98]``
(runs/20). Both paths pass one ``xnor2_1`` of the AES round, ``g_lane[1].u_lane.u_round.c894``, which
drove 50.8 fF of wire and loads with a 0.69 ns slew and took 0.57 ns at the slow corner (read from run
52's final database with the flow's extraction after the fourth round). The kit has xor2 and xnor2 in
one size only, so the sizing round cannot reach it, and a functional round's repair judges the buffers
that it inserts without wires (EST-0027). Trial 55's rerouted figures (the fourth round without pin
swaps) were lost when the last session stopped, and that trial was not run again.

Trial 57: the fifth round (ffd6d6c)
-----------------------------------

The new round reads the fourth round's database and puts a ``buf_4`` beside each gate that lies on a
path with less than 0.1 ns of setup slack, drives more than 30 fF at the slow corner and has no
stronger size in the kit; buffers and inverters are left out. The trial ran it on run 52's ECO
database on three threads, from 16:39 to 17:30 (database written), in ``exp/t56`` of the build folder.

A first attempt without the exclusion of buffers put ``buf_8`` behind three ``buf_16`` drivers of 124
to 199 fF; it was stopped during detailed routing and the exclusion added, since a buffer behind a
``buf_16`` only adds its own delay.

Six buffers went in: on the outputs of ``c894`` (50.8 fF) and of ``c127`` of lane 1's S-box 10 (32.8 fF),
three more lane-1 round gates (``c1480``, ``c219`` of S-box 2, ``c1175``; 35.5, 41.1 and 39.5 fF) and one
``nor4_2`` of the SA lookup (31.3 fF). Hold repair added no cell; 3,350 nets were routed again (the
six changed nets and, as in every round, the nets at macro pins and ports), with no routing violation
and no antenna violation.

============================  ===========  ==========  ==========
reading                       setup WNS    setup TNS   hold WNS
============================  ===========  ==========  ==========
before (run 52's ECO)         -0.05        -0.09       +0.05
flow extraction, rerouted     +0.06        0.00        +0.05
the command (slack)           +0.056       --          +0.030
============================  ===========  ==========  ==========

The command's figures come from ``signoff run --only slack,electrical`` on the trial's final database
(flow/final.tcl on three threads): electrical passes 28 of 28 items, and slack passes 57 of 58, the
one miss being the pending row ``macsec_ingress:slack`` with nothing left under it. That row is
removed (3977208). The worst setup endpoint is now lane 0's ``head_data[20]`` (+0.06 ns), which the
round did not touch.

The GDS was then written from the trial's final database with flow/gds.py, and the command run on it
from 01d5d7e with every check that the layout can change, four threads (``signoff run --only`` with
structure, placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, clocks, sdc,
constrained, exceptions, equiv, gatesim, crossings, levels, goals, faults, slack and electrical; 18:35
to 19:23). Verdict SIGNOFF PARTIAL: 20 checks pass, among them slack (57 of 57), electrical (28 of 28),
lvs (13 of 13), gatesim (24 of 24), equiv (6 of 6), clocks (36 of 36), constrained (26 of 26), sdc
(34 of 34), routing (6 of 6), antenna, macros (19 of 19), grid (7 of 7), power (4 of 4, 200.42 mW) and
ir (2 of 2); goals is open on die_area_um2 (the pending row macsec_ingress:goals) and on the two bench
figures, which this run did not measure; levels and faults are not applicable. Not run: lock, design,
bench, coverage, mutants, size, rtl, frozen, rebuilt, record, and DRC, which was started separately at
19:24 and had not reported when this record was written.

check-physical on the trial's final database (floorplan of run 52): 31 of 32 rules pass, as in run 52:
func insertion 2.744 ns and skew 0.556 ns at the slow corner, 1.379 and 0.342 ns at the fast corner;
scan_clk1 in shift 2.983 and 0.495 ns at the slow corner; hold cells 1.06%; utilization 52.0% to
59.2%. layers fails with the same 14 nets on TopMetal1 (trial 58 below).

Trial 58: rerouting the ECO's nets on TopMetal1
------------------------------------------------

Fourth attempt at the row ``clock_trunk_layers``. Run 52's ECO database has 14 nets other than the
trunk with wires on TopMetal1 (13 signal nets and the clock net ``clock_tree_g0_1_32_clk``). A session
on that database, four threads, destroyed their wires and routed them again:

- With the global router's signal range at Metal2 to Metal5 (the clock range at Metal2 to TopMetal1,
  so that the trunk's wires stay legal) and the detailed router given the same ranges, the detailed
  router stopped at once: ``DRT-0155``, the trunk net ``clk_g0``'s guide uses TopMetal1, outside the
  allowed range Metal2 to Metal5. The detailed router takes one range for every net, the signal range.
- With the detailed router's range at Metal2 to TopMetal1 (as the ECO gives it) and the global
  router's signal range at Metal2 to Metal5, the same 14 nets ended on TopMetal1 again, with no
  routing or antenna violation, and the trunk nets kept their TopMetal1 wires.

So the detailed router itself takes these nets to TopMetal1 whenever its range includes that layer,
and its range must include it for the trunk's guides. The row stays open with this attempt added.

Trial 59: TopMetal1 blocked beside the trunk
--------------------------------------------

Fifth attempt, the same reroute of the same 14 nets on run 52's ECO database (four threads, from
19:30), with obstructions on TopMetal1 over the whole die except 5 um either side of each x at which
the trunk nets' TopMetal1 wires lie (25 such x, 20 obstructions), put in after the global route and
before the detailed route, whose range stayed at Metal2 to TopMetal1. TopMetal1 wire fell from 11,132
um (trial 58) to 6,928 um, but the detailed router did not converge: 87 Metal4 shorts stood from the
11th to the 13th iteration, and 109 violations (87 Metal4 shorts, 6 Metal5 shorts, 12 Metal5 spacing,
4 Via4 cut spacing) at the 24th, when it was stopped at 20:30. The nets that leave TopMetal1 there
find no room below it where the obstructions end, so this way is not kept either.

Run 56
------

``make route`` on eight threads from a clean checkout of a4ef537 with an empty build folder
(/var/cache/jfrun56), started at 16:04; the routed database was written at 17:59:31. The checkout was
then advanced to ffd6d6c (the fifth round; it changes only ``flow/eco.tcl`` and the ECO's rule in
``mk/flow.mk``, which no earlier stage reads) and ``make signoff`` started at 17:59:42; at 18:35 it was
advanced again to 3977208 (the pending row alone), during the ECO's first round.

The detailed route of run 56 did not repeat run 52's, although both ran on eight threads from the same
scripts: the routed databases differ, and the flow's extraction read -0.29 ns before the ECO (run 52:
-0.27), -0.16 ns after its first round (run 52: -0.09) and -0.16 ns after its second (run 52: -0.07). The
worst endpoints after the second round were ``g_lane[1].u_lane.state[98]`` (-0.16 ns), the key memory's
read enable ``hkm_ren`` (-0.09), ``state[48]`` and ``head_data[98]`` (-0.03 each). The machine stopped
during the third round (the second round's database was written at 20:11), so run 56 gave no sign-off
figure, and whether the fifth round closes its lane-1 paths was not seen. Its build folder did not survive
the stop.

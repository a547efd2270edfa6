Run 50, the release run, and trial 51
=====================================

Run 50 is ``make signoff`` of commit dad6fca from a clean checkout with an empty build folder, on
fourteen threads (``THREADS=14``), with only single-thread timing sessions beside it until the ECO had
ended. It is the
release run: it built synthesis, scan, floorplan, placement, the trees, routing, the ECO's three rounds,
the final database, the GDS and the views, and ran the command beside every own check. The views that it
built were then committed (78ece25), the rebuilt row left the pending list (36ee421), and
``signoff run --release`` ran on the same build folder from 36ee421, whose flow inputs equal dad6fca's.
Trial 51 is a fourth ECO round, setup by sizing alone, on run 50's ECO database.

Run 50
------

========================  ==========  =============  ==============  ==========================
stage                     ended       WNS (ns)       TNS (ns)        source (slow corner)
========================  ==========  =============  ==============  ==========================
synthesis, scan           02:30       --             --              --
floorplan                 02:31       --             --              --
placement                 02:39       -0.10          -0.55           placement estimate
tree                      02:47       -0.08          -0.08           placement estimate
global route              02:59       -0.19          -0.21           global-route estimate
detailed route            03:44       -0.33          -1.05           flow extraction
ECO round 1               04:27       -0.11          -0.33           flow extraction
ECO round 2               04:56       -0.45          -3.45           flow extraction
ECO round 3 (shift)       05:13       --             --              hold only, +0.04 ns
final database, GDS       05:20       --             --              --
views                     05:30       --             --              --
the command (slack)       05:40       -0.45          -3.461          the command, func setup
========================  ==========  =============  ==============  ==========================

The run started at 02:29. The routed design was better than run 43's before the ECO (-0.33 ns against
-0.41 ns, TNS -1.05 against -14.38 ns), and the first round brought it to -0.11 ns. The second round
then lost 0.34 ns on the input stage's path to the lookup's hash-key read enable:

::

    eco2_before   wire45619/X (sg13g2_buf_16)   fanout 9   0.207 pF   slack -0.11 at hkm_ren
    eco2_after    wire45619/X (sg13g2_buf_16)   fanout 2   0.075 pF
                  fanout49500/X (sg13g2_buf_4)   fanout 8   0.191 pF   slew 0.260 ns, 0.271 ns
                                                                        slack -0.45 at hkm_ren

The round's repair_design split the 9-load net of ``u_input.main_data[6]`` for the fanout limit of 8
with a buf_4 that took eight of the loads. The session judges a net that repair has just made without
wires (EST-0027), so the setup repair that followed read +0.186 ns, and only the extraction after routing
showed the buffer's 0.19 pF. Sixteen more endpoints of the lookup and the scheduler behind the same net
missed by up to 0.33 ns. The shift round that followed times hold alone, so the miss went to sign-off
as it stood.

The command's verdicts, from build/signoff-command.log:

- PASS: lock, design, size, placement, bench (20 of 20), structure, antenna, grid (7 of 7), crossings
  (11 of 11), equiv (6 of 6), coverage (10 of 10), parasitics, corners (15 of 15), gatesim (24 of 24),
  exceptions, constrained, clocks (36 of 36), sdc (34 of 34), mutants, power, routing (6 of 6), ir,
  rtl (7 of 7), lvs (13 of 13), macros (19 of 19).
- OPEN slack (56 of 57): func setup -0.45 ns at the slow corner on 17 of 24,510 endpoints (TNS
  -3.461 ns), ``u_input.main_data[6]`` to ``u_lookup.hkm_ren``. Hold is met in every mode at every
  corner, the ring ports' output hold in capture and shift included (run 43: -0.117 ns).
- OPEN electrical (25 of 28): ``g_lane[0].u_rk_lo`` A_DOUT[5] at 65.86 fF against 64 fF at the slow
  corner in each mode. No clock net is over the fanout limit (fdd80c1).
- OPEN rebuilt (0 of 7): views/ held run 43's views while the run built its own.
- Not reported: drc, levels, goals, faults and record. The kernel stopped the command (out of memory,
  9.3 GB resident) at 07:31, while its DRC still ran the kit's extra rules, when a CI trial and a second
  release run had started beside it. So ``make signoff`` has no verdict line, and DRC and goals come from
  the release run on the same build folder below.

Own checks: scan-check passes all seven rules (group shares 32.9%, 18.3%, 28.9% and 20.0%), scan-sim
flushes all 16 chains (719 and 720 flops) with each chain named, gate-bist passes all 13 macros, each
named, gate-reset passes, and check-scan-ir reads VDD 0.50% and VSS 0.67% of 1.32 V at 1.25 times the
shift power. check-physical passes 31 of its 32 rules and fails layers alone (12 signal nets on
TopMetal1). For the first time every clock group is within 3.0 ns and 0.6 ns at both corners:

==================  ===============  ===============
own check           run 43           run 50
==================  ===============  ===============
func slow           2.727 / 0.579    2.733 / 0.551
func fast           1.393 / 0.371    1.385 / 0.348
scan_clk0 slow      pass             2.888 / 0.434
scan_clk1 slow      3.023 / 1.056    2.978 / 0.493
scan_clk1 fast      1.539 / 0.662    1.518 / 0.381
scan_clk2 slow      pass             2.783 / 0.299
scan_clk3 slow      pass             2.615 / 0.229
TopMetal1 signals   12               12
hold cells          1.13%            1.07%
==================  ===============  ===============

(insertion / skew in ns.) The ring's scan clock buffers of 7ce156d put the ring 0.096 ns after group 1's
mean on scan_clk1 (five buffers, 0.711 ns before them), which closes both the shift skew and the ring
ports' output hold. The views, their timing and IR
reports and views-check (23 of 23) pass. Every fault harness catches all its cases (scan-check 10,
scan-sim 3, gate-bist 4, check-scan-ir 2, check-physical 9, views-check 14) except gate-reset-faults,
which caught 1 of 2: its ring_out_valid case stopped at the hold delay cell that the ECO put in front of
that port and built no broken netlist. Commit 52799cb lets the case pass over delay cells, and it then
catches both ports on run 50's netlist.

Release run
-----------

The release bars ran on run 50's build folder from commit 36ee421, whose views/ hold run 50's views and
whose flow inputs equal dad6fca's:

::

    signoff run signoff/macsec_ingress.toml --release --out build/signoff-release -j 8
    07:11 to 07:57, eight threads

Verdict SIGNOFF FAIL, 27 checks passed, failed: slack, electrical, goals and record, each a listed miss.
DRC passes 3 of 3 in 2,599 s; in a release of over 10,000 cells the command runs the kit's main decks
and leaves out the extra rules and density. The rebuilt check passes 7 of 7 on the committed views. Goals
passes 5 of 6 and fails die_area_um2 (6,013,693 um2 against at most 5,803,600 um2; die_aspect 1.29997).

A first attempt (four threads, 05:36 to 06:44, beside make signoff's own command and the trial) ended
SIGNOFF FAIL with rtl failed as well: after an hour it had read the RTL a second way and found 1,909 of
11,623 registers' next states and 31 macro inputs different. The second attempt passed rtl (7 of 7,
2,433 s), as did make signoff's own command (2,226 s) and a separate ``--only rtl`` run (784 s), all on
the same netlist and RTL. We did not find the cause; it came only under that load, and the failure of the
first attempt stays on record here.

Running the second attempt and a CI trial beside make signoff's command cost that command its last
checks, since the kernel stopped it for memory (above). make signoff's command and a release run each
hold 9 to 14 GB, so they must run one at a time.

Trial 51: setup by sizing alone
-------------------------------

The fourth round (commit 24bc52e) ran on a copy of run 50's ECO database on four threads. Its first
attempt stopped in the pin swap (the global router had no incremental session to mark the nets in);
with ``global_route -start_incremental`` ahead of the repair it ran through in 37 minutes:

::

    eco4_before   wns -0.45   tns -3.46   hold +0.04     (flow extraction, three corners)
    repair        SizeUpMove SwapPinsMove: 17 cells up, 129 pin swaps, -0.450 -> +0.215 ns in its view
    hold          1 buffer
    routed again  3,637 nets (the macro pin and port nets of every round, and the touched ones)
    eco4_after    wns -0.03   tns -0.04   hold +0.05

The final database of the trial was written by flow/final.tcl into a layout folder of its own and judged
by the command's slack and electrical checks alone (``-D layout=build/flow-t51``):

===========================  ========================  ========================
the command                  run 50                    trial 51
===========================  ========================  ========================
func setup, slow             -0.45 ns, 17 endpoints    -0.027 ns, 3 endpoints
func setup TNS               -3.461 ns                 -0.041 ns
hold, every mode and corner  +0.043 ns                 +0.044 ns
capacitance                  A_DOUT[5] 65.86 fF        A_DOUT[5] 65.86 fF
===========================  ========================  ========================

The three endpoints left are lane 1's state and head registers (``g_lane[1].u_lane.state[48]``), whose
paths the sizing brought to within 0.03 ns. The capacitance miss is unchanged: the flow's extraction
reads the SRAM output just under 64 fF, so neither the functional rounds' limit repair nor this round
touches it, while the command takes 1.12 times the extracted capacitance at the slow corner. The trial
was not routed through the GDS, DRC or the other checks.

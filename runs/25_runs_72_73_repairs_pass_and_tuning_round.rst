Runs 72 and 73, the layout pass of the five repairs and the tuning round
========================================================================

The five repairs
----------------

Each repair has a test in the project's own bench or formal checks that fails on the RTL before it and
passes after it; the commit messages hold the failures as seen.

- BIST drain (67521b2): bench run bist with its start sweep; a frame taken at the edge after a BIST
  start is no longer overwritten by the March test.
- Empty beats (67521b2): bench run stalls with its empty-beat cases; the 59-byte frame with an empty
  middle beat left as 35 bytes with ICV_FAIL before, and leaves unchanged, OK, after.
- SCI part-matches (e7e1b8f): bench run review with the SCI rewrite sweep against frames of every
  other SC; the frame whose SCI halves straddle the write left NO_SA before and leaves OK after.
- Ring node reset crossing (22d7054): formal check ring_core_reset, in which each flop may take the
  falling core_alive early or late; it fails on the previous RTL in 9 steps and passes after. The
  key write fields' reset (22d7054, 42dd5c6, e86a301, 3716ea9): formal checks key_write_lane and
  key_write_hash, which fail on de7818e's files and pass after.
- Round key write latency (42dd5c6): bench run latency with its key write cases (15 cycles while round
  keys were written before, 14 after).

Run 72
------

``make signoff`` from a clean checkout of 3716ea9 with an empty build folder on twelve threads, started
at 05:55. 3716ea9 holds the five RTL repairs (67521b2 BIST drain and empty beats, e7e1b8f SCI
part-matches, 22d7054 ring node reset crossing, 42dd5c6 and e86a301 round key write wait, 3716ea9 hash
subkey write), each with its failing-then-passing test in the bench or in tests/formal, and the crossing
waiver of the core reset bound to the core-alive synchronizer. Stage ends: synthesis 05:56, placement
06:03 (-0.07 ns), tree 06:10, global route 06:19 (no overflow, -0.13 ns; run 70: -0.16 ns), detailed
route 06:52, ECO rounds 07:24, 07:46, 08:03 (shift), 08:15 and 08:25, GDS 08:29. The command started at
08:34; the machine stopped at about 09:30, while its DRC and the own checks ran, so run 72 has no verdict.

::

    eco1 clock leaves: 1573, registers from 1.876 to 3.117 ns
    eco4 wns max -0.45
    eco5 wns max -0.49

The fourth round's repair_timing read -0.437 ns before and +0.035 ns after its sizing, in its own view;
routed and extracted, the round ended at -0.45 ns.

What the command had reported by then (1,461 s): 23 checks passed, among them electrical 28 of 28,
clocks 36 of 36, gatesim 24 of 24, bench 20 of 20, equiv, power, macros, routing, mutants, ir, rtl and
lvs 13 of 13; it failed:

- slack 56 of 57: func setup -0.493 ns at the slow corner, 11 of 24,771 endpoints (2.723 ns in all),
  all in the keystream scheduler (``booked_j0``, ``job_valid``, ``booked``, ``frames_full``). The worst
  path runs from ``u_input.main_data[25]`` (clock 2.649 ns) through the SCI compare of the lookup and
  the parser's binding to ``booked_j0[1]`` (clock 2.331 ns, early derate): 8.1 ns of data path at the
  slow corner, and 0.32 ns of skew against it.
- crossings 10 of 11: ``u_ring_node.main_tag[4]`` (ring_clk) to ``scan_out[7]``. A chain now ends on a
  ring node register; func times scan_out as a false path, and the configuration had no entry for it.
- coverage 9 of 10: the parser's exclusion ``safe_next`` matched no point (removed in 91d9fe7).
- rebuilt 0 of 7: views/ held run 71's views.

check-physical on run 72's final database (own checks, before the stop): func insertion 3.107 ns and
skew 0.742 ns at the slow corner on 24 sinks behind ``clock_tree_g3_leaf_49``, ``_37`` and ``_31``,
whose parent ``clock_tree_g3_1_1`` at (1033, 680) reaches them about 290 um north over 0.4 ns of wire;
scan_clk3 skew 0.685 ns on the same sinks; u_eb_lo's ``A_CLK`` slew 0.418 ns against its fast-corner
limit of 0.380 (a 365 um wire from ``macro_clock_buffer_11``); scan_clk2 shift insertion 3.088 ns on 41
registers (row scan_clk2_shift_insertion).

Trials on run 72's ECO database
-------------------------------

Four threads each, in one session with the three corners and the fifth round's extraction:

- ``repair_timing`` sizing and pin swaps alone: -0.49 -> -0.40 ns in its view; with
  ``estimate_parasitics -placement`` under the SPEFs (placement alone read -0.65 ns) the same.
- rebuffering, and the sequence unbuffer, sizeup, swap, clone: SIGSEGV (``makeBufferedNet``, and in a
  run without ``global_route -start_incremental`` in ``GlobalRouter::addDirtyNet``).
- the 11 capture registers: clocks at 2.45 to 2.49 ns, hold at D 0.37 to 0.59 ns, worst setup slack of
  the paths they start 1.04 ns; 34 registers start the paths under 0.1 ns, 23 of them bits of
  ``main_data``, whose own inputs have 1.0 to 1.7 ns of setup slack and whose leaves hang behind one or
  two leaf balance buffers of the first ECO round.

The tuning round (5755791)
--------------------------

``flow/eco_tune.tcl`` runs as a stage of its own on the ECO's output (``make tune``); its steps and
reasons are in the script. Tune 1 (repeater, sink buffer, sizing; the skew step took no register: it
tested odb's ``isSequential`` and now tests the master's name): its sizing read -0.006 ns and the routed,
extracted result was -0.43 ns. Tune 2 missed the registers with bus-bit names (timer and odb names
differ in escapes). Tune 3, in 5755791, 18:36 to 18:53 on twelve threads:

::

    tune: leaf clock_tree_g3_leaf_49 (sinks up to 3.113 ns) took 0.419 ns of wire, output 3.111 ns; with a repeater 2.703 ns
    tune: clock sink u_eb_lo.u_sram/A_CLK over its slew limit gets a buffer beside it
    tune: u_datapath.u_scheduler.booked_j0\[1\]$_DFF_PN0_ short by 0.593 ns, clock from 2.456 to 2.943 ns with 4 buffers
    tune: u_datapath.u_input.main_data\[25\]$_DFFE_PN0P_ starts paths at -0.031 ns of slack, inputs 1.630 ns spare: clock from eco1_leaf_balance_clock_tree_g0_leaf_293_1_clk48695, about 0.211 ns earlier
    tune: 1 repeaters, 1 sink buffers, 35 skew buffers, 15 registers on earlier taps; 3426 nets routed again
    tune_after: wns max 0.00, worst slack max +0.05, worst slack min +0.05

Run 73
------

``make signoff`` in a checkout of 5755791 on run 72's build folder, twelve threads: make found every
stage up to the ECO built from identical inputs and started at the tuning round (18:36 to 18:53), final
database and GDS 18:59, views, then the command and the own checks from about 19:06.

The command ended at 20:03: SIGNOFF FAIL, 27 passed; failed: rebuilt, record; open: goals (die area
6,035,638 um2, 2801.28 x 2154.60 um, against at most 5,803,600; row macsec_ingress:goals).

- PASS slack 57 of 57: func setup +0.051 ns at the slow corner, +1.898 typical, +2.756 fast; hold +0.073,
  +0.063 and +0.051 ns; capture and shift setup +0.369 ns at the slow corner, hold +0.051 ns at worst.
- PASS crossings 12 of 12 (the new entry for ring node registers into scan_out), coverage 9 of 9,
  bench 20 of 20 (aes256_mbps 3,244.1, verdict_latency_cycles 14, shared_prefix_latency_cycles 14),
  gatesim 24 of 24, mutants (survivors 12, 13 and 102), equiv, rtl, structure, electrical 28 of 28,
  clocks 36 of 36, sdc, constrained, exceptions, power, ir (0.57% VDD, 0.54% VSS), routing 6 of 6,
  antenna, macros, grid, lvs 13 of 13, drc 3 of 3 (3,461 s). Power 205.2 mW, wire 8.02 m,
  75,147 cells synthesized, setup and hold figures as above.
- FAIL rebuilt 0 of 7: views/ held run 71's views; record 18 of 22 (bench_workload_start_ns and
  _end_ns, 71,675 and 141,930 against 67,327 and 137,577; excepted_endpoints 26,222 against 26,322;
  power_mw 205.23 against 219.47). See Record below.

Own checks (build/own-checks.log): scan-check (seven rules; group shares 33.1%, 18.3%, 28.9%, 19.7%),
scan-sim (16 chains of 727 to 728 flops, each flushed), gate-bist (13 macros), gate-reset,
check-scan-ir, check-scan-enable (4.025 ns at worst to 12,206 pins against 16 ns) and the views checks
pass, fault cases included. check-physical fails four items:

::

    FAIL insertion.func.slow: 2 faults, 3.027 ns at u_datapath.u_scheduler.booked_j0[1]$_DFF_PN0_/CLK, 2 sinks over 3.0 ns
    FAIL skew.func.slow: 31 faults, 0.797 ns from 2.230 at g_lane[0].u_lane.state[22]$_DFFE_PP_/CLK to 3.027 at u_datapath.u_scheduler.booked_j0[1]$_DFF_PN0_/CLK
    FAIL insertion.shift.scan_clk2.slow: 52 faults, 3.089 ns at g_lane[1].u_rk_lo.bist_mismatch$_DFF_P_/CLK, 52 sinks over 3.0 ns
    FAIL skew.shift.scan_clk3.slow: 2 faults, 0.610 ns from 2.286 at u_eb_lo.u_sram/B_CLK to 2.896 at u_datapath.u_scheduler.booked_j0[1]$_DFF_PN0_/CLK

The repeater took the 24 late sinks from 3.107 to 2.937 ns (digit_slot) and 2.83 ns (eb_din), less than
the 0.41 ns that the round's estimate gave; the sink buffer took u_eb_lo's clock pins within their
fast-corner limit (tightest now B_CLK, 0.312 ns against 0.380). The two skew items come from the round
itself: the last delay buffer of booked_j0[1] and [0] passed its bound once routed (2.943 ns in the
round's view, 3.027 ns here), and the earlier taps took lane 0's state[22] to 2.230 ns and main_data[25]
to 2.303 ns, below every other sink. Both steps need the window as a bound (row func_clock_window);
that change was not made in this pass. Other figures: hold cells 1.12% (1,238 cells), utilization 52.0%
at the floorplan and 59.5% final, layers pass (33 trunk nets, 17 on TopMetal1), func fast insertion
1.532 ns and skew 0.481 ns.

Record
------

``make views-commit`` in run 73's checkout, then ``signoff run --record --only
rebuilt,bench,slack,power,exceptions,constrained,record`` on its build folder (20:48 to 20:54): rebuilt 7
of 7, bench, slack, power, constrained and exceptions pass, 14 figures written to runs/signoff.csv
(power_mw 205.235, setup_slack_ns 0.050725, hold_slack_ns 0.051166, excepted_endpoints 26,222). The
views and the file are committed with this record. With them, ``signoff run --only
rebuilt,size,placement,routing,slack,power,exceptions,constrained,record`` on the same folder (20:54 to
21:00): SIGNOFF PARTIAL, 9 passed, record 15 of 15, rebuilt 7 of 7.

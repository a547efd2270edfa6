Run 75, a clean build on twelve pinned threads
=============================================

Cause
-----

A clean ``make signoff`` of 0070965 was reported to fail on two machines: func setup -0.232 ns at the
slow corner (``u_input.main_data[25]`` to ``u_scheduler.booked_j0[1]``, 4 of 24,771 endpoints, 0.537 ns
in all), and the record check on setup_slack_ns (-0.232 against 0.012 recorded) and
excepted_endpoints (26,226 against 26,222). The recorded figures were those of run 74, which was not
one build: run 72's stages up to the ECO had been built on twelve threads, and make carried them on
through the tuning round on eight. The stage stamps held the inputs' content but not the thread count,
and placement, routing and repair make another layout on another count; a clean build on any count
but twelve (the make default was eight) builds another layout from synthesis on.

Fix
---

Commit a057aa8:

- mk/flow.mk runs every flow stage on FLOW_THREADS, pinned at twelve whatever THREADS says, and each
  stage's stamp holds the count, so make never mixes stages of two counts;
- flow/eco_tune.tcl runs the tuning round in two passes. The second reads the first pass's routed
  database in the extracted view and repeats the round only where that view still misses setup or hold;
  otherwise the first pass's database stands unchanged.

Run 75
------

``make gds`` with an empty build folder (THREADS unset; the flow on twelve threads), started at 16:17
in a working tree whose flow files are a057aa8's except the tuning round's. It was stopped at 16:19 in
global placement, once the two passes of the tuning round were written (mk/flow.mk and flow/eco_tune.tcl
as in a057aa8), and started again; make took synthesis, scan replacement and the floorplan from the
first start by their stamps and ran every later stage with a057aa8's files. The header comments of
flow/eco_tune.tcl changed after that, before the tuning stage began, and its stamp holds a057aa8's file.
Stage ends (database times): placement 16:26, tree 16:36, global route 16:49 (no overflow, wns -0.13
ns), detailed route 17:51, ECO rounds 19:08, 20:02, 20:30 (shift), 21:04 and 21:23, tuning
pass 1 21:59, pass 2 22:24, final database 22:30, GDS 22:33. This machine took about 6 hours 15 minutes to the
GDS, against run 72's 2 hours 34 minutes from the same stage inputs on twelve threads; the ECO rounds
took 77, 54, 28, 34 and 19 minutes.

::

    eco1 clock leaves: 1573, registers from 1.879 to 3.106 ns
    eco2 clock leaves: 1573, registers from 2.333 to 3.098 ns
    eco4 wns max -0.45
    eco5 wns max -0.54
    tune: worst setup slack -0.543 ns in the extracted view
    tune: u_datapath.u_scheduler.booked_j0\[1\]$_DFF_PN0_ short by 0.643 ns, clock from 2.440 to 2.804 ns with 3 buffers, 2.854 ns in the window corner
    tune: u_datapath.u_input.main_data\[25\]$_DFFE_PN0P_ starts paths at -0.197 ns of slack, inputs 1.646 ns spare: clock from eco1_leaf_balance_clock_tree_g0_leaf_293_1_clk48696 and 1 pad buffers, 0.157 ns earlier, 2.383 ns in the window corner
    tune: 1 repeaters, 1 sink buffers, 30 skew buffers, 13 registers on earlier taps with 13 pad buffers; 3417 nets routed again
    tune: routed, 11276 clock sinks from 2.371 to 2.947 ns in the window corner, a skew of 0.577 ns
    tune2: the first pass leaves setup at -0.025 ns and hold at -0.065 ns in the extracted view: the round runs again
    tune2: 0 repeaters, 0 sink buffers, 0 skew buffers, 2 registers on earlier taps with 2 pad buffers; 3383 nets routed again
    tune2: routed, 11276 clock sinks from 2.370 to 2.947 ns in the window corner, a skew of 0.577 ns

Run 72's stages did not repeat here to the last digit: the first ECO round's leaves ended at 1.879 to
3.106 ns, against 1.876 to 3.117 ns in run 72, so the detailed route already differed. The first pass
left -0.025 ns of setup at booked_j0[1] and -0.065 ns of hold at five data inputs of u_eb_lo's SRAM
(whose clock pin the pass had buffered for slew) in its routed and extracted view. The second pass
moved two more input registers (main_data[2], sci[1][5]) to earlier taps, swapped pins on three
instances and put 17 hold buffers in; its routed view reads setup +0.06 ns and hold +0.05 ns.

Checks
------

From 22:34 on run 75's build folder, in the working tree of a057aa8, side by side (the views were
committed at 22:46, in 5959504, and only the rebuilt check ran after that):

- ``signoff run --record --only lock,size,placement,macros,grid,routing,antenna,power,ir,corners,
  parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals`` (six cores, 1,204 s): SIGNOFF
  PARTIAL, 17 passed; open: goals. It wrote 15 figures to runs/signoff.csv.

  - PASS slack 57 of 57: func setup +0.059 ns at the slow corner (setup_slack_ns 0.059104), hold
    +0.050 ns at worst (0.04994, func at the fast corner); capture and shift setup +0.542 ns.
  - PASS electrical 28 of 28, clocks 36 of 36, sdc 34 of 34, constrained 26 of 26, exceptions 3 of 3
    (excepted_endpoints 26,222, timed_endpoints 91,951), corners 15 of 15, parasitics, placement,
    macros 19 of 19, grid 7 of 7, routing 6 of 6 (8,015,432 um of wire), antenna, power (205.07 mW),
    ir (VDD 0.570%, 6.83 mV; VSS 0.538%), size, lock.
  - OPEN goals 3 of 6: die_area_um2 6,035,638 um2 (row macsec_ingress:goals); the three bench goals
    could not be read, since the bench was not in this run.

- ``signoff run --only equiv,structure,crossings,lvs,gatesim`` (three cores): equiv 6 of 6, structure
  7 of 7, crossings 12 of 12, gatesim 24 of 24 (1,833 s) and lvs 13 of 13 (2,050 s) passed: SIGNOFF
  PARTIAL, 5 passed.
- After the record: ``signoff run --only size,placement,routing,slack,exceptions,record`` (six cores,
  beside the others): 6 passed, record 13 of 13 against the renewed runs/signoff.csv.
- ``make views-files`` then ``make views-commit``; ``signoff run --only rebuilt``: 7 of 7.
- Own checks: check-physical 31 of 32 items (below); scan-check, check-scan-enable (4.000 ns at worst
  to 12,206 pins against 16 ns), gate-reset, views-check, gate-bist and scan-sim (16 chains of 727 to
  728 cells flushed) pass. check-scan-ir and the fault cases were not run.

Not run on run 75: drc, rtl, bench, coverage, mutants, design,
frozen, levels, faults, and the command as a whole. The bench, coverage and mutants judge the RTL and
bench, which are those of edfba30 (run 74: all pass).

::

    PASS insertion.func.slow: 2.947 ns at u_datapath.digits_full$_DFF_PN0_/CLK (limit 3.0), 11276 sinks (11259 flops, 2 latches, 15 macro pins)
    PASS skew.func.slow: 0.577 ns from 2.370 at u_counters_sa.u_sram/A_CLK to 2.947 at u_datapath.digits_full$_DFF_PN0_/CLK (limit 0.6)
    PASS insertion.func.fast: 1.521 ns at u_pn_state.u_sram/A_CLK (limit 3.0), 11276 sinks (11259 flops, 2 latches, 15 macro pins)
    PASS skew.func.fast: 0.418 ns from 1.102 at g_lane[2].u_lane.state[1]$_DFFE_PP_/CLK to 1.521 at u_pn_state.u_sram/A_CLK (limit 0.6)
    FAIL insertion.shift.scan_clk2.slow: 69 faults, 3.098 ns at g_lane[1].u_lane.out_of_reset$_DFF_PN0_/CLK, 69 sinks over 3.0 ns
    PASS hold_cells: 1239 hold cells, 20180 um2, 1.13% of 1793647 um2 of cells (limit 8%)
    PASS layers: 102184 routed nets, 4700 clock nets of which 33 trunk (17 on TopMetal1), nothing above Metal5 elsewhere

The record's other figures (die area, core area, exceptions, endpoints, synthesized cells, period) are
as run 74's; the bench figures were not renewed.

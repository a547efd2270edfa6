Run 74, the tuning round inside the clock window
================================================

Cause
-----

Run 73's tuning round closed func setup with useful skew and broke the clock tree's budgets that the
layout before the repairs had met: check-physical read func insertion 3.027 ns on two scheduler registers
and skew 0.797 ns at the slow corner, and scan_clk3's skew 0.610 ns (runs/25). The round judged its
delays in its own view (slow cells, extraction at 1.12 times, no derate) against a fixed cap of 2.93 ns,
while check-physical reads the late derated arrival with the extraction as it stands; booked_j0[1] read
2.456 ns in the round's view and 2.485 ns in check-physical's before any change, and its four buffers
added 0.487 ns there and 0.542 ns once routed. The earlier taps had no lower bound at all (lane 0's
state[22] at 2.230 ns).

Fix
---

Commit 65113f0 changes only flow/eco_tune.tcl. The round loads a fourth corner, window, with the slow
cells and the nominal extraction, and reads each sink's late arrival there, as check-physical does. After
the late leaves and sink buffers it takes the window from the latest sink less 0.6 ns to the earliest
plus 0.6 ns or 3.0 ns, whichever is less, with 0.04 ns of margin for the routed wires, and keeps every
register that it moves inside it:

- a skew buffer that takes its register past the upper edge is taken out again;
- a register moved to an earlier tap that falls below the lower edge gets sg13g2_buf_1 pads back up to
  it, or goes back to its own leaf when the tap then gains less than half a leaf buffer;
- registers of group 2 are not delayed past the group's latest sink, since scan_clk2's shift insertion
  is at its budget.

A shift group's skew is its sinks' func skew, since each group's scan clock joins the func tree at the
group's mux (run 73: the same 0.131 ns offset at every group 3 sink), so the func window bounds the
shift groups too.

::

    tune: 11276 clock sinks from 2.365 to 2.874 ns; moved sinks stay within 2.365 to 2.925 ns
    tune: u_datapath.u_scheduler.booked_j0\[1\]$_DFF_PN0_ short by 0.593 ns, clock from 2.456 to 2.820 ns with 3 buffers, 2.868 ns in the window corner
    tune: u_datapath.u_input.main_data\[25\]$_DFFE_PN0P_ starts paths at -0.147 ns of slack, inputs 1.630 ns spare: clock from eco1_leaf_balance_clock_tree_g0_leaf_293_1_clk48695 and 1 pad buffers, 0.157 ns earlier, 2.386 ns in the window corner
    tune: g_lane\[0\].u_lane.state\[22\]$_DFFE_PP_ starts paths at 0.099 ns of slack: a tap gains too little inside the window
    tune: 1 repeaters, 1 sink buffers, 31 skew buffers, 17 registers on earlier taps with 17 pad buffers; 3437 nets routed again
    tune: routed, 11276 clock sinks from 2.365 to 2.933 ns in the window corner, a skew of 0.568 ns

The capture registers gain less than in run 73 (booked_j0[1]: 0.364 ns in the round's view, against
0.487 ns), and the launch registers more: 17 bits of main_data and three lane registers, each about
0.15 ns earlier, where run 73 moved 15 registers by about 0.21 ns without a bound.

Run 74
------

Trial on a copy of run 72's ECO database (eight threads, 04:02 to 04:21, check-physical on its
tuned database): routed setup +0.01 ns, hold +0.05 ns in the round's report, check-physical func
insertion 2.933 ns and skew 0.568 ns. The script was edited while the trial ran, and its session
stopped with an error after its last report line, so the trial counts only as a preview. Run 74 is then run 72's build folder carried on in a checkout of
65113f0 by ``make gds`` on eight threads: make found every stage up to the ECO built from identical
inputs and started at the tuning round (05:45 to 06:02), final database 06:07, GDS 06:10, views 06:18.
The round gave the trial's figures to the last digit. The views were committed (edfba30), and in a
checkout of edfba30 ``signoff run --record`` (eight cores) and ``make own-checks`` ran side by side from
06:18.

The command ended at 07:30 (72 minutes, beside the own checks): SIGNOFF OPEN, 28 passed; open:
goals (die area 6,035,638 um2 against at most 5,803,600; row macsec_ingress:goals); record N/A, since
``--record`` writes the figures (20, now in runs/signoff.csv) and does not compare them.

- PASS slack 57 of 57: func setup +0.012 ns at the slow corner (setup_slack_ns 0.012226), hold
  +0.051 ns at worst (0.050751).
- PASS rebuilt 7 of 7, bench 20 of 20 (aes256_mbps 3,244.1, latency 14 and 14), crossings 12 of 12,
  coverage 9 of 9, gatesim 24 of 24, mutants, equiv, rtl, structure, electrical 28 of 28, clocks 36 of
  36, sdc, constrained, exceptions, corners, parasitics, power (205.25 mW), ir (0.57% VDD, 0.54% VSS),
  routing 6 of 6, antenna, macros, grid, lvs 13 of 13, drc 3 of 3 (4,277 s). Wire 8.02 m, 75,147 cells
  synthesized.

Own checks (build/own-checks.log): scan-check, scan-sim, gate-bist, gate-reset, check-scan-ir (VDD
0.38%, VSS 0.29%), check-scan-enable (4.048 ns at worst to 12,206 pins against 16 ns), views and
views-check pass, and every fault case passes. check-physical passes 31 of 32 items:

::

    PASS insertion.func.slow: 2.933 ns at u_datapath.digit_slot[1][11]$_DFFE_PP_/CLK (limit 3.0), 11276 sinks (11259 flops, 2 latches, 15 macro pins)
    PASS skew.func.slow: 0.568 ns from 2.365 at g_lane[2].u_rk_hi.u_sram/A_CLK to 2.933 at u_datapath.digit_slot[1][11]$_DFFE_PP_/CLK (limit 0.6)
    PASS skew.shift.scan_clk3.slow: 0.521 ns from 2.282 at u_eb_lo.u_sram/B_CLK to 2.803 at u_datapath.digit_slot[1][11]$_DFFE_PP_/CLK (limit 0.6)
    FAIL insertion.shift.scan_clk2.slow: 61 faults, 3.089 ns at g_lane[1].u_rk_lo.bist_mismatch$_DFF_P_/CLK, 61 sinks over 3.0 ns

=========================  ==============  ==============
check-physical, slow       run 73          run 74
=========================  ==============  ==============
func insertion             3.027 ns        2.933 ns
func skew                  0.797 ns        0.568 ns
func fast insertion, skew  1.532, 0.481    1.535, 0.442
scan_clk0 skew             0.577 ns        0.481 ns
scan_clk1 skew             0.575 ns        0.436 ns
scan_clk2 insertion        3.089 ns (52)   3.089 ns (61)
scan_clk3 skew             0.610 ns        0.521 ns
hold cells                 1,238           1,236
=========================  ==============  ==============

scan_clk2's insertion keeps its worst sink, u_rk_lo.bist_mismatch of lane 1, at 3.089 ns, but 61 group 2
registers now end over 3.0 ns against 52: nine registers of lane 1 and lane 2's bist_mismatch, which
were 2.997 to 3.000 ns, end 0.001 to 0.005 ns later. The round delays no group 2 register past the
group's latest; these moved with the rerouted leaves and hold buffers around them. The miss and its cause
stay in row scan_clk2_shift_insertion.

Not done
--------

- The round's setup margin is thin: func setup +0.012 ns at the slow corner, on booked_j0[1]. A shorter path from the SCI compare
  to the scheduler's booking, or moving the window's earliest sinks (three SRAM clocks at 2.365 to 2.397
  ns) later, would widen it; neither was tried.
- flow/eco_tune.tcl still repeats the corner set-up, legalization, rerouting and antenna steps of
  flow/eco.tcl.

Runs 70 and 71, the ECO's leaf balance reference
===============================================

Run 70
------

``make signoff`` from a clean checkout of 9a1eb41 (the flow of 80f5ced: the scan clock legs routed as
trunks, clock nets in the ECO's layer rounds) with an empty build folder on fifteen threads, started at
09:03. Stage ends: synthesis 09:03, tree 09:13, global route 09:17 (no overflow, -0.16 ns), detailed
route 09:34 (no violation), ECO rounds 10:07, 10:32, 10:52, then GDS at 11:19. Its checks were stopped at
11:35, before any verdict, because the ECO had raised the clock tree.

The first ECO round measured the registers from 1.826 to 2.918 ns and gave 1,472 leaves 6,013 balance
buffers (run 66: 1.819 to 2.785 ns, 3,953 buffers). The second round then measured them up to 3.206 ns
and raised 1,331 leaves by another 2,034 buffers towards that:

::

    eco1 clock leaves: 1543, registers from 1.826 to 2.918 ns
    eco2 clock leaves: 1543, registers from 2.341 to 3.206 ns
    eco2 clock balance: 0 leaves climb a level, latest expected 3.206 ns; 1331 leaves take 2034 buffers

check-physical on the third round's database (sessions layout, func and shift at the slow corner) read
func insertion 3.431 ns at ``u_hash_keys.u_sram/A_CLK`` and skew 1.068 ns, and scan_clk2 3.286 ns on
every register of group 2. The median register arrived at 2.856 ns against run 66's 2.440 ns. The
SRAM clock buffer of ``u_hash_keys`` hangs on the register leaf ``clock_tree_g0_leaf_455``. The first
round gave that leaf six buffers for its early registers and the SRAM clock three of its own, counted
as if the leaf's did not reach it. The SRAM clock came out as the latest sink, and the second round
balanced every other leaf towards it. The layer check passed there (27 trunk nets, 15 on TopMetal1), and
the scan_clk1 leg's lag behind core_clk fell from 0.286 ns (run 66, mean over group 1) to 0.007 ns.

Fix (54fa4b3): each round balances towards the latest register or the insertion target of 2.9 ns,
whichever is earlier, and an SRAM clock's count allows for the buffers put ahead of its register leaf,
which take no more than keeps the SRAM clock within that reference.

Run 71
------

``make signoff`` from a clean checkout of 54fa4b3 on fifteen threads, in a build folder holding run
70's stages up to detailed routing (54fa4b3 changes only eco.tcl, so make took those stages as built
and started at the ECO at 11:36). This is not an empty build folder. ECO rounds ended 12:00, 12:13,
12:22 (shift), 12:31 and 12:40; GDS 12:45; the command ended at 13:38 and the own checks at 14:00.

::

    eco1 clock balance: 0 leaves climb a level, latest expected 2.918 ns, reference 2.900 ns; 1467 leaves take 5635 buffers
    eco2 clock leaves: 1543, registers from 2.333 to 2.926 ns
    eco2 clock balance: 0 leaves climb a level, latest expected 2.926 ns, reference 2.900 ns; 0 leaves take 0 buffers

The sign-off command: SIGNOFF FAIL, 27 passed; failed: rebuilt, record; open: goals.

- PASS slack 57 of 57: func setup +0.011 ns at the slow corner (``g_lane[0].u_lane.state[77]`` to
  ``head_data[20]``), +1.862 typical, +2.744 fast; hold +0.055, +0.102 and +0.055 ns; capture and shift
  setup +0.282 ns, hold +0.055 ns at worst. Also electrical 28 of 28, clocks 36 of 36, power 219.5 mW
  (clock 75.1 mW, macros 52.0 mW; run 66: 210.7 and 66.3 mW), ir 0.683% (8.2 mV), routing 6 of 6 (no
  router violation, 7.98 m, 8,952 um on TopMetal1), antenna, drc 3 of 3 (2,962 s), lvs 13 of 13, bench,
  gatesim, equiv, coverage, mutants, crossings and the rest.
- FAIL rebuilt (views/ held run 66's views) and record (power_mw 219.48 against 210.68, excepted
  endpoints 26,322 against 26,308); see Record below. OPEN goals (die area, pending row).

Own checks: every one passes, fault targets included, except check-physical, 31 of 32. Func insertion
2.920 ns and skew 0.574 ns at the slow corner, 1.569 and 0.455 ns at the fast corner; scan_clk1 2.896 ns;
layers passes (27 trunk nets, 15 on TopMetal1). The miss is insertion.shift.scan_clk2.slow, 3.123 ns on
1,732 registers. The mean lag of each scan clock behind core_clk at its group's registers:

====  ===============  ===============  ===============  ===============
run   scan_clk0 (ns)   scan_clk1 (ns)   scan_clk2 (ns)   scan_clk3 (ns)
====  ===============  ===============  ===============  ===============
66    +0.109           +0.286           +0.314           +0.102
71    -0.050           -0.024           +0.366           -0.070
====  ===============  ===============  ===============  ===============

The trunks brought three legs level with core_clk, but not scan_clk2's. Its pin lies on the south edge
at x = 447 um and group 2's mux at (1734, 1134), so that leg is about 2.4 mm long through three repeaters,
the longest of the four. In run 66 group 2 ended early enough in func (2.567 ns) to pass; with the leaf
balance's floor at 2.45 ns it ends at 2.756 ns. The pending row scan_clk2_shift_insertion replaces
scan_clk1_shift_insertion and clock_net_on_topmetal1, which run 71 closes. The next step is a scan_clk2
pin below group 2's mux, which needs a new floorplan and a full pass.

Record
------

After ``make views-commit`` in run 71's folder, ``signoff run --record --only
rebuilt,slack,power,exceptions,constrained,record`` renewed the figures of those checks in
runs/signoff.csv, which is committed as the command wrote it.

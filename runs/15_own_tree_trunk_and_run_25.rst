Run 25, the flow's own clock tree and the trunk on TopMetal1
============================================================

Runs 25 to 29 of the table. Run 25 is ``make signoff`` on a clean checkout of commit f200640, the first
full pass with the gate clones of 5fdf938, the calibrated wire RC of 0027870, the SRAM pin delays of
f796b38, the BIST compare in the SRAM wrappers (d20ec9f) and the scaled flow extraction of 0c75a59.
Runs 26 to 29 are trials on run 25's stitched database, four threads each.

Run 25: make signoff from a clean checkout of f200640
-----------------------------------------------------

``git clone`` of the repository at f200640 into a new folder with a new empty build folder, then
``make signoff`` on eight threads, beside the trials.

The layout took 3 hours 56 minutes (synthesis to scan stitching 14 minutes, tree 9, global route 13,
detailed route 79, ECO rounds 70 and 45, final database and GDS 6, on eight threads beside the trials),
the views 9 minutes, and the sign-off command 1 hour 58 minutes (DRC 119 minutes, its decks in parallel)
beside the own checks; make ended after 6 hours 4 minutes.

=============  ========  ====================================================================
check          result    figure or first miss
=============  ========  ====================================================================
design, size   pass      69,497 cells synthesized
structure      pass
equiv, rtl     pass      equiv 6 of 6
bench          pass      20 of 20; 3,244.1 Mb/s, verdict latency 14 cycles
gatesim        pass      24 of 24
coverage       pass      10 of 10
mutants        pass      survivors 11, 12 and 101, as in run 21
crossings      pass      11 of 11
placement      pass
routing        pass      6 of 6
antenna        pass
ir, power      pass      183.43 mW
corners        pass
sdc            pass      34 of 34
constrained    pass      26 of 26
exceptions     pass
macros, grid   pass      19 of 19, 7 of 7
lvs            pass      13 of 13
drc            pass      3 of 3 (density not checked)
goals          pass      6 of 6
clocks         fail      slew at the typical corner 306.18 ps against 150 ps at
                         u_ghash.s_data[26] CLK, 3,766 of 10,498 pins, all behind gate clones
rebuilt        fail      1 of 7 views equal: views/ held run 21's
slack          open      func setup -1.602 ns (124 endpoints, TNS -84.04 ns), cmd_addr[0] to
                         bist_mode; capture and shift hold -0.267 ns (slow) on 4 scan inputs
                         fed from ring node registers; output hold -0.088 ns at ring_out_data
                         (fast); recovery, removal and func hold met
electrical     open      slow: slew on 20 pins (u_eb_lo A_BM[0] 1.045 ns against 0.595 ns),
                         capacitance on 4 (g_lane[1].u_rk_lo A_DOUT[1] 68.05 fF against 64 fF);
                         typical and fast: slew on 24, all SRAM bit-mask pins
record         open      no runs/signoff.csv row, kept for a passing layout
=============  ========  ====================================================================

The verdict line was ``SIGNOFF FAIL macsec_ingress (not signed off): 26 passed; failed: clocks,
rebuilt; open: slack, electrical, record; not applicable: frozen, levels, faults``; die 5,803,536 um2,
cells 1,544,434 um2, wire 7.253 m. Own checks: scan-check, scan-sim (16 chains flushed), gate-bist,
gate-reset and views-check pass, and so do the fault cases of each and check-physical-faults (9 of 9
caught on this failing layout, the skew and slew cases included). check-physical fails on insertion
3.027 ns and skew 0.984 ns (func, slow), shift skew at scan_clk0 (1.055 ns slow, 0.707 ns fast, the
ring node earliest), scan_clk1 3.155 ns and 0.938 ns and scan_clk2 3.076 ns and 0.621 ns (slow); hold
cells 1.04%, utilization 57.3%. check-scan-ir, its fault cases and the IR reports of make views
failed before simulating: tests/scan_ir/run_shift_activity.sh did not pass the chain count that the
bench generator has needed since a97106c. With that argument (commit b858fda) the
bench builds and shifts 1,312 cycles through all 16 chains of run 25's final netlist, and
``make check-scan-ir`` on that database passes: VDD 4.94 mV and VSS 6.22 mV at 1.25 times the shift
activity (0.37% and 0.47% of 1.32 V, limit 2%).

The flow's own figures at the slow corner show where the slack went:

==========================================  ===================  ==========================================
stage                                       setup (ns), TNS      worst endpoint
==========================================  ===================  ==========================================
placement, after repair                     -0.23, -2.67         egress
tree stage, after repair                    -0.42, -10.05        egress out_final
global route, after repair                  -0.64, -26.27        register_access cmd_rdata
routed, flow extraction, before the ECO     -1.95, -164.58       egress desc[29]
after ECO round 1 (its own view)            -0.81, -44.03        register_access
final database (flow extraction)            -1.01, -31.17        register_access bist_mode
==========================================  ===================  ==========================================

Two causes stand out in the routed paths:

- Placement's repair and timing-driven global placement left 10,589 sg13g2_buf_1 in the netlist. Once
  routed, one of them (place32784) drove 373 fF at 2.35 ns of slew on the worst path before the ECO.
  Commits 1f62c46 and 8e8a844 leave that cell out of every repair; placement with the change reads
  -0.23 ns (TNS -2.65 ns) on run 25's placed database, with no sg13g2_buf_1 among 12,864 buffers.
- The register access decodes the ring command's address and accepts it in the cycle in which the
  crossing captures it. The path from the capture registers through the decode, the SA-valid select
  and the acceptance to bist_mode and cmd_rdata misses by 1.01 ns after the ECO, with an
  sg13g2_o21ai_1 driving 134 fF at 2.0 ns of slew that the ECO's repair did not buffer. The decode is
  now registered and the command starts a cycle after its capture (the fields hold until the next
  command), which splits the path in two.

The flow's own tree and the trunk on TopMetal1 (runs 26 to 29)
---------------------------------------------------------------

TritonCTS branches in twos and stacked eight to nine sg13g2_buf_16 levels under a group mux (group 0:
1.4 ns from its mux to a register in run 25's tree stage). Commit 4c4ec4c builds the group trees in the
flow: Hilbert-ordered leaves of up to 8 registers within 80 um, then three levels cut by halves to the
smallest fanout that reaches the leaves, the same depth in every group. Its route stage routes the
design once more with the clock range on Metal5 to TopMetal1 and takes the three trunk nets' guides
from that route; detailed routing accepts TopMetal1.

Run 26 is that tree and trunk on run 25's stitched database, through detailed route and the flow's
extraction (slow corner, scaled as sign-off scales it). Register and SRAM clock pin arrivals:

==============================================  ===============  ===============  ==============
tree                                            min (ns)         1% to 99% (ns)   max (ns)
==============================================  ===============  ===============  ==============
run 25, TritonCTS, routed before the ECO        2.149            2.267 to 2.831   3.211
run 26, own tree, trunk on TopMetal1, routed    2.013            2.069 to 2.810   2.906
==============================================  ===============  ===============  ==============

Run 26's tree stage ended at -0.50 ns (TNS -10.13 ns) and its global route at -0.63 ns (TNS
-11.60 ns, no overflow), against run 25's -0.42 and -0.64 ns (TNS -10.05 and -26.27 ns). Its detailed
route ended with no violation and 41 antenna pin violations for the ECO (run 25: 35); the trunk took
1,166 um of TopMetal1 and no other net used that layer. The trunk now reaches the group muxes at 0.62 ns
(run 21: 1.03 to 1.24 ns). A detailed route of the three trunk nets alone on run 24's tree had routed
them with no violation (1,193 um on TopMetal1, 2,201 um on Metal5) before this run.

Run 26 still spreads its registers over 0.89 ns. The GHASH registers come last (2.91 ns): their
gate clones drive eight registers each and take 0.55 ns, and the GHASH tree's top net carries 0.94 pF.
The egress and scheduler registers come first (2.01 to 2.40 ns), since their group's tree spans less.
Three trials at the tree stage followed, with the calibrated estimate:

- Run 27: gate clones of four registers and a group balance, which puts buffers after the mux of a
  group whose registers end earlier on average than the latest group's. The GHASH group then needed a
  fourth level above its leaves, which every group took: registers 2.35 to 3.23 ns, setup -0.23 ns
  (TNS -3.05 ns).
- Run 28: clones of six, stopped at the tree (the GHASH group still needed four levels).
- Run 29: clones of eight with the group balance and the ring's delay made of sg13g2_buf_16 (a
  sg13g2_dlygate4sd1_1 overshot group 0 by 0.63 ns in run 27): group means 2.53 to 2.59 ns after
  four rounds, registers 2.13 to 2.95 ns after the stage's repair, setup -0.15 ns (TNS -1.45 ns);
  global route -0.25 ns (TNS -3.79 ns), no overflow.
- Run 30: run 29 with a buffer after every gate clone (commit bbd166a), since run 25's sign-off
  found the clones' registers at 306 ps of clock slew at the typical corner against 150 ps. No
  register clock pin is over 150 ps at the slow corner after the trees (worst 62 ps), two are after
  the SRAM pins are placed (the BIST flags beside u_hash_keys, 353 ps); registers 2.27 to 2.95 ns,
  setup -0.10 ns (TNS -1.22 ns) after the stage, -0.26 ns (TNS -4.12 ns) at global route, hold
  -0.12 ns there before the ECO.

Nothing of runs 26 to 30 has been through the ECO or sign-off.

Test-mode hold (run 31)
-----------------------

Run 25's capture and shift hold misses start at ring node registers and end at scan inputs of group 0
registers (u_replay.record_next, u_parser.beat, u_core_reset_sync.stage1) and at ring_out_data. The
ring logic and group 0 share scan_clk0 only in the test modes, so the ECO's functional rounds never
time those paths. Commit db0512d adds a third ECO round that reads the shift constraints and repairs
hold alone. Run 31 is that round on run 25's final database, four threads: its extracted view before
repair read -0.27 ns in shift mode at record_next[3][17] SCD, as sign-off did; repair added 23 hold
buffers and ended at +0.050 ns in its own view. Its reroute had not ended when this record was written, so
no routed or signed-off figure of the round exists.

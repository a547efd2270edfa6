First sign-off of the routed layout
===================================

Run 12 of the table: the routed database of runs/10, written out by flow/final.tcl (with the routed
database in place of the ECO's, whose detailed route did not complete) and streamed by flow/gds.py, then
judged by ``signoff run signoff/macsec_ingress.toml`` in full on eight threads, and by our own checks
(``make own-checks``). The command's configuration then had no crossing entries; the crossings check
was run again with them (commit f3713bd).

Sign-off command
----------------

=============  ========  ====================================================================
check          result    figure or first miss
=============  ========  ====================================================================
lock, design   pass
size           pass
structure      pass
equiv          pass      final netlist against the RTL
rtl            pass
bench          pass      20 of 20
gatesim        pass      24 of 24, synthesis and final netlists
coverage       pass      100% of lines and branches with six exclusions
mutants        pass      28 of 30, 19 of 20 in control
placement      pass
grid           pass
macros         pass      19 of 19
routing        pass      no router violation, no open or short
power          pass      on the functional workload
lvs            pass      13 of 13
crossings      fail      no entries; 11 of 11 with them (second run)
antenna        fail      234 nets, worst ratio 417 (bist_addr[1], Metal3)
electrical     fail      slew on 234 pins, capacitance on 115 pins (slow corner)
slack          fail      setup -2.25 ns on 1,114 endpoints (func, slow), hold -0.24 ns
clocks         fail      clock pin slew 536 ps at 5 pins (typical), port skew 1.24 ns
constrained    fail      scan_in and scan_out without port delay in func mode; passes
                         with commit aa531e6 (sdc, constrained, exceptions rerun)
ir             fail      VSS 3.17% against 1.6%
drc            pass      3 of 3, main and extra rules, 93 minutes; density not checked
goals          pass      bench_aes256_mbps 3244.1, bench_verdict_latency_cycles 14
record         error     no runs/signoff.csv row yet
=============  ========  ====================================================================

Figures of the run: die 5.8035e6 um2, cells 1.5396e6 um2, wire length 7.15 m, power 193.94 mW on the
functional workload (65.8 to 136.0 us of the bench's workload run).

.. code-block:: text

   setup/func/slow_1p08V_125C: -2.2519 ns, u_ring_bridge.cmd_addr[6] to u_register_access.cmd_rdata[9];
       1114 of 21883 endpoints miss, by 759.8 ns in all
     6  313.2861  1.9589  1.7048  4.6122 ^ u_control_plane.u_ring_bridge.cmd_addr[6]$_DFFE_PN0P_/Q
     1  219.4971  2.9543  2.6038 11.2388 v u_control_plane.u_statistics.c2928/Y (sg13g2_nand3_1)
   recovery/func/slow_1p08V_125C: -0.35774 ns, u_core_reset_sync.stage2 to u_ring_bridge.cmd_wdata[28]
   hold/func/slow_1p08V_125C: -0.2353 ns, g_lane[0].u_lane.macro_data[4] to g_lane[0].u_rk_hi.u_sram/A_DIN[4]
   drop/VSS: 3.1694 % (at most 1.6), 38 mV at wire40224 (2669.72, 1250.88)

Causes
------

- Setup. The worst paths run through routed nets far above their capacitance limit (313 fF on a flop
  output with fanout 6, 219 fF on a nand3_1). Global route had estimated them lower, and the flow's own
  extraction never reached the timer: extract_parasitics alone leaves the timer on its estimates, so the
  flow read +0.25 ns where the command read -2.25 ns. Commit a319134 writes and reads the SPEF; with it the
  ECO stage read -1.45 ns before repair (nominal RC) and -0.26 ns after its repair at the estimate.
- Recovery. The reset release tree that repair built is a chain of fourteen buf_1 levels.
- Hold. The SRAM clock pins arrive with the late half of the registers; the ECO stage's hold repair
  (141 delay cells on the second attempt) was not routed.
- Scan port paths in capture and shift (setup -8.5 ns at scan_in[6], -11.5 ns at scan_out[10]) were timed
  from the wrong group's clock; commit 5151ad5 times each port from its chain's end group.
- IR and antenna: the causes and fixes are in runs/10.

ECO attempts
------------

The first ECO stopped in detailed routing on diagonal segments at macro pins and ports (DRT-1010) in 60
nets it had not touched. With those nets rerouted as well, the second ECO repaired 54 slew, 61
capacitance and 6 fanout violations, took setup from -1.45 to -0.26 ns at its estimate and added 141 hold
cells, but the detailed router reported 1,098,695 violations after its first iteration, and the run was
stopped. The cause is not known yet.

Own checks
----------

===============  ========  ============================================================
check            result    figure
===============  ========  ============================================================
scan-check       pass      16 chains of 655 to 656 flops, 3 lockup latches, groups 30.2/16.3/31.6/21.9%
scan-sim         pass      every chain flushed at its length on the final netlist
gate-bist        pass      BIST done, result 0, every macro exercised
gate-reset       pass      no control output unknown after reset
check-scan-ir    fail      VSS 8.25% at 1.25 times the shift power (80.5 mW at the fast corner); VDD 0.41%
check-physical   fail      func slow: insertion 3.705 ns, skew 1.206 ns; func fast: 1.867 ns, 0.661 ns;
                           shift groups 1 to 3 within both at the fast corner; SRAM counter clock pins
                           0.451 ns slew against Liberty's 0.380 ns at the fast corner; hold cells 1.21%,
                           utilization 57.2%, taps, layers and TopMetal2 spacing pass
===============  ========  ============================================================

The fault cases of the own checks ran after them (make own-checks). Those of scan-check (10), scan-sim
(2), gate-bist (3), gate-reset (2) and check-scan-ir (2) were all caught. Of check-physical's, the tap,
layer, TopMetal2 spacing, hold cell, utilization and chain balance cases were caught, but the skew and
the slew cases were missed on this layout: it already fails skew and slew with other worst pins, and the
fault harness asks for the doctored cell to be named. That is a weakness of the harness on a failing
layout, listed in signoff/pending.

Last placement round
====================

The RTL kept changing during the day, and ``make ci-flow`` and ``make place`` followed it from the
content of the sources. The last round (build/flow, netlist of 69,607 logic cells and 10,478 flops)
placed with a worst slack of -1.95 ns at the slow corner, against the target of -0.43 ns. Every path
worse than -0.61 ns is a macro read that memory BIST compares before a register.

.. code-block:: text

   tns max -37.58
   wns max -1.95
   worst slack min -0.56
   setup target -0.43 ns: missed

=========================  =================  =================
figure                     run 4              run 8
=========================  =================  =================
WNS / TNS                  -1.96 / -177.6 ns  -1.95 / -37.6 ns
paths under -0.43 ns       8 unit pairs       6 unit pairs
utilization after repair   54.1 %             54.0 %
global route overflow      0 (16.4 % used)    0 (16.6 % used)
=========================  =================  =================

Worst paths by unit
-------------------

=======  ==================================  =====  =======  ==========================================================
slack    units                               logic  buffers  start and end
=======  ==================================  =====  =======  ==========================================================
-1.952   lane 2 key macro to control plane   6      4        g_lane[2].u_rk_lo A_DOUT[62] to u_memory_bist.result[5]
-1.891   lane 1 key macro to control plane   6      4        g_lane[1].u_rk_lo A_DOUT[49] to u_memory_bist.result[3]
-1.675   lane 0 key macro to control plane   6      3        g_lane[0].u_rk_hi A_DOUT[35] to u_memory_bist.result[0]
-0.630   elastic buffer to control plane     7      3        u_eb_hi B_DOUT[23] to u_memory_bist.result[11]
-0.607   datapath to datapath                29     5        u_input.main_data[6] to u_datapath.digit_slot[1][55]
-0.495   hash key macro to control plane     7      4        u_hash_keys A_DOUT[2] to u_memory_bist.result[7]
=======  ==================================  =====  =======  ==========================================================

- With a register at each macro's read data in memory BIST, the worst path would be the data plane's
  input to the GHASH digit slots, 29 logic cells at -0.61 ns, then the reset release into the
  scheduler's counters at +0.03 ns.
- The lanes close with 0.07 to 0.2 ns to spare.
- Hold reads -0.56 ns with ideal clocks, on the ``A_DIN`` pins of the SC table, which need 1.01 ns.
  The plan's early macro clocks and delay cells answer it after the clock tree.

The floorplan check passed on the global and on the detailed placement. Of each lane's cells, 74 %,
32 % and 39 % lie in the band between its key macros (lanes 0, 1 and 2), so the round keys still
travel into the channel for two lanes. ``make ci-flow`` took 10 minutes from new sources, and
``make place`` 11 more. Capture and shift modes were checked for constraints only, not timed.

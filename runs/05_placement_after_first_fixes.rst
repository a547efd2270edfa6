Placement after the first RTL fixes
===================================

After the units' first timing fixes, the flow ran from a clean build folder through ``make ci-flow``
and ``make place`` (build/flow). The RTL changed while CI ran, so ``make place`` synthesized again,
and the figures below are for that second netlist. The placed slack is -1.96 ns against the target of
-0.43 ns, and the misses are all in paths that the RTL owners can shorten.

.. code-block:: text

   tns max -177.57
   wns max -1.96
   worst slack max -1.96
   worst slack min -0.56

=========================  ====================  ====================
figure                     first RTL (run 2)     fixed RTL (run 4)  
=========================  ====================  ====================
logic cells                74,713                68,098
flops                      11,973                10,550
cell area after scan       1.406 mm2             1.260 mm2
core                       2663.04 x 2048.76 um  2593.44 x 1995.84 um
WNS / TNS                  -17.33 / -8,832 ns    -1.96 / -178 ns
utilization after repair   55.1 %                54.1 %
global route overflow      0 (16.8 % used)       0 (16.4 % used)
=========================  ====================  ====================

Worst paths by unit
-------------------

=======  ==================================  =====  =======  =========================================================
slack    units                               logic  buffers  start and end
=======  ==================================  =====  =======  =========================================================
-1.963   lane 1 key macro to control plane   7      3        g_lane[1].u_rk_hi A_DOUT[60] to u_memory_bist.result[2]
-1.566   datapath to datapath                20     28       u_parser.beat_is[1] to u_lookup.h_early
-1.516   lane 2 key macro to control plane   6      4        g_lane[2].u_rk_hi A_DOUT[1] to u_memory_bist.result[4]
-1.455   elastic buffer to control plane     7      3        u_eb_hi B_DOUT[22] to u_memory_bist.result[11]
-1.360   lane 0 key macro to control plane   6      2        g_lane[0].u_rk_lo A_DOUT[50] to u_memory_bist.result[1]
-0.488   hash key macro to control plane     7      5        u_hash_keys A_DOUT[6] to u_memory_bist.result[7]
-0.053   lane 0 to lane 0                    25     3        u_lane.state[113] to u_lane.state[4]
=======  ==================================  =====  =======  =========================================================

- Memory BIST still compares every macro's read data before any register. A register at each macro's
  pins, or one cycle more for the compare, removes all five of its rows.
- ``u_parser.beat_is[1]`` drives the lookup through 20 logic cells and 28 buffers, so its fanout, not
  its depth, costs the time. A copy of the register for the lookup would shorten it.
- The lanes' rounds close within 0.06 ns at 24 to 27 cells.
- The ring input ``ring_in_valid`` reaches the ring node's hold registers through 19 cells. It meets
  the ring port budget, but the port is not registered at the boundary as the plan asks.

Hold was read with ideal clocks only. The capture and shift modes were checked for constraints, not
timed after placement. ``make ci-flow`` took 10.5 minutes from a clean folder, with all its
checks and fault cases.

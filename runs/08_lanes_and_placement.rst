Lane count and the placement at the target
==========================================

This run placed the RTL of commit ad44f6e (build/flow, ``make place THREADS=4``) with the memory BIST
compare constrained as a two-cycle path. It is the first placement within the milestone's target of
-0.43 ns at the slow corner, and the first stitching whose scan groups stay under 35%.

Cell count and lane count
-------------------------

The synthesized netlist has 69,581 logic cells (no buffers or ties) and 10,482 flops, with a cell area
of 1.10 mm2 before scan replacement. Each lane is about 5,700 cells, so two lanes would give about
63,900. Both counts are far from the statement of work's estimate of 33,000, and two lanes would be the
nearer. We keep three lanes: with two, a GCM-AES-256 frame with SCI and 17 to 32 bytes of secure data
needs two rounds of 14 cycles after the SA is known and misses the verdict latency of 14 cycles (see
the design review table). The ``cells`` limit of 66,000 allows 99,000 synthesized cells.

========================================  ===========
unit                                      area (um2)
========================================  ===========
GHASH                                     223,215
SA lookup (16 SCIs in registers)          157,924
AES lane, each of three                   97,272
egress                                    87,871
keystream scheduler                       69,938
replay and commit                         57,872
statistics                                50,413
parser                                    32,443
elastic buffer control                    32,020
ring node                                 28,101
other data plane                          25,318
memory BIST                               11,326
register access                           10,168
ring crossing                             6,254
========================================  ===========

Placement
---------

.. code-block:: text

   tns max -0.82
   wns max -0.13
   worst slack min -0.57

=======  ===============================  =====  =======  ==================================================
slack    units                            logic  buffers  start and end
=======  ===============================  =====  =======  ==================================================
-0.126   core reset to data plane         32     7        u_core_reset_sync.stage2 to u_scheduler.next_counter[7]
-0.104   data plane to data plane         23     10       u_input.main_data[60] to u_lookup.h_early
-0.040   lane 2 to lane 2                 28     2        u_lane.state[73] to u_lane.state[11]
-0.008   lane 0 to lane 0                 27     3        u_lane.state[113] to u_lane.head_data[10]
=======  ===============================  =====  =======  ==================================================

Utilization is 52.0% at the floorplan and 54.0% after placement, with a core of 2598.72 x 1999.62 um
and a die of 2746.56 x 2113.02 um. Hold reads -0.57 ns with ideal clocks; it is repaired with the
clock tree in the next stage of the flow, not here.

Scan stitching on this placement (``make scan-chains scan-check``):

.. code-block:: text

   group    flops   share
   0         3163   30.2%
   1         1706   16.3%
   2         3313   31.6%
   3         2300   21.9%
   chains 16, lengths 655 to 656, lockup latches 3
   SCAN CHECK PASS

Not run here: the clock tree, routing, and timing of the capture and shift modes.

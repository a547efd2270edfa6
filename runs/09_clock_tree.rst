Clock tree trials
=================

Three trials of flow/cts.tcl ran on the stitched placement of runs/08 (build/flow, eight threads). Latencies
are mean arrivals (midway between early and late) at the slow corner, with estimated parasitics after
placement, before repair. They decided the structure of the tree stage of commit 06422cf.

First trial
-----------

TritonCTS alone, with buffers every 100 um. The four group clock muxes stood beside the scan clock pins
at the south edge, where the placer had left them, and each sg13g2_mux2_1 drove about 1 mm of wire
(0.53 ns of slew). The core_clk pin drove 0.2 pF through the port's driving cell, and the tree builder
balanced the groups with chains of up to six buf_16 delay buffers.

.. code-block:: text

   core_clk   3.84 ... 5.03 ns   skew 1.19 ns
   ring_clk   1.10 ... 1.60 ns   skew 0.51 ns

Second and third trials
-----------------------

The second trial moved each group mux to the middle of the registers that it clocks (through the clock
gates), swapped it for sg13g2_mux2_2, and put a root buffer at the core_clk pin. The third added a trunk
buffer at the trunk's corner and one in the middle of the four muxes, moved each clock gate to the middle
of its registers, and spaced the tree builder's buffers 400 um apart.

=====================================  ============  ============  ============
figure                                 first         second        third
=====================================  ============  ============  ============
core_clk insertion, latest sink (ns)   4.78          4.58          3.78
core_clk insertion, earliest sink (ns) 4.04          3.55          3.02
SRAM clock pins (ns)                   4.24 - 4.78   3.83 - 4.44   3.19 - 3.71
WNS after repair (ns)                  --            -0.30         see runs/10
hold after repair (ns)                 --            +0.04         see runs/10
=====================================  ============  ============  ============

The third trial is still 0.78 ns over the 3.0 ns insertion budget and 0.16 ns over the 0.6 ns skew budget
at this estimate. The largest remaining terms are the middle trunk buffer, which drives four branches of
up to 650 um (0.52 ns), each group mux (0.4 to 0.6 ns into the tree builder's root buffers) and the
GHASH clock gate, a sg13g2_slgcp_1 that the kit offers in one size only (0.6 ns). The SRAM clock pins
arrive with the late half of the registers, not the early half that the plan asks for.

Trunk layers
------------

The plan puts the trunk's north-south legs on TopMetal1 and its east-west legs on Metal5. OpenROAD's
global router treats every net of the clock network as a clock net (it asks the timer, so neither the
net's type in the database, nor case analysis, nor disabled arcs, nor set_sense changed the count of
2,296 clock nets in four trials), and it has one layer range for all of them. Allowing TopMetal1 for the
trunk would have allowed it for every leaf net too. The trunk therefore routes on Metal2 to Metal5 like
the rest of the tree, and the TopMetal1 trunk stays open.

Fourth trial, not kept
----------------------

A fourth trial put a buf_16 beside each group mux and each clock gate, took buf_16 out of the tree
builder's list (it leaves alone any net that a buffer of its own list drives) and let the tree builder
balance the trunk's last level to the four muxes. Setup after repair improved from -0.06 to -0.02 ns, but
insertion rose to 3.33 to 3.94 ns, the tree builder's buf_8 levels took about 0.2 ns each, and the
trunk's two long legs still took 0.9 ns at the estimate's clock wire resistance (2.5 ohm/um, four times
that of Metal4 and Metal5). The third trial's tree stays in the flow, and its insertion and skew are
judged again on the extracted layout.

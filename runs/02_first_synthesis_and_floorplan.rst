First synthesis and floorplan of the RTL
========================================

The whole RTL synthesized for the first time in build/flow-real, with three lanes. The netlist is more
than twice the size that the plan assumed, and the floorplan was derived from it as follows.

Synthesis
---------

=============================  ==============  ==========================
figure                         plan            first netlist
=============================  ==============  ==========================
logic cells, no buffers, ties  about 33,000    74,713
flops                          not stated      11,973 (all sg13g2_dfrbpq_1)
cell area                      0.52 mm2        1.213 mm2
after scan replacement         not stated      1.406 mm2
macro area (13 macros)         1.131 mm2 (11)  1.431 mm2
=============================  ==============  ==========================

Area by unit, before scan replacement (reports/synth_unit_area.txt):

==============================  =======
unit                            um2
==============================  =======
each lane (three)               97,294
u_datapath.u_lookup             145,642
u_datapath.u_egress             108,376
u_datapath.u_scheduler          97,098
u_datapath.u_replay             96,464
GHASH (multiplier, FIFO, rest)  222,531
control plane                   133,827
rest of the data plane          100,296
==============================  =======

Scan replacement turns every flop into its scan twin (49.0 to 63.5 um2) and adds 1,497 tie cells for
the scan inputs, 15.9 % more cell area.

Floorplan
---------

The core area is the cell and macro area at 52 % utilization, (1.406 + 1.431) / 0.52 = 5.456 mm2,
which at 1.3 to 1 gives a core of 2663.04 by 2048.76 um on the site and row grid. The die adds 56.7 um
north and south and 73.92 um east and west for the TopMetal1 and TopMetal2 ring, 2810.88 by 2162.16 um.

Two macro columns of 784.48 um leave 1094 um of the width. A west strip of 45 % of it (492 um) holds the
parser, the ring node and the ingress pins, and a channel of 602 um between the columns carries the
lanes' keystream and job buses to the lookup band and the scheduler. The east column stacks four
round-key macros, the hash keys and one elastic buffer macro (965 um with two 20 um gaps between
backs), which leaves 1043 um for three bands: 333.5 um for each lane and 375.1 um for the lookup band
across the middle. The west column repeats the top half, then holds the PN state over the commit band
and the two counter macros at the south edge.

We kept two columns although a 2663 um core would take three 784 um columns, because three leave
channels of 155 um, put no band between the lane rows and the table macros, and no longer fit if the
netlist shrinks by a quarter. Lane 2 then sits between its key macros at the south of the east column,
about 500 um from the egress, and only its keystream crosses the lookup band.

The plan draws the per-SA counters under the elastic buffer of the second column. With lane 2 there,
they moved under the per-SC counters in the west column and face a band of their own, bounded above by
the back of the per-SC counters. Every pin edge still faces logic, which the floorplan check holds.

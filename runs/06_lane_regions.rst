Lane regions
============

In the placement of run 4 the lanes' logic did not stay between their key macros. Of each lane's
112,900 um2 of cells, the placer left 59 % (lane 0), 43 % (lane 1) and 33 % (lane 2) in the band and
pulled the rest into the channel beside the scheduler. The lanes still closed within 0.06 ns, but the
floorplan counts on the lanes sitting in their bands. We tried fencing each lane there
(build/flow-fence) and dropped the fence again.

- A region of exactly the band between the halos holds 217,000 um2 of free rows. With the placer's
  padding of one site a side a lane takes 139,000 um2, which is 64 % against a density of 62 %.
- With the region widened by 150 um into the channel, global placement still computed a negative
  target density for every lane and diverged:

.. code-block:: text

   [INFO GPL-0015] Region area:                295781.610 um^2
   [INFO GPL-0017] Fixed instances area:       1788459.523 um^2
   [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
   [INFO GPL-0023] Placement target density:      -0.0900
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The placer charges each region with the fixed area of the macros and halo blockages of the whole core,
not with the part inside the region. We found no setting around it, and the flow keeps no region.

The lane bands stay in the floorplan. The next step is to give the placer a start that holds the lanes
there, or to register the job and keystream buses at both ends so that the placer has less reason to
pull the lanes towards the scheduler. Until then the check of the floorplan does not judge where the
lanes' cells lie.

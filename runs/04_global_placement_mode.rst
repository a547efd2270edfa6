Timing-driven global placement
==============================

Timing-driven global placement took most of the first placement's time, so we placed the same
floorplan once without it (build/flow-fast) and repaired and legalized both alike.

=========================  ===================  ===================
after detailed placement   timing-driven        wirelength only
=========================  ===================  ===================
global placement time      about 20 min         2 min
WNS                        -17.33 ns            -18.55 ns
TNS                        -8,832 ns            -35,281 ns
worst path into a lane     -0.88 ns             -10.35 ns
utilization                55.1 %               54.1 %
=========================  ===================  ===================

Without timing weights the placer spread the scheduler and egress away from the lanes, and the job
and keystream buses between them grew by up to 10 ns. Those buses cross the channel in full width,
which is the case the floorplan was drawn for, so we keep timing-driven placement. The setting is
``place_timing_driven`` in the placement section of the settings.

Most of the time goes to the two repair passes inside the placer, which buffer all 78,000 nets with
the scan enable free. On the current netlist (run 4) timing-driven global placement takes about 5
minutes, and the whole CI flow 10.5. Repair at the detailed placement stage is capped at 500
iterations, after it spent 15 minutes on the data plane's 73-cell path of this run for 3 ns.

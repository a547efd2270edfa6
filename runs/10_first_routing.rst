First routing
=============

Two routed runs. Run 11 started from the third tree trial of runs/09 in a folder of its own and decided
the global routing settings. Run 12 is ``make gds`` from an empty build/flow at commit 06422cf: synthesis
with vector ports, the same placement as runs/08 (WNS -0.13 ns, TNS -0.82 ns, identical reports), the
stitched chains, the tree of the third trial, then global and detailed routing. Its ECO and final stages
were run by hand from the routed database, because the global routing script had changed in the
meantime (commit 2791004) and make would have rerouted.

Global routing
--------------

With the layer adjustments that served other IHP blocks (0.65 on Metal2, 0.5 on Metal3, 0.15 above) the
global router still had overflow after 18 of its 50 extra iterations, and run 11 was stopped. With 0.45,
0.35, 0.1 and 0.1 it converged after 7 extra iterations with no overflow:

.. code-block:: text

   Layer     Resource   Demand   Usage (%)   Overflow
   Metal2      561575   225849     40.22%        0
   Metal3      907166   377618     41.63%        0
   Metal4      925763   184220     19.90%        0
   Metal5     1241160   191291     15.41%        0
   Total wirelength: 9011541 um, 88232 nets

3,703 diodes stand at the SRAM inputs. Repair at global route took setup from -1.16 to -0.47 ns (544
buffers, 193 cells sized) and added 169 hold cells. Antenna repair ended with no violation, but the
global route that followed it in the script dropped its jumpers, and 229 nets broke the rule again in
run 12. Commit 2791004 makes antenna repair the last step; run 13 (build/flow-pass2) shows no antenna
violation at global route with it.

Detailed routing
----------------

Eight threads, 1 h 9 min, 19.5 GB at the peak. Violations went 44,191, 15,480, 14,469, 720, 96, then to
27 by the 11th iteration and to 0 in the stubborn-tile iterations.

Routed timing
-------------

Extracted with the kit's rules at the slow corner, before the ECO:

.. code-block:: text

   wns max 0.00     worst slack max 0.25
   tns max 0.00     worst slack min -1.15
   g_lane[0].u_rk_hi.u_sram/A_DIN[4]   required 3.10   actual 1.95   -1.15 (VIOLATED)
   u_eb_lo.u_sram/B_ADDR[6]            required 3.33   actual 2.42   -0.92 (VIOLATED)

Setup reads 0.8 ns better extracted than at global route, as expected on this kit. Hold misses at the
SRAM inputs, whose clock pins arrive with the late half of the registers, not the early half. The ECO
stage repaired 1,050 hold endpoints with 838 delay cells and rerouted the 4,096 nets that they touch.

Power grid
----------

The scan shift IR check on the tree database of run 12 found three Metal1 rails, each the outer rail of
the last row beside a macro halo, with no via to the straps for 850 to 900 um. Commit bfcdeb9 stops the
macro grid a row short of the cut rows and adds the rail_feeds floorplan check; run 12 keeps the gap,
run 13 has a via at least every 100 um on all 818 rails.

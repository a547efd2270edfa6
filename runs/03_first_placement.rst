First placement of the RTL
==========================

The first netlist of the whole RTL went through timing-driven global placement, repair and detailed
placement in build/flow-real. Placement is legal and routable, but the slack at the slow corner is
-17.33 ns against a target of -0.43 ns. Nearly all of it lies in the RTL, and the worst paths below
are what the units must fix.

.. code-block:: text

   tns max -8832.17
   wns max -17.33
   worst slack max -17.33
   worst slack min -0.54

Worst paths by unit
-------------------

From reports/place_paths_by_unit.txt, the worst setup path between each pair of units, with the logic
cells and the buffers that placement inserted between the registers:

=======  ====================================  =====  =======  ===========================================================
slack    units                                 logic  buffers  start and end
=======  ====================================  =====  =======  ===========================================================
-17.334  datapath to datapath                  73     68       u_parser.beat[6] to u_scheduler.data_lane[0][0]
-2.197   lane 1 key macro to control plane     6      5        g_lane[1].u_rk_hi A_DOUT[17] to u_memory_bist.result[2]
-2.019   core reset to datapath (recovery)     1      17       u_core_reset_sync.stage2 to u_egress.stage_data[53]
-0.880   datapath to lane 2                    28     12       u_scheduler.j0_read[2] to g_lane[2].u_lane.head_data[40]
-0.447   hash key macro to control plane       7      4        u_hash_keys A_DOUT[63] to u_memory_bist.result[7]
-0.335   lane 0 to lane 0                      25     0        u_lane.state[86] to u_lane.state[100]
-0.204   control plane to datapath             16     10       u_register_access.sc_addr[3] to u_lookup.sci[2][4]
-0.071   control plane to control plane        29     3        u_statistics.step[0] to u_statistics.cnt_sc_din[63]
=======  ====================================  =====  =======  ===========================================================

- The data plane has a path of 73 logic cells from the parser's beat counter through the lookup back
  into the parser and through the scheduler to ``data_lane``, 27.5 ns before repair. It needs pipeline
  registers, not placement.
- Memory BIST compares ``A_DOUT`` of every macro without a register at the macro pins. A 512x64 read
  takes 6.48 ns, so the 6 to 7 logic cells behind it cannot fit. All 13 macros show it.
- The scheduler's ``j0_read`` reaches the head registers of all three lanes through 28 to 30 logic cells
  and about 1 mm of wire. Registering the job fields at the scheduler and again in each lane would
  remove it.
- Each lane's round closes at -0.3 ns with 25 cells, close to the plan's budget.
- The release of the core reset reaches 12,000 reset pins through a chain of 17 buffers that repair
  built for the fanout limit, and misses recovery by 2.0 ns. This one is ours: the reset needs a
  balanced tree, or a reset synchronizer per clock group as the plan's wrappers allow.

Placement figures
-----------------

Utilization rose from 52.0 % to 55.1 % with the repair buffers. A global route on the placed database
found no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2         1113895        314750           28.26%             0 /  0 /  0
   Metal3         1508208        469389           31.12%             0 /  0 /  0
   Total          5616378        945778           16.84%             0 /  0 /  0

The clock nets are still unbuilt (``clk_g0`` has 4481 terminals), so the usage will change with the
tree. Hold was read with ideal clocks only, and the capture and shift modes were not timed.

A first attempt at global placement stopped with ``Ambiguous command name "es"``, because a stage
script was edited while it ran. OpenROAD reads its script line by line, so a stage script must not be
edited during a run.

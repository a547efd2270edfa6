Integration notes
=================

macsec_ingress is one flat hardened block that sits between the two uplink
MACs and the packet buffer. The ingress stream enters on the west edge, the
egress stream leaves on the east edge towards the packet buffer, and the
register ring, scan, reset and secondary clock pins are on the south edge.
``core_clk`` enters at the southwest corner. Port behaviour is specified in the
Interface specification.

The block is not signed off. The figures below come from run 36, ``make
signoff`` on a clean checkout of commit 8f7975a on eight threads, unless they
name another run (run numbers as in the table of runs). The committed views
were built from run 36's final database. Later commits move the ring logic to
scan group 1 (e8ffbff), rework the clock tree (e8ffbff, dd8a732) and take the
reset off the enable of the lanes' clock gates (dd8a732). They add or remove
no port, but no full run of them has finished, so the timing model, the
insertion delay and the test clock of the ring ports will change with the next
layout.

Outline and pins
----------------

The die is 2,796.48 x 2,150.82 um (6,014,725 um2, 1.3 to 1), with the core at
2,649.60 x 2,037.42 um inside the power ring, its lower left corner at
(73.44, 56.70) um. The final layout holds 13 SRAM macros, 105,177 standard
cells and 4,072 antenna diodes besides the fill. check-physical counts
1.836 mm2 of cells, 52.0% utilization at the floorplan and 60.5% at the end.

The floorplan sizes the core from the synthesized cell area at the
specification's 52% starting utilization, so the outline can change with the
RTL. The present one is larger than the window of the outline goal in the
sign-off limits (5,745,000 to 5,803,600 um2), which was derived before commit
77970d1 added about 0.10 mm2 of cells. Run 36 was stopped before the goals
check.

Every signal pin is 0.2 um wide and 0.72 um deep at the die edge, except
``core_clk``, which is 0.3 x 1.0 um. The table groups the 236 signal pins of
the LEF abstract in views/, which agree with run 36's final DEF. Positions are
pin centres along the edge, from the southwest corner. The LEF gives every
pin's own position.

.. list-table:: Pins of run 36's layout
   :header-rows: 1
   :widths: 36 8 12 22 22

   * - pins
     - edge
     - layer
     - position (um)
     - count
   * - ``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tlast``, ``s_axis_tuser``,
       ``s_axis_tvalid``, ``s_axis_tready``
     - west
     - Metal3
     - y = 997.50 to 1,155.00
     - 76
   * - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast``, ``m_axis_tuser``,
       ``m_axis_tvalid``, ``m_axis_tready``
     - east
     - Metal3
     - y = 989.10 to 1,163.40
     - 84
   * - ``core_clk``
     - south
     - Metal2
     - x = 83.52
     - 1
   * - ``scan_in[15:0]``
     - south
     - Metal2
     - x = 104.16 to 140.16
     - 16
   * - ``core_rst_n``, ``test_mode``
     - south
     - Metal2
     - x = 399.36, 401.76
     - 2
   * - ``scan_out[15:0]``
     - south
     - Metal2
     - x = 404.16 to 440.16
     - 16
   * - ``scan_en``, ``scan_clk3`` to ``scan_clk0``, ``ring_rst_n``
     - south
     - Metal2
     - x = 442.56 to 454.56
     - 6
   * - ``ring_out_valid``, ``ring_out_data[15:0]``
     - south
     - Metal2
     - x = 456.96 to 495.36
     - 17
   * - ``ring_in_valid``, ``ring_in_data[15:0]``
     - south
     - Metal2
     - x = 497.76 to 536.16
     - 17
   * - ``ring_clk``
     - south
     - Metal2
     - x = 538.56
     - 1

The egress pins lie at the height of the central band, where egress sits, and
the ingress pins face them across the die beside the parser. No signal pin is
on the north edge.

Routing over the block
~~~~~~~~~~~~~~~~~~~~~~

The LEF abstract obstructs Metal1 to Metal5 over the whole die, so the chip
must take its signals around the block. Signal pins are reached from outside
the outline on their own layer.

On TopMetal1 the abstract holds 83 obstructions, the wires and vias of other
nets than the supply, bloated by the layer's minimum spacing of 1.64 um. They
are the clock trunk's north-south legs and pieces of 22 other nets (21 signal
nets and one net of group 1's clock tree). check-physical fails its layer rule
on these 22 nets. The sign-off
routing check, whose top layer is TopMetal1 because of the trunk, passes.
TopMetal2 carries nothing but the supply, so it has no obstruction.

The chip may cross the block on TopMetal1 and TopMetal2 with its own supply
grid only, clear of the TopMetal1 obstructions. The block's parasitics were
extracted with nothing above it, and nothing in the LEF stops a chip router
from putting a signal on these two layers, so the chip's flow must keep
signals off them over the block.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - pin
     - frequency
     - notes
   * - ``core_clk``
     - 117.5 MHz
     - southwest corner, runs whenever the block is in use
   * - ``ring_clk``
     - 20 MHz
     - asynchronous to ``core_clk``, must run while either reset is asserted
   * - ``scan_clk0`` to ``scan_clk3``
     - 25 MHz
     - from the tester, ignored in functional operation

``core_clk`` drives a buffered trunk from its pin to four clock muxes, one per
scan group, and a tree behind each. The trunk's north-south legs run on
TopMetal1 and its east-west legs on Metal5. ``ring_clk`` has a small tree of
its own near the south edge. From the clock ports to the sinks the network
holds 9,785 buffers and inverters. The specification allows at most 3.0 ns of
insertion delay and 0.6 ns of skew, over every ``core_clk`` sink in functional
mode and within each group in shift mode. We measure both with our own check
(check-physical), which extracts the final layout with the kit's OpenRCX
rules.

.. list-table:: Insertion delay and skew of run 36, check-physical
   :header-rows: 1
   :widths: 34 18 24 24

   * - mode, clock
     - corner
     - insertion (ns)
     - skew (ns)
   * - functional, ``core_clk``
     - slow
     - 3.591
     - 0.821
   * - functional, ``core_clk``
     - fast
     - 2.042
     - 0.706
   * - shift, ``scan_clk0``
     - slow
     - 3.105
     - 0.681
   * - shift, ``scan_clk1``
     - slow
     - 3.930
     - 0.782
   * - shift, ``scan_clk2``
     - slow
     - 3.547
     - 0.294
   * - shift, ``scan_clk3``
     - slow
     - 3.471
     - 0.434
   * - shift, ``scan_clk0``
     - fast
     - 1.679
     - 0.577
   * - shift, ``scan_clk1``
     - fast
     - 2.270
     - 0.622
   * - shift, ``scan_clk2``
     - fast
     - 1.703
     - 0.153
   * - shift, ``scan_clk3``
     - fast
     - 1.646
     - 0.152

Run 36 misses the insertion limit at the slow corner in every mode and group.
In functional mode 8,175 of the 11,158 ``core_clk`` sinks arrive after 3.0 ns,
the latest being lane 0's macro data registers at 3.591 ns and the earliest a
parser register at 2.770 ns. Lane 0's macro data registers are also the late
end of ``scan_clk1``'s skew. In this layout the ring node shifts with group 0,
and its registers are the earliest of ``scan_clk0``. check-physical finds the
slew within the Liberty limits on every clock pin in every mode at the slow and
fast corners, and the sign-off clocks check passes every item that it
measures. The flow's own extraction measured the registers at 2.621 to
3.167 ns after the ECO's first round, and check-physical reads the final
layout's latest register 0.42 ns later than that.

The Liberty views carry the clock tree path of run 36's layout, which a chip
tool uses to balance its own clock against the block's registers. It comes
from OpenSTA's timing model, not from check-physical, and reads 3.510 ns
against 3.591 ns at the slow corner. The check-physical figures are the ones
held to the limits.

.. list-table:: Clock tree path in the Liberty views of run 36, rising edge
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - corner
     - ``core_clk`` minimum (ns)
     - ``core_clk`` maximum (ns)
     - ``ring_clk`` minimum (ns)
     - ``ring_clk`` maximum (ns)
   * - slow_1p08V_125C
     - 2.648
     - 3.510
     - 2.072
     - 2.290
   * - typ_1p20V_25C
     - 1.707
     - 2.433
     - 1.316
     - 1.456
   * - fast_1p32V_m40C
     - 1.172
     - 1.782
     - 0.903
     - 1.012

Port budgets
------------

The chip's own paths to and from the pins may use the delays below. They are
counted from the clock's arrival at the register nearest the mean arrival of
that clock's registers, so the insertion delay does not eat them. Each input
is timed with an sg13g2_buf_2 driver and each output with a 20 fF load. The
standalone SDC views give the same budgets with such a register as the
reference pin. The register is chosen afresh in each timing session, so the
views may name another register than the sign-off command at about the same
arrival.

.. list-table:: Functional mode
   :header-rows: 1
   :widths: 44 18 19 19

   * - ports
     - clock
     - input delay
     - output delay
   * - ``s_axis_*`` inputs, ``m_axis_tready``
     - ``core_clk``
     - 3.8 ns
     -
   * - ``m_axis_*`` outputs, ``s_axis_tready``
     - ``core_clk``
     -
     - 4.3 ns
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 20 ns
     - 20 ns

Every minimum delay is 0 ns. ``s_axis_tready`` and ``m_axis_tready`` flow
against their streams and take the output and input budgets. The reset pins
are bounded to one ``core_clk`` period from the pin to their synchronizers and
have no hold check. In functional mode the scan inputs are bounded to one
``core_clk`` period without a hold check, and the scan outputs are not timed.

No failing functional path of run 36 starts or ends at a stream or ring port.
At sign-off the tightest are the input setup from ``m_axis_tready`` into the
egress (0.807 ns of slack, slow corner) and the input hold at
``ring_in_valid`` (0.097 ns, fast corner).

.. list-table:: Capture and shift modes, 16 ns (40% of 40 ns) each way
   :header-rows: 1
   :widths: 64 36

   * - ports
     - clock
   * - ``s_axis_*``, ``scan_in[0]`` to ``scan_in[5]``, ``scan_out[0]`` to
       ``scan_out[4]``
     - ``scan_clk0``
   * - ``ring_in_*``, ``ring_out_*``
     - ``scan_clk0`` (``scan_clk1`` from commit e8ffbff)
   * - ``scan_in[6]`` to ``scan_in[8]``, ``scan_out[5]`` to ``scan_out[7]``
     - ``scan_clk1``
   * - ``scan_in[9]`` to ``scan_in[12]``, ``scan_out[8]`` to ``scan_out[11]``
     - ``scan_clk2``
   * - ``m_axis_*``, ``scan_in[13]`` to ``scan_in[15]``, ``scan_out[12]`` to
       ``scan_out[15]``
     - ``scan_clk3``
   * - ``core_rst_n``, ``ring_rst_n``
     - none, 16 ns from the pin to every register, no hold check

``scan_in[k]`` takes the clock of the group where chain *k* begins and
``scan_out[k]`` the clock of the group where it ends.

The reference registers of run 36 see their clocks arrive as follows, in the
sign-off command's timing sessions.

.. list-table:: Clock arrival at the reference register, run 36 sign-off (ns)
   :header-rows: 1
   :widths: 34 22 22 22

   * - clock, modes
     - slow
     - typical
     - fast
   * - ``core_clk``, functional
     - 2.987
     - 1.920
     - 1.319
   * - ``ring_clk``, functional
     - 2.252
     - 1.427
     - 0.977
   * - ``scan_clk0``, capture and shift
     - 2.946
     - 1.905
     - 1.316
   * - ``scan_clk1``, capture and shift
     - 3.293
     - 2.192
     - 1.554
   * - ``scan_clk2``, capture and shift
     - 3.380
     - 2.167
     - 1.487
   * - ``scan_clk3``, capture and shift
     - 3.269
     - 2.092
     - 1.438

``test_mode`` and ``scan_en`` are held constant in each mode's SDC, so no check
covers a change of either pin. The time that ``scan_en`` needs to settle at
every scan flop after a change is therefore not measured.

Timing model
~~~~~~~~~~~~

The Liberty views in views/ model the block at the slow (1.08 V, 125 C),
typical (1.20 V, 25 C) and fast (1.32 V, -40 C) corners. make views-files
writes them from the final layout, one session per corner, from the
functional SDC without its driving cell. Each holds VDD and VSS as pg_pins,
the die area and the arcs below, 111 setup, 93 hold and 117 clock-to-output
arcs in all.

.. list-table:: Arcs of each Liberty view
   :header-rows: 1
   :widths: 52 24 24

   * - arc
     - ``core_clk``
     - ``ring_clk``
   * - setup and hold, ``s_axis_*`` inputs and ``m_axis_tready``
     - 76 each
     -
   * - setup and hold, ``ring_in_*``
     -
     - 17 each
   * - clock to output, ``m_axis_*`` outputs and ``s_axis_tready``
     - 84
     -
   * - clock to output, ``ring_out_*``
     -
     - 17
   * - setup, ``core_rst_n`` and ``ring_rst_n``
     - 1
     - 1
   * - setup, ``scan_in``
     - 15
     - 1 (``scan_in[0]``)
   * - clock to output, ``scan_out``
     - 16
     -
   * - clock tree path, minimum and maximum
     - 1 each
     - 1 each

The reset and ``scan_in`` arcs stand for the functional-mode bounds under
Port budgets, and no scan arc carries test timing. ``scan_in[0]`` is timed
against ``ring_clk`` because chain 0 begins in the ring node in this layout.
The functional SDC does not time ``scan_out``, so the chip can leave its arcs
unused. The views have these further limits:

- Functional mode only. No scan clock has an arc, so capture and shift must be
  timed on the netlist with the SPEF and the capture and shift SDC.
- One extraction with the kit's nominal OpenRCX rules serves all three
  corners, with its capacitance scaled by 1.12 at the slow corner and 0.88 at
  the fast one, as the sign-off command scales it. On run 36 the timing
  reports of make views then read functional setup at -0.55 ns (TNS -3.18 ns,
  slow corner) and hold at -0.06 ns (TNS -0.19 ns, fast corner), as the
  sign-off command does (-0.555 ns and -0.064 ns).
- The kit characterizes its fast SRAM views at -55 C, which the fast model
  uses beside the cells at -40 C.
- They describe run 36's layout, which fails sign-off as listed under
  Sign-off state.

Supply
------

The block has one supply, VDD and VSS at 1.2 V. Each rail has a ring of
20 um lines and straps 10 um wide at a pitch of 100 um, running east to west
on TopMetal2 and north to south on TopMetal1. In the LEF abstract the VDD and
VSS pins (USE POWER and USE GROUND) are these rings and straps, in one port per
rail, so the chip grid can connect anywhere on them.

.. list-table:: Supply pin shapes in the LEF of run 36's layout
   :header-rows: 1
   :widths: 10 14 40 36

   * - rail
     - layer
     - ring (um)
     - straps (um)
   * - VDD
     - TopMetal2
     - y = 7.70 to 27.70 and 2,123.12 to 2,143.12, x = 24.44 to 2,772.04
     - 20, lower edges at y = 116.70 to 2,016.70
   * - VSS
     - TopMetal2
     - y = 32.70 to 52.70 and 2,098.12 to 2,118.12, x = 49.44 to 2,747.04
     - 20, lower edges at y = 101.70 to 2,001.70
   * - VDD
     - TopMetal1
     - x = 24.44 to 44.44 and 2,752.04 to 2,772.04, y = 7.70 to 2,143.12
     - 26, left edges at x = 133.44 to 2,633.44
   * - VSS
     - TopMetal1
     - x = 49.44 to 69.44 and 2,727.04 to 2,747.04, y = 32.70 to 2,118.12
     - 26, left edges at x = 118.44 to 2,618.44

The block's TopMetal2 lines are 10 and 20 um wide. A chip line on TopMetal2
that runs beside one of them for more than 50 um must keep 5 um from it (the
kit's TM2.bR). Inside the block check-physical found no two of its 52
TopMetal2 shapes closer than that. The technology LEF gives a router only the
2 um minimum spacing, so the chip's own DRC must check this.

The specification asks for four taps per rail from the chip's TopMetal2, two on
the north edge and two on the south edge, at a quarter and three quarters of
the width. The floorplan marks each as a 20 x 20 um square on the TopMetal2
ring, and check-physical finds all eight. Both IR analyses below take the
supply at these taps. check-scan-ir feeds their centres, and the sign-off
command feeds points of its configuration that lie inside them, 0.12 and
0.36 um west of the centres. The chip grid must therefore connect at least at
all eight, and further connections along the rings and straps only lower the
drop.

.. list-table:: Supply taps of the floorplan, run 36 (centres)
   :header-rows: 1
   :widths: 16 28 28 28

   * - rail
     - edge
     - x (um)
     - y (um)
   * - VDD
     - south
     - 699.12, 2,097.36
     - 17.70
   * - VSS
     - south
     - 699.12, 2,097.36
     - 42.70
   * - VSS
     - north
     - 699.12, 2,097.36
     - 2,108.12
   * - VDD
     - north
     - 699.12, 2,097.36
     - 2,133.12

The VSS ring runs inside the VDD ring with a 5 um gap, so a chip line on
TopMetal2 cannot reach a VSS tap from outside the die without crossing VDD. It
can come in on TopMetal1 under the VDD ring, between the block's TopMetal1
straps (75 um apart at the taps), and rise to the VSS ring through TopVia2. No
chip-level grid has yet been connected to the block.

The specification allows 2% of static IR drop per rail at 1.25 times the
heavier of two workloads, which is 1.6% at the workload itself. The heavier is
the functional one. The drop of the chip's own grid up to the taps comes on
top of the block's, so at the functional workload the chip's grid may take at
most the 1.6% less the block's 0.67% on the worse rail, which is 0.93% of 1.2 V
(11.2 mV).

.. list-table:: Static IR drop inside the block, from the taps, run 36
   :header-rows: 1
   :widths: 40 30 30

   * - workload
     - drop
     - check
   * - GCM-AES-256 maximum frames (test=workload, 3,244.1 Mb/s), 235 mW,
       typical corner
     - VDD 0.66%, VSS 0.67% of 1.2 V
     - sign-off command (ir), limit 1.6%
   * - random-fill scan shift, 96.30 mW at the fast corner, taken at 1.25
       times (120.38 mW)
     - VDD 0.51%, VSS 0.73% of 1.32 V
     - check-scan-ir, limit 2%

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - pin
     - notes
   * - ``core_rst_n``
     - active low, asserted asynchronously, at least 200 ns
   * - ``ring_rst_n``
     - active low, asserted asynchronously, at least 200 ns

Both resets are released through two-flop synchronizers inside the block, so
the chip needs none of its own for them. Both clocks must run during either
reset. After ``core_rst_n`` rises the block clears its tables and raises
``s_axis_tready`` within 300 ``core_clk`` cycles (266 in the reset simulation
of run 36's final netlist, gate-reset). A ring packet may start on the third
``ring_clk`` rising edge after ``ring_rst_n`` rises, or on the fourth if the
release falls inside the synchronizer's setup window. A core reset cuts a frame
that is leaving without ``tlast``, so the packet buffer must drop a partial
frame when the block's core reset is asserted, or share that reset.

Streams
-------

- The ingress stream carries frames of both uplinks, whole and one after the
  other, with the uplink number in ``s_axis_tuser``.
- The packet buffer receives the frames in the same order, with the verdict in
  ``m_axis_tuser[3:1]`` on the last beat. It must accept gaps between the beats
  of a frame, and it decides from the verdict which frames to keep, because the
  block drops none.
- The verdict limit of 14 cycles holds while ``m_axis_tready`` is high and the
  ingress stream stays within the combined line rate of both uplinks. Frames
  that arrive faster are buffered, and their verdicts come as the lanes catch
  up. Run 36's bench measures 14 cycles (test=latency) and 3,244.1 Mb/s of
  maximum-size GCM-AES-256 frames (test=workload).

Register ring
-------------

The block is one node of the chip's register ring. ``ring_in`` comes from the
previous node and ``ring_out`` goes to the next one, towards the host. The host
reaches the block with a hop count equal to the number of nodes between the
host and the block. A word passing through takes one ``ring_clk`` cycle, and
more while the block sends a response, when up to 8 words wait in the block.
Responses of nodes before the block pass through it unchanged. The host must
keep one request outstanding and must allow responses without a time limit,
since a retire waits for the packet buffer to take the retired SA's frames.
A request taken while another is in progress is answered BUSY.

Test
----

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - pin
     - use
   * - ``test_mode``
     - high in capture and shift. Each group then runs on its scan clock, and
       the reset pins act directly. In run 36's layout the ring logic runs on
       ``scan_clk0``, and from commit e8ffbff on ``scan_clk1``. Low in
       functional operation.
   * - ``scan_en``
     - high to shift, low to capture and in functional operation
   * - ``scan_clk0`` to ``scan_clk3``
     - one per group, 25 MHz, 50% duty, edges as in the table below
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 16 chains

The staggered clocks exist because the package cannot take every scan flop
switching at once. The tester must keep their phases and must never tie two of
them together. Capture and shift use the same edges.

.. list-table:: Tester edges in the 40 ns scan period
   :header-rows: 1
   :widths: 28 36 36

   * - clock
     - rising edge (ns)
     - falling edge (ns)
   * - ``scan_clk0``
     - 0
     - 20
   * - ``scan_clk1``
     - 10
     - 30
   * - ``scan_clk2``
     - 20
     - 0
   * - ``scan_clk3``
     - 30
     - 10

Each scan port is timed against the clock given under Port budgets, with
16 ns each way. An input may change from 0 to 16 ns after its clock's rising
edge, and an output is valid from 24 ns after its clock's rising edge until
the next one, both counted at the reference register of that clock (Clock
arrival at the reference register). Our shift simulation runs without cell
delays and applies ``scan_in`` and strobes ``scan_out`` 35 ns into each
period, after every group has shifted.

The chains are cut in group order, so a chain crosses only from group *k* to
group *k* + 1. Each crossing has a lockup latch (sg13g2_dllrq_1, reset tied
high) on the clock of the group before it, transparent while that clock is
low, which adds no bit to the chain. Position 0 is the flop next to
``scan_in``. The table is the chain definition that make views-files traced on
run 36's final database. Its 16 chains hold all 11,515 scan flops, 719 or 720
each, within 0.14% of the longest.

.. list-table:: Scan chains of run 36's layout
   :header-rows: 1
   :widths: 10 16 16 16 42

   * - chain
     - groups
     - clocks of ``scan_in``, ``scan_out``
     - length
     - lockup latch
   * - 0 to 4
     - 0
     - 0, 0
     - 720, 719, 720, 720, 719
     -
   * - 5
     - 0, 1
     - 0, 1
     - 720
     - ``scan_lockup_5_1`` after position 566
   * - 6, 7
     - 1
     - 1, 1
     - 720
     -
   * - 8
     - 1, 2
     - 1, 2
     - 719
     - ``scan_lockup_8_2`` after position 135
   * - 9 to 11
     - 2
     - 2, 2
     - 720, 720, 719
     -
   * - 12
     - 2, 3
     - 2, 3
     - 720
     - ``scan_lockup_12_3`` after position 580
   * - 13 to 15
     - 3
     - 3, 3
     - 720, 719, 720
     -

Chain *k* runs from ``scan_in[k]`` to ``scan_out[k]``. The groups hold 4,165,
1,729, 3,323 and 2,298 scan flops (36.2%, 15.0%, 28.9% and 20.0%). Group 0 is
over the 35% that one shift step may move, so scan-check fails on run 36. The
ring logic moves to group 1 in commit e8ffbff, and chains stitched on a global
placement of that commit in trial run 41 give 32.9%, 18.3%, 28.9% and 20.0%.
Scan-check also finds 81 scan flops of lane 1 whose scan enable passes 100 to
106 sg13g2_buf_2 in series (counted in run 36's final netlist), while its trace
stops after 100. Their ``scan_en`` delay is not timed (see Port budgets).

Memory BIST
~~~~~~~~~~~

Memory BIST is started and read over the ring, so it needs no test pins. The
host runs it in functional mode as follows:

1. Write 1 to BIST_CONTROL (0x0002). The block answers once BIST has started,
   lets the frame in progress finish and drains every frame already taken,
   which waits for ``m_axis_tready``.
2. Poll STATUS (0x0001) until BIST running (bit 1) is clear and BIST done
   (bit 2) is set. The March test and the clear after it take at most 16,384
   ``core_clk`` cycles.
3. Read BIST_RESULT (0x0003). Bit *n* set marks macro *n* faulty, numbered as
   in the Interface specification, and BIST fail (bit 3 of STATUS) is then set.
4. Wait for ingress ready (bit 4 of STATUS), then load every round key, hash
   subkey and table again, since BIST leaves every SA invalid.

Acceptance simulations
~~~~~~~~~~~~~~~~~~~~~~

Three of our own checks simulate the final netlist. make scan-sim shifts a
flush and a random pattern through every chain in shift mode and compares every
cell in every period. make gate-bist runs the sequence above and probes every
macro. make gate-reset simulates the resets and their release in Icarus with
four-state values and fails on any unknown control output. scan-sim and
gate-bist print one line for each chain or macro and fail unless the design's
16 chains or 13 macros all pass.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - check
     - netlist
     - result
   * - scan-sim
     - run 36, final
     - 16 of 16 chains
   * - gate-bist
     - run 36, final
     - 13 of 13 macros, BIST done 7,826 cycles after the start request
   * - gate-reset
     - run 36, final
     - pass, ``s_axis_tready`` 266 cycles after the release

Views
-----

make views-files builds every hand-off view from the final layout into
build/views, and make signoff builds them before the sign-off command. make
views builds the same files and the reports beside them, and make
views-commit copies the LEF, Liberty and SDC views into views/. The sign-off
command checks that the committed views equal the built ones. make views-check
holds the LEF and Liberty pins to the netlist's ports and has OpenSTA read
every Liberty and SDC view without a message, and make views-check-faults
shows that it catches broken views.

views/ holds the seven views of run 36's layout, and they equal the files that
run 36 built, byte for byte (compared with cmp). Run 36 was stopped before
views-check reported and while make views wrote the functional IR report, so
its reports hold the timing of every mode at the slow and fast corners and the
chain list, but neither IR report. views-check, run afterwards on run 36's
built views with the view scripts of 8f7975a, passes 23 of 23.
views-check-faults, run the same way, catches 13 of its 14 broken views. The
missed case moves VDD's TopMetal2 shapes to TopMetal1, where they now also
overlap the TopMetal1 obstructions, so a second check fails beside the one that
the case expects alone. A full run matches views/ only if it repeats run 36's
layout, so the next one must refresh them with make views-commit.

.. list-table::
   :header-rows: 1
   :widths: 34 36 14 16

   * - view
     - file
     - make target
     - committed
   * - LEF abstract
     - ``macsec_ingress.lef``
     - views-files
     - views/
   * - Liberty, slow, typical and fast
     - ``macsec_ingress_<corner>.lib``
     - views-files
     - views/
   * - SDC, standalone, functional, capture and shift
     - ``macsec_ingress_<mode>.sdc``
     - views-files
     - views/
   * - GDS
     - ``macsec_ingress.gds``
     - views-files
     - built only
   * - final netlist, without and with supply pins
     - ``macsec_ingress.v``, ``macsec_ingress.pg.v``
     - views-files
     - built only
   * - scan-inserted netlist, as stitched
     - ``macsec_ingress_scan.v``
     - views-files
     - built only
   * - SPEF, one extraction under each corner's name
     - ``macsec_ingress_<corner>.spef``
     - views-files
     - built only
   * - scan chain definition, as built
     - ``macsec_ingress_chains.json``
     - views-files
     - built only
   * - timing reports of every mode at the slow and fast corners, IR drop
       reports of the functional and shift workloads, chain list
     - ``reports/``
     - views
     - built only

Sign-off state
--------------

The sign-off command had reported the checks below when run 36 was stopped. It
printed no verdict.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - result
     - checks and figures
   * - pass
     - lock (2 of 2), design (14 of 14), size (2 of 2), structure (7 of 7),
       bench (20 of 20), crossings (11 of 11), equiv (6 of 6), coverage
       (10 of 10), grid (7 of 7), placement (3 of 3), antenna, parasitics
       (3 of 3), corners (15 of 15), power (4 of 4), exceptions (3 of 3),
       constrained (26 of 26), sdc (34 of 34), routing (6 of 6), gatesim
       (24 of 24), macros (19 of 19), ir (2 of 2), mutants (2 of 2), rtl
       (7 of 7), lvs (13 of 13)
   * - open, slack
     - Functional setup at the slow corner is -0.555 ns on 25 of 24,552
       endpoints (TNS -3.18 ns), worst from ``u_buffer.read_pointer[1]`` to the
       egress's ``out_final[7]``. Two of the 25 are the functional bound of
       one period from ``scan_in[6]`` and ``scan_in[12]``. Functional hold at
       the fast corner is -0.064 ns on 6 endpoints, the worst from the
       lookup's ``sc_capture`` to the register access's ``cmd_rdata``.
       Capture and shift hold at the fast corner is -0.003 ns at
       ``u_counters_sa`` ``A_ADDR[5]``, driven from memory BIST.
   * - open, electrical
     - Slew at the slow corner on one pin, ``u_eb_lo`` ``A_DIN[7]``, 0.614 ns
       against 0.595 ns, in every mode. The typical and fast corners pass.
   * - open, rebuilt
     - 0 of 7, because views/ still held run 25's views during the run
   * - fail, clocks
     - 36 of 37. Every measured item passes. The failing item reports that a
       listed open item of run 32, clock pin slew, no longer fails.
   * - not reported
     - DRC and goals, since the run was stopped before they reported

Of our own checks, scan-sim, gate-bist, gate-reset and check-scan-ir pass on
run 36. Scan-check fails on group 0's share and on the 81 flops behind the
buffer chain (see Test). check-physical fails on the insertion delay and
skew (see Clocks) and on the 22 nets on TopMetal1 (see Routing over the
block), and passes clock pin slew, hold cells (1.19% of the cell area),
utilization, the supply taps, the TopMetal2 spacing and the chain balance.
make views and views-check did not finish in the run (see Views), and none of
the fault-case targets ran.

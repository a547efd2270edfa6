Integration notes
=================

macsec_ingress is one flat hardened block that sits between the two uplink
MACs and the packet buffer. The ingress stream enters on the west edge, the
egress stream leaves on the east edge towards the packet buffer, and the
register ring, scan, reset and secondary clock pins are on the south edge.
``core_clk`` enters at the southwest corner. Port behaviour is specified in the
Interface specification.

The block is not signed off. The figures below come from run 50 unless they
name another run (run numbers as in the table of runs). Run 50 is the run of
release 1.0, ``make signoff`` of commit dad6fca from a clean checkout and an
empty build folder on fourteen threads, so every stage from synthesis to the
views was built for that commit. The committed views were copied from its
build folder. The command's release bars (``signoff run --release``), run on
the same build folder at commit 36ee421, whose views/ equal run 50's built
views, end with SIGNOFF FAIL on slack, electrical, goals and record, each a
listed miss (27 checks pass).

The views committed after release 1.0 are those of run 75 (a clean build of
a057aa8 with every flow stage on twelve threads; runs/28). The repairs
of 3716ea9 add cells, and the core is sized from the cell area at the 52%
starting utilization, so the die grew from 2796.00 x 2150.82 um (run 71) to
2801.28 x 2154.60 um, and the pins moved with its edges; the pin names and
layers are unchanged. The timing figures below were read on run 50's
views and were not read again on later views. Release 1.0 keeps run 50's views
at commit 36ee421.

Since run 43 the tree stage builds the scan enable and the enable of every
clock gate clone as balanced buffer trees, and the ECO's shift round delays the
ring mux's scan clock input until the ring logic arrives with group 1 on
``scan_clk1``. Neither change adds or removes a port, but the insertion delay,
the timing model and the ring ports' timing in capture and shift changed with
them.

Outline and pins
----------------

The die is 2,796.00 x 2,150.82 um (6,013,693 um2, 1.3 to 1), with the core at
2,650.08 x 2,037.42 um inside the power ring, its lower left corner at
(72.96, 56.70) um. The final layout holds 13 SRAM macros, 100,100 standard
cells and 4,044 antenna diodes besides the fill. check-physical counts
1.763 mm2 of cells, 52.0% utilization at the floorplan and 59.2% at the end.

The floorplan sizes the core from the synthesized cell area at the
specification's 52% starting utilization, so the outline can change with the
RTL. The present one is larger than the window of the outline goal in the
sign-off limits (5,745,000 to 5,803,600 um2), which was derived before commit
77970d1 added about 0.10 mm2 of cells. The die area is therefore over the
goal's 5,803,600 um2, while the aspect ratio (1.29997) is within its window.
The goals check of the release run on run 50's build fails the die area
(6,013,693 um2) and passes the aspect ratio.

Every signal pin is 0.2 um wide and 0.72 um deep at the die edge, except
``core_clk``, which is 0.3 x 1.0 um. The table groups the 236 signal pins of
the LEF abstract in views/, which agree with run 50's final DEF. Positions are
pin centres along the edge, from the southwest corner. The LEF gives every
pin's own position.

.. list-table:: Pins of run 50's layout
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
     - x = 83.04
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

On TopMetal1 the abstract holds 126 obstructions, the wires and vias of other
nets than the supply, bloated by the layer's minimum spacing of 1.64 um. They
belong to six nets of the clock trunk (its north-south leg, group 1's mux
output and the root net of each group) and to 12 signal nets, one of them a
branch of the core reset tree. check-physical fails its layer rule on the 12
signal nets. The sign-off routing check, whose top layer is TopMetal1 because
of the trunk, passes. TopMetal2 carries nothing but the supply, so it has no
obstruction.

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
     - up to 20 MHz
     - at any phase to ``core_clk``, must run while either reset is asserted,
       may stop between resets, and the node resumes where it stopped
   * - ``scan_clk0`` to ``scan_clk3``
     - 25 MHz
     - from the tester, ignored in functional operation

``core_clk`` drives a buffered trunk from its pin through four clock muxes, one
per scan group, to the root net of each group's tree, which spans the group's
region. The trunk runs north to south on TopMetal1 and east to west on Metal5.
Each group's tree has three levels of buffers above its leaf buffers and clock
gate clones. ``ring_clk`` has a tree of its own near the south edge. In capture
and shift its mux selects ``scan_clk1``, so the ring logic shifts with group 1
but on its own tree. Five sg13g2_buf_4 in series on the mux's scan clock input
delay that tree in the test modes alone, so that the ring logic arrives with
group 1. The ECO's shift round adds them one at a time, each measured, until
the ring's mean arrival is within 0.15 ns of group 1's. From the clock ports to
the sinks the network holds 3,870 buffers and inverters. The specification
allows at most 3.0 ns of insertion delay and 0.6 ns of skew, over every
``core_clk`` sink in functional mode and within each group in shift mode. We
measure both with our own check (check-physical), which extracts the final
layout with the kit's OpenRCX rules.

.. list-table:: Insertion delay and skew of run 50, check-physical
   :header-rows: 1
   :widths: 34 18 24 24

   * - mode, clock
     - corner
     - insertion (ns)
     - skew (ns)
   * - functional, ``core_clk``
     - slow
     - 2.733
     - 0.551
   * - functional, ``core_clk``
     - fast
     - 1.385
     - 0.348
   * - shift, ``scan_clk0``
     - slow
     - 2.888
     - 0.434
   * - shift, ``scan_clk1``
     - slow
     - 2.978
     - 0.493
   * - shift, ``scan_clk2``
     - slow
     - 2.783
     - 0.299
   * - shift, ``scan_clk3``
     - slow
     - 2.615
     - 0.229
   * - shift, ``scan_clk0``
     - fast
     - 1.425
     - 0.170
   * - shift, ``scan_clk1``
     - fast
     - 1.518
     - 0.381
   * - shift, ``scan_clk2``
     - fast
     - 1.332
     - 0.146
   * - shift, ``scan_clk3``
     - fast
     - 1.301
     - 0.149

Run 50 meets both limits in functional mode and in shift mode for every group,
at both corners. In functional mode the 11,157 ``core_clk`` sinks arrive at
2.182 to 2.733 ns at the slow corner, the earliest being the port B clock pin
of the elastic buffer SRAM ``u_eb_lo`` and the latest lane 0's macro data
registers. The ECO's own extraction expected the latest register at 2.726 ns
after its second round.

On ``scan_clk1`` the ring logic's registers (the ring node, the ring side of
the bridge's synchronizers and the ring reset synchronizer) arrive with group
1's own sinks. At the slow corner the 2,109 sinks span 2.485 ns (the clock pin
of ``u_counters_sa``) to 2.978 ns (lane 0's macro data registers), and at the
fast corner a ring node register is the earliest at 1.137 ns. Lane 0's macro
data registers on ``scan_clk1`` come within 0.022 ns of the 3.0 ns limit at the
slow corner, which is the smallest margin in the table. check-physical finds
the slew within the Liberty limits on every clock pin in every mode at the slow
and fast corners, and the sign-off clocks check passes 36 of 36 items.

The Liberty views carry the clock tree path of run 50's layout, which a chip
tool uses to balance its own clock against the block's registers. It comes
from OpenSTA's timing model, not from check-physical, and reads 2.622 ns
against 2.733 ns at the slow corner. The check-physical figures are the ones
held to the limits.

.. list-table:: Clock tree path in the Liberty views of run 50, rising edge
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - corner
     - ``core_clk`` minimum (ns)
     - ``core_clk`` maximum (ns)
     - ``ring_clk`` minimum (ns)
     - ``ring_clk`` maximum (ns)
   * - slow_1p08V_125C
     - 2.055
     - 2.622
     - 1.526
     - 1.696
   * - typ_1p20V_25C
     - 1.321
     - 1.727
     - 0.978
     - 1.115
   * - fast_1p32V_m40C
     - 0.903
     - 1.214
     - 0.675
     - 0.784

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

No failing functional path of run 50 starts or ends at a stream or ring port.
At sign-off the tightest are the input setup from ``s_axis_tvalid`` into the
ingress input stage (0.995 ns of slack, slow corner) and the input hold from
``s_axis_tvalid`` into the same stage (0.111 ns, fast corner).

.. list-table:: Capture and shift modes, 16 ns (40% of 40 ns) each way
   :header-rows: 1
   :widths: 64 36

   * - ports
     - clock
   * - ``s_axis_*``, ``scan_in[0]`` to ``scan_in[5]``, ``scan_out[0]`` to
       ``scan_out[4]``
     - ``scan_clk0``
   * - ``ring_in_*``, ``ring_out_*``, ``scan_in[6]`` to ``scan_in[8]``,
       ``scan_out[5]`` to ``scan_out[7]``
     - ``scan_clk1``
   * - ``scan_in[9]`` to ``scan_in[12]``, ``scan_out[8]`` to ``scan_out[11]``
     - ``scan_clk2``
   * - ``m_axis_*``, ``scan_in[13]`` to ``scan_in[15]``, ``scan_out[12]`` to
       ``scan_out[15]``
     - ``scan_clk3``
   * - ``core_rst_n``, ``ring_rst_n``
     - none, 16 ns from the pin to every register, no hold check

``scan_in[k]`` takes the clock of the group where chain *k* begins and
``scan_out[k]`` the clock of the group where it ends. The ring ports take
``scan_clk1`` because the ring logic joins group 1 in the test modes.

The reference registers of run 50 see their clocks arrive as follows, in the
sign-off command's timing sessions.

.. list-table:: Clock arrival at the reference register, run 50 sign-off (ns)
   :header-rows: 1
   :widths: 34 22 22 22

   * - clock, modes
     - slow
     - typical
     - fast
   * - ``core_clk``, functional
     - 2.328
     - 1.506
     - 1.034
   * - ``ring_clk``, functional
     - 1.720
     - 1.092
     - 0.744
   * - ``scan_clk0``, capture and shift
     - 2.620
     - 1.700
     - 1.175
   * - ``scan_clk1``, capture and shift
     - 2.606
     - 1.666
     - 1.141
   * - ``scan_clk2``, capture and shift
     - 2.578
     - 1.652
     - 1.121
   * - ``scan_clk3``, capture and shift
     - 2.521
     - 1.611
     - 1.096

In capture and shift the ring ports are timed against a register of group 1,
while the ring node's registers hang on the ring's own tree. With the ECO's
delay buffers on the ring mux's scan clock input, the ring node's output
registers see ``scan_clk1`` at 2.54 ns against 2.61 ns at the reference
register at the slow corner, and at 1.07 ns against 1.14 ns at the fast one.
These arrivals come from our own OpenSTA session on the sign-off command's
parasitics and capture SDC, without the derate. ``ring_out_*`` meets its 0 ns
hold budget with 0.956 ns (slow), 0.541 ns (typical) and 0.327 ns (fast) of
slack, and every stream, ring and scan port meets its capture and shift budget.
The tightest of them are the input hold from ``scan_in[7]`` (0.103 ns) and the
output hold at ``m_axis_tdata[33]`` (0.195 ns), both at the fast corner.

``test_mode`` and ``scan_en`` are held constant in each mode's SDC, so the
sign-off timing covers a change of neither pin. The project's own check
check-scan-enable times ``scan_en`` alone, from the pin with the SDC's driving
cell to every scan enable pin, at the slow corner with the extracted
capacitance at 1.12 times: in the layout of run 74 (runs/26; the check was
not run on run 75's layout) its
buffers reach the 11,636 scan flops and 570 clock gates
(12,206 pins) between 1.841 and 4.048 ns, against the budget of 16 ns (40% of
the 40 ns scan period). A change of ``test_mode`` is not timed.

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
     - 16
     -
   * - clock to output, ``scan_out``
     - 16
     -
   * - clock tree path, minimum and maximum
     - 1 each
     - 1 each

The reset and ``scan_in`` arcs stand for the functional-mode bounds under
Port budgets, and no scan arc carries test timing. The functional SDC does not
time ``scan_out``, so the chip can leave its arcs unused. The views have these
further limits:

- Functional mode only. No scan clock has an arc, so capture and shift must be
  timed on the netlist with the SPEF and the capture and shift SDC.
- One extraction with the kit's nominal OpenRCX rules serves all three
  corners, with its capacitance scaled by 1.12 at the slow corner and 0.88 at
  the fast one, as the sign-off command scales it. On run 50 the timing
  reports of make views then read functional setup at -0.45 ns (TNS -3.46 ns,
  slow corner) and a hold slack of 0.04 ns at the fast corner, as the sign-off
  command does (-0.450 ns and 0.044 ns).
- The kit characterizes its fast SRAM views at -55 C, which the fast model
  uses beside the cells at -40 C.
- They describe run 50's layout, which fails sign-off as listed under
  Sign-off state.

Supply
------

The block has one supply, VDD and VSS at 1.2 V. Each rail has a ring of
20 um lines and straps 10 um wide at a pitch of 100 um, running east to west
on TopMetal2 and north to south on TopMetal1. In the LEF abstract the VDD and
VSS pins (USE POWER and USE GROUND) are these rings and straps, in one port per
rail, so the chip grid can connect anywhere on them.

.. list-table:: Supply pin shapes in the LEF of run 50's layout
   :header-rows: 1
   :widths: 10 14 40 36

   * - rail
     - layer
     - ring (um)
     - straps (um)
   * - VDD
     - TopMetal2
     - y = 7.70 to 27.70 and 2,123.12 to 2,143.12, x = 23.96 to 2,772.04
     - 20, lower edges at y = 116.70 to 2,016.70
   * - VSS
     - TopMetal2
     - y = 32.70 to 52.70 and 2,098.12 to 2,118.12, x = 48.96 to 2,747.04
     - 20, lower edges at y = 101.70 to 2,001.70
   * - VDD
     - TopMetal1
     - x = 23.96 to 43.96 and 2,752.04 to 2,772.04, y = 7.70 to 2,143.12
     - 26, left edges at x = 132.96 to 2,632.96
   * - VSS
     - TopMetal1
     - x = 48.96 to 68.96 and 2,727.04 to 2,747.04, y = 32.70 to 2,118.12
     - 26, left edges at x = 117.96 to 2,617.96

The block's TopMetal2 lines are 10 and 20 um wide. A chip line on TopMetal2
that runs beside one of them for more than 50 um must keep 5 um from it (the
kit's TM2.bR). Inside the block check-physical found no two of its 52
TopMetal2 shapes closer than that. The technology LEF gives a router only the
2 um minimum spacing, so the chip's own DRC must check this.

The specification asks for four taps per rail from the chip's TopMetal2, two on
the north edge and two on the south edge, at a quarter and three quarters of
the width. The floorplan marks each as a 20 x 20 um square on the TopMetal2
ring, and check-physical finds all eight. Both IR analyses below feed the
supply at the centres of these taps. The chip grid must therefore connect at
least at all eight, and further connections along the rings and straps only
lower the drop.

.. list-table:: Supply taps of the floorplan, run 50 (centres)
   :header-rows: 1
   :widths: 16 28 28 28

   * - rail
     - edge
     - x (um)
     - y (um)
   * - VDD
     - south
     - 699.00, 2,097.00
     - 17.70
   * - VSS
     - south
     - 699.00, 2,097.00
     - 42.70
   * - VSS
     - north
     - 699.00, 2,097.00
     - 2,108.12
   * - VDD
     - north
     - 699.00, 2,097.00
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
most the 1.6% less the block's 0.57% on the worse rail, which is 1.03% of 1.2 V
(12.4 mV).

.. list-table:: Static IR drop inside the block, from the taps, run 50
   :header-rows: 1
   :widths: 40 30 30

   * - workload
     - drop
     - check
   * - GCM-AES-256 maximum frames (test=workload, 3,244.1 Mb/s), 200.7 mW,
       typical corner
     - VDD 0.57%, VSS 0.54% of 1.2 V
     - sign-off command (ir), limit 1.6%
   * - random-fill scan shift, 86.40 mW at the fast corner, taken at 1.25
       times (108.00 mW)
     - VDD 0.50%, VSS 0.67% of 1.32 V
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
of run 50's final netlist, gate-reset). A ring packet may start on the third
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
  ingress stream is paced as the Interface specification (Latency and rate)
  states: beat *k* of a frame no earlier than ceil(3.76 *k*) cycles after its
  first beat, and a frame's first beat no earlier than (*L* + 24) x 0.47 cycles
  after the previous frame's first beat. Paced input gives 14 cycles
  (test=latency) and maximum-size GCM-AES-256 frames run at 3,244.1 Mb/s
  (test=workload), both on commit 3716ea9.

Input that meets 2 Gb/s only on average misses the limit. Such frames are
buffered, and their verdicts come as the lanes catch up. The bench run
test=latency_bursts drives two kinds of input with ``m_axis_tready`` high:

- a token bucket at 2 Gb/s, which gains 2.1275 bytes a cycle up to its
  allowance, is charged 24 bytes when a frame starts and sends a beat once it
  holds the beat's bytes, with idle gaps between frames that let it fill;
- whole frames at the full stream rate, each frame's first beat one wire time
  at 2 Gb/s after the previous frame's, as a switch that merges the two
  uplinks frame by frame would send them.

The frames are good frames of both ciphers, with and without SCI, from 1 byte
of secure data to the maximum of 1,546 stream bytes, padded to 60 bytes or
not, in random order, so long frames run ahead of short ones. The table gives
the worst latency that a search found. These figures are not proven bounds.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - input
     - worst verdict latency
   * - token bucket, 16 bytes of allowance
     - 16 cycles
   * - token bucket, 32 bytes of allowance
     - 16 cycles
   * - token bucket, 64 bytes of allowance
     - 23 cycles
   * - whole frames below 200 stream bytes
     - 42 cycles
   * - whole frames below 600 stream bytes
     - 58 cycles
   * - whole frames below 1,000 stream bytes
     - 76 cycles
   * - whole frames below 1,400 stream bytes
     - 92 cycles
   * - whole frames up to 1,546 stream bytes
     - 98 cycles

The search is ``make burst-search`` on commit 75d517e: 1,000 seeds of
test=latency_bursts and the 28 shards of test=latency_bursts_sweep, 1,028 runs
in all. Each seed sends 1,000 random frames for each input over ten SAs of
five SCs, which covers both ciphers on both uplinks, so most frames follow a
frame of another SA. A quarter of the frames fall 1 to 24 bytes below the top
of a band, and half of the bucket's frames wait 0 to 40 idle cycles. The
sweep sends every frame shape of up to 160 bytes of secure data through each
bucket, after one to six random short frames and with idle gaps of 0 to 40
cycles, and every length from 1 to 1,502 bytes of secure data as a whole frame
after two random long frames. Every run checks each frame
against the table, and every run passed.

Two directed cases in test=latency_bursts reach the table's figures:

- With 16 bytes of allowance, a 49-byte frame (SL 5, with SCI, not padded)
  whose last beat holds only the ICV's last byte, one cycle after the beat
  before it, takes 16 cycles when the frame before it belongs to another SA
  and 15 cycles after a frame of its own SA.
- A 1,450-byte GCM-AES-256 frame of uplink 0 and a 1,200-byte GCM-AES-128
  frame of uplink 1, sent whole, take the block's beats at about one every
  two cycles. A 995-byte frame of the first SC's other SA starts one wire
  time after the second frame, and its verdict comes 76 cycles after its
  ICV's last beat.

A frame sent whole at the full stream rate arrives faster than three lanes
can make its keystream, which takes 443 cycles for a maximum GCM-AES-256
frame, so its verdict waits for the lanes.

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
A request taken while another is in progress is answered BUSY. A host that
resets the ring gives up its outstanding request, and reads back a write that
it had sent.

Test
----

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - pin
     - use
   * - ``test_mode``
     - high in capture and shift. Each group then runs on its scan clock, the
       ring logic on ``scan_clk1`` with group 1, and the reset pins act
       directly. Low in functional operation.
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
run 50's final database. Its 16 chains hold all 11,515 scan flops, 719 or 720
each, within 0.14% of the longest.

.. list-table:: Scan chains of run 50's layout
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
     - ``scan_lockup_5_1`` after position 191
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

Chain *k* runs from ``scan_in[k]`` to ``scan_out[k]``. The groups hold 3,790,
2,104, 3,323 and 2,298 scan flops (32.9%, 18.3%, 28.9% and 20.0%), group 1
with the 375 flops of the ring logic. Every group is within the 35% that one
shift step may move, and scan-check passes all seven of its rules on run 50.
The scan enable reaches the scan flops and the clock gates' scan inputs through
a balanced buffer tree that the tree stage builds. In run 50's final netlist
each load sits 7 to 13 buffers from the pin (1,745 buffers in all, sg13g2_buf_2
to sg13g2_buf_16). This delay is not timed (see Port budgets).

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
     - run 50, final
     - 16 of 16 chains
   * - gate-bist
     - run 50, final
     - 13 of 13 macros, BIST done 7,826 cycles after the start request
   * - gate-reset
     - run 50, final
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

views/ holds the seven views of run 50's layout, and they equal the files that
run 50 built, byte for byte (compared with cmp). Run 50's make views wrote
every report in the table below, and views-check passes 23 of 23 on its built
views. views-check-faults catches its 14 cases. A run
matches views/ only if it repeats run 50's layout, so a run of a later layout
must refresh them with make views-commit.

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

When these notes were written, DRC was still running and the sign-off command
of run 50 had no verdict. Of the 29 checks that had reported, 25 pass, frozen
does not apply, and slack, electrical and rebuilt are open.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - result
     - checks and figures
   * - pass
     - lock (2 of 2), design (14 of 14), size (2 of 2), structure (7 of 7),
       placement (3 of 3), bench (20 of 20), grid (7 of 7), antenna, crossings
       (11 of 11), equiv (6 of 6), coverage (10 of 10), parasitics (3 of 3),
       corners (15 of 15), exceptions (3 of 3), clocks (36 of 36), constrained
       (26 of 26), sdc (34 of 34), power (4 of 4), gatesim (24 of 24), macros
       (19 of 19), routing (6 of 6), ir (2 of 2), mutants (2 of 2), rtl
       (7 of 7), lvs (13 of 13)
   * - open, slack
     - 56 of 57. Functional setup at the slow corner is -0.450 ns on 17 of
       24,510 endpoints (TNS -3.461 ns), the worst from the input stage's
       ``main_data[6]`` to the lookup's ``hkm_ren``. Functional hold is met at
       every corner (0.044 ns at the fast corner), and capture and shift meet
       setup and hold at every corner.
   * - open, electrical
     - 25 of 28. Capacitance at the slow corner on one pin,
       ``g_lane[0].u_rk_lo`` ``A_DOUT[5]``, 65.86 fF against 64 fF, in every
       mode. Fanout and slew pass at every corner.
   * - open, rebuilt
     - 0 of 7, because views/ still held run 43's views during the run
   * - not reported
     - drc, levels, goals, faults and record, and with them the verdict: the
       kernel stopped the command for memory while its DRC ran the kit's
       extra rules. The release run on the same build folder passes drc
       (3 of 3, the kit's main decks) and fails goals on the die area
       (6,013,693 um2) and record, which has no row yet.

Of our own checks, scan-check, scan-sim, gate-bist, gate-reset,
check-scan-ir, make views and views-check pass on run 50. check-physical passes
31 of its 32 rules and fails on the 12 signal nets on TopMetal1 (see Routing
over the block). It passes the insertion delay and skew of every clock and
group, clock pin slew, hold cells (1.07% of the cell area), utilization, the
supply taps, the TopMetal2 spacing and the chain balance.

The fault cases of scan-check (10), scan-sim (3), gate-bist (4) and
check-scan-ir (2) are all caught. gate-reset-faults catches 1 of its 2 cases.
Its ``ring_out_valid`` case ties high the reset of the flop that drives the
port, but in run 50 the port is driven through a hold delay cell
(sg13g2_dlygate4sd3_1), which the case script of dad6fca did not trace
through, so it built no broken netlist and counted as missed. The script of
52799cb follows delay cells and catches both cases on run 50's netlist.
check-physical-faults catches its 9 cases and views-check-faults its 14.

Integration notes
=================

macsec_ingress is one flat hardened block that sits between the two uplink
MACs and the packet buffer. The ingress stream enters on the west edge, the
egress stream leaves on the east edge towards the packet buffer, and the
register ring, scan, reset and secondary clock pins are on the south edge.
``core_clk`` enters at the southwest corner. Port behaviour is specified in the
Interface specification.

The block is not signed off yet. The layout figures below name the run that
made them, with run numbers as in the table of runs. They come from run 25
(``make signoff`` on a clean checkout of commit f200640), and the committed
views were built from its final database with the view scripts of commit
fec20d9. Later commits change the RTL (the GHASH first-block multiply and the
ring node's BUSY queue of 77970d1, the registered command decode of 037e0a1),
build the clock tree in the flow with the trunk on TopMetal1 (4c4ec4c, 1ca95d3,
bbd166a) and add an ECO round for shift-mode hold (db0512d). None of them adds
or removes a port, but they have not been in a full run. The timing model and
the insertion delay will change with the next one, and the outline may grow.

Outline and pins
----------------

The die is 2,746.56 x 2,113.02 um (5.804 mm2), a rectangle of 1.3 to 1 with the
core at 2,598.72 x 1,999.62 um inside the power ring. In run 25 it holds 13 SRAM
macros, 89,224 standard cells and 4,120 antenna diodes besides the fill, with
1.544 mm2 of cell area. The RTL of 77970d1 adds about 0.10 mm2 of cells. Sized at the same
52% starting utilization, a CI trial of commit c1455b4 gave a die of
2,796.48 x 2,150.82 um, so the outline of the next layout is not yet fixed.

Every signal pin is 0.2 um wide and 0.72 um deep at the die edge, except
``core_clk``, which is 0.3 x 1.0 um. The table gives the pins of the LEF
abstract in views/, written from run 25's final database. Positions are the
pin centres along the edge, from the southwest corner.

.. list-table:: Pins of run 25's layout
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
     - y = 978.60 to 1,136.10
     - 76
   * - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast``, ``m_axis_tuser``,
       ``m_axis_tvalid``, ``m_axis_tready``
     - east
     - Metal3
     - y = 970.20 to 1,144.50
     - 84
   * - ``core_clk``
     - south
     - Metal2
     - x = 84.00
     - 1
   * - ``scan_in[15:0]``
     - south
     - Metal2
     - x = 104.16 to 140.16
     - 16
   * - ``core_rst_n``, ``test_mode``
     - south
     - Metal2
     - x = 377.76, 380.16
     - 2
   * - ``scan_out[15:0]``
     - south
     - Metal2
     - x = 382.56 to 418.56
     - 16
   * - ``scan_en``, ``scan_clk3`` to ``scan_clk0``, ``ring_rst_n``
     - south
     - Metal2
     - x = 420.96 to 432.96
     - 6
   * - ``ring_out_valid``, ``ring_out_data[15:0]``
     - south
     - Metal2
     - x = 435.36 to 473.76
     - 17
   * - ``ring_in_valid``, ``ring_in_data[15:0]``
     - south
     - Metal2
     - x = 476.16 to 514.56
     - 17
   * - ``ring_clk``
     - south
     - Metal2
     - x = 516.96
     - 1

The egress pins lie at the height of the central band, where egress sits, and
the ingress pins face them across the die beside the parser. No signal pin is
on the north edge.

Routing over the block
~~~~~~~~~~~~~~~~~~~~~~

The LEF abstract obstructs Metal1 to Metal5 over the whole die, so the chip
must take its signals around the block. Signal pins are reached from outside
the outline on their own layer. Run 25 routes every signal net, the clock
trunk included, on Metal2 to Metal5 and puts no wire on TopMetal1 or TopMetal2
(sign-off routing check). Those two layers carry only the supply rings and
straps, which are the VDD and VSS pins (see Supply), so the LEF obstructs
nothing there. A layout with the trunk on TopMetal1 will add obstructions for
its wires with the layer's spacing. Only the chip's supply grid may cross the
block on those two layers, and nothing in the LEF stops a chip router from
putting a signal there, so the chip's flow must keep signals off them over the
block.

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
     - from the tester, held low in functional operation

``core_clk`` drives a buffered trunk from its pin to four clock muxes, one per
scan group, and a tree behind each. The specification allows at most 3.0 ns of
insertion delay and 0.6 ns of skew. We measure both with our own check
(check-physical) on the extracted final layout.

.. list-table:: Insertion delay and skew of run 25, check-physical
   :header-rows: 1
   :widths: 34 18 24 24

   * - mode, clock
     - corner
     - insertion (ns)
     - skew (ns)
   * - functional, ``core_clk``
     - slow
     - 3.027
     - 0.984
   * - functional, ``core_clk``
     - fast
     - 1.600
     - 0.590
   * - shift, ``scan_clk0``
     - slow
     - 2.856
     - 1.055
   * - shift, ``scan_clk1``
     - slow
     - 3.155
     - 0.938
   * - shift, ``scan_clk2``
     - slow
     - 3.076
     - 0.621
   * - shift, ``scan_clk3``
     - slow
     - 2.776
     - 0.460
   * - shift, ``scan_clk0`` to ``scan_clk3``
     - fast
     - 1.306 to 1.631
     - 0.237 to 0.707

Run 25 misses both limits at the slow corner in functional mode. Eight sinks
are over 3.0 ns, the latest a lane 0 register, and the egress registers come
first at 2.044 ns. In shift mode the ring node, which then joined group 0 on
``scan_clk0``, is clocked earliest (1.801 ns), which gives that group its skew
at both corners. The ring node has since moved to group 1 on ``scan_clk1``.
The flow's own group trees with the trunk on TopMetal1 have run only in trials
on run 25's database. Routed in run 26, they brought the register and SRAM
clock pins to 2.013 to 2.906 ns (the flow's extraction, slow corner), but no
full run has used them yet.

The Liberty views carry the clock tree path of run 25's layout, which a chip
tool uses to balance its own clock against the block's registers. It comes
from OpenSTA's timing model, not from check-physical, and reads 2.934 ns
against 3.027 ns at the slow corner. The check-physical figures above are the
ones held to the limits.

.. list-table:: ``core_clk`` clock tree path in the Liberty views of run 25, rising edge
   :header-rows: 1
   :widths: 40 30 30

   * - corner
     - minimum (ns)
     - maximum (ns)
   * - slow_1p08V_125C
     - 1.909
     - 2.934
   * - typ_1p20V_25C
     - 1.263
     - 1.967
   * - fast_1p32V_m40C
     - 0.879
     - 1.387

Port budgets
------------

The chip's own paths to and from the pins may use the delays below. They are
counted from the mean clock arrival at the block's port registers, so the
insertion delay does not eat them. Each input is timed with an sg13g2_buf_2
driver and each output with a 20 fF load. The standalone SDC views give the
same budgets with a reference pin at such a register. In run 25 the 318
``core_clk`` port registers lie within 0.173 ns of their mean arrival of
2.299 ns, and the 290 ``ring_clk`` port registers within 0.153 ns of 1.625 ns
(slow corner, sign-off clocks check).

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

.. list-table:: Capture and shift modes, 16 ns (40% of 40 ns) each way
   :header-rows: 1
   :widths: 56 44

   * - ports
     - clock
   * - ``s_axis_*``
     - ``scan_clk0``
   * - ``ring_in_*``, ``ring_out_*``
     - ``scan_clk1``
   * - ``m_axis_*``
     - ``scan_clk3``
   * - ``scan_in[k]``
     - the scan clock of the group where chain *k* begins
   * - ``scan_out[k]``
     - the scan clock of the group where chain *k* ends
   * - ``core_rst_n``, ``ring_rst_n``
     - none, 16 ns from the pin to every register, no hold check

``test_mode`` and ``scan_en`` are held constant in each mode's SDC, so no check
covers a change of either pin. The time that ``scan_en`` needs to settle at
every scan flop after a change is therefore not measured.

Timing model
~~~~~~~~~~~~

The Liberty views in views/ model the block at the slow (1.08 V, 125 C),
typical (1.20 V, 25 C) and fast (1.32 V, -40 C) corners. make views writes them
from the final layout, one session per corner, from the functional SDC without
its driving cell. Each has 111 setup, 93 hold and 117 clock-to-output arcs
against ``core_clk`` and ``ring_clk``, VDD and VSS as pg_pins, and the die area.
Their limits are these:

- Functional mode only. No scan clock has an arc, so capture and shift must be
  timed on the netlist with the SPEF and the capture and shift SDC.
- One extraction with the kit's nominal OpenRCX rules serves all three
  corners, with its capacitance scaled by 1.12 at the slow corner and 0.88 at
  the fast one, as the sign-off command scales it. On run 25 the timing report
  of the views then reads the worst functional setup path at -1.60 ns and TNS
  -84.04 ns (slow corner), as the sign-off command does (-1.602 ns, 84.04 ns).
- The kit characterizes its fast SRAM views at -55 C, which the fast model
  uses beside the cells at -40 C.
- They describe run 25's layout, which fails sign-off as listed below.

Run 25 at sign-off
~~~~~~~~~~~~~~~~~~

The sign-off command failed run 25 on the following timing and electrical
checks. Functional hold, recovery and removal are met at every corner, and no
failing functional path starts or ends at a port. The worst functional port
paths have 2.78 ns of output setup slack (``m_axis_tdata[40]``, slow) and
0.076 ns of input hold slack (``s_axis_tdata[31]``, fast).

- Functional setup at the slow corner is -1.602 ns on 124 endpoints (TNS
  -84.04 ns), inside the block, from the ring command's capture registers
  through the register access's address decode to ``bist_mode``. Commit
  037e0a1 registers that decode.
- Capture and shift hold is -0.267 ns (slow) and -0.211 ns (fast) at four or
  five scan inputs fed from ring node registers. Output hold at
  ``ring_out_data`` is -0.038 ns (typical) and -0.088 ns (fast, 16 of 117
  outputs) in the same modes, against the 0 ns minimum delay. The shift-mode
  ECO round of db0512d repaired the scan inputs in its own view in a trial
  (run 31), which has not been routed or signed off.
- Clock pin slew at the typical corner is 306 ps against 150 ps on 3,766
  register clock pins, all behind clock gate clones.
- Slew is over the Liberty limit on 20 pins at the slow corner and 24 at the
  typical and fast corners, all SRAM pins tied off by tie cells (bit masks and
  the kit's BIST port), and capacitance on 4 pins at the slow corner.

Supply
------

The block has one supply, VDD and VSS at 1.2 V. Each rail has a ring of
20 um lines and straps 10 um wide at a pitch of 100 um, running east to west
on TopMetal2 and north to south on TopMetal1. In the LEF abstract the VDD and
VSS pins (USE POWER and USE GROUND) are these rings and straps, in one port per
rail, so the chip grid can connect anywhere on them.

.. list-table:: Supply pin shapes in the LEF that make views writes from run 25's layout
   :header-rows: 1
   :widths: 10 14 40 36

   * - rail
     - layer
     - ring (um)
     - straps (um)
   * - VDD
     - TopMetal2
     - y = 7.70 to 27.70 and 2,085.32 to 2,105.32, x = 24.92 to 2,721.64
     - 20, lower edges at y = 116.70 to 2,016.70
   * - VSS
     - TopMetal2
     - y = 32.70 to 52.70 and 2,060.32 to 2,080.32, x = 49.92 to 2,696.64
     - 20, lower edges at y = 101.70 to 2,001.70
   * - VDD
     - TopMetal1
     - x = 24.92 to 44.92 and 2,701.64 to 2,721.64, y = 7.70 to 2,105.32
     - 26, left edges at x = 133.92 to 2,633.92
   * - VSS
     - TopMetal1
     - x = 49.92 to 69.92 and 2,676.64 to 2,696.64, y = 32.70 to 2,080.32
     - 26, left edges at x = 118.92 to 2,618.92

The abstract obstructs Metal1 to Metal5 over the whole die. On TopMetal1 and
TopMetal2 it obstructs only the wires and vias of other nets, bloated by the
layer's minimum spacing (1.64 and 2.0 um). No cell or macro of the kit has
shapes on these layers, and run 25 routes no signal there, so the two layers
carry no obstruction at all. The chip may put its own grid over the block on
these layers, but no signal, because the block was extracted with nothing
above Metal5 but its own grid.

The block's TopMetal2 lines are 10 and 20 um wide. A chip line on TopMetal2
that runs beside one of them for more than 50 um must keep 5 um from it (the
kit's TM2.bR). Inside the block check-physical found no two of its 52
TopMetal2 shapes closer than that (run 25). The technology LEF gives a router
only the 2 um minimum spacing, so the chip's own DRC must check this.

The specification asks for four taps per rail from the chip's TopMetal2, two on
the north edge and two on the south edge, at a quarter and three quarters of
the width. The floorplan marks each as a 20 x 20 um square on the TopMetal2
ring, and the IR drop below takes the supply at these eight points. The chip
grid must therefore connect at least at all eight, and further connections
along the rings and straps only lower the drop.

.. list-table:: Supply taps of the floorplan, run 25 (centres)
   :header-rows: 1
   :widths: 16 28 28 28

   * - rail
     - edge
     - x (um)
     - y (um)
   * - VDD
     - south
     - 686.64, 2,059.92
     - 17.70
   * - VSS
     - south
     - 686.64, 2,059.92
     - 42.70
   * - VSS
     - north
     - 686.64, 2,059.92
     - 2,070.32
   * - VDD
     - north
     - 686.64, 2,059.92
     - 2,095.32

The VSS ring runs inside the VDD ring with a 5 um gap, so a chip line on
TopMetal2 cannot reach a VSS tap from outside the die without crossing VDD. It
can come in on TopMetal1 under the VDD ring, between the block's TopMetal1
straps (75 um apart at the taps), and rise to the VSS ring through TopVia2. No
chip-level grid has yet been connected to the block.

The specification allows 2% of static IR drop per rail at 1.25 times the
heavier of two workloads, which is 1.6% at the workload itself. The drop of the
chip's own grid up to the taps comes on top of the block's.

.. list-table:: Static IR drop inside the block, from the taps
   :header-rows: 1
   :widths: 40 30 30

   * - workload
     - drop
     - run and check
   * - GCM-AES-256 maximum frames, 183.4 mW, typical corner
     - VDD 0.521%, VSS 0.517%
     - run 25, sign-off command
   * - random-fill scan shift at 1.25 times its 77.8 mW, fast corner
     - VDD 0.37%, VSS 0.47%
     - run 25's final database, check-scan-ir of commit b858fda

The functional figures are also those of the views' ir_func report of run 25.
Run 25's own check-scan-ir and the views' ir_shift report failed before they
simulated, because the shift testbench generator was called without its chain
count. Commit b858fda supplies it, and the scan shift row comes from that
check run once more on run 25's final database.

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
of run 25's final netlist, gate-reset). A ring packet may start on the third
``ring_clk`` rising edge after ``ring_rst_n`` rises, or on the fourth if the
release falls inside the synchronizer's setup window. A core reset cuts
a frame that is leaving without ``tlast``, so the packet buffer must drop a
partial frame when the block's core reset is asserted, or share that reset.

Streams
-------

- The ingress stream carries frames of both uplinks, whole and one after the
  other, with the uplink number in ``s_axis_tuser``.
- The packet buffer receives the frames in the same order, with the verdict in
  ``m_axis_tuser[3:1]`` on the last beat. It must accept gaps between the beats
  of a frame, and it decides from the verdict which frames to keep, because the
  block drops none.
- The verdict limit of 14 cycles holds only while ``m_axis_tready`` is high.
  Run 25's netlist meets it in the signed-off bench runs, but takes 17 cycles
  for short frames when SCs of one uplink share four SCI bytes. The RTL of
  77970d1 meets 14 cycles there too and has no layout yet.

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
A request taken while another is in progress is answered BUSY. Run 25's
netlist gives no response at all to a third request taken while two are in
progress, which the RTL of 77970d1 answers BUSY too. A host that keeps one
request outstanding never meets either case.

Test
----

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - pin
     - use
   * - ``test_mode``
     - high in capture and shift. Each group then runs on its scan clock, the
       ring logic on ``scan_clk1``, and the reset pins act directly. Low in
       functional operation.
   * - ``scan_en``
     - high to shift, low to capture and in functional operation
   * - ``scan_clk0`` to ``scan_clk3``
     - one per group, 25 MHz, 50% duty, rising edges at 0, 10, 20 and 30 ns
       of the 40 ns period
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 16 chains

The staggered clocks exist because the package cannot take every scan flop
switching at once. The tester must keep their phases and must never tie two of
them together. Every group has shifted by 35 ns into the period, which is
where our shift simulation applies ``scan_in`` and strobes ``scan_out``.

The chains are cut in group order, so a chain crosses only from group *k* to
group *k* + 1. Each crossing has a lockup latch (sg13g2_dllrq_1, reset tied
high) on the clock of the group before it, transparent while that clock is
low, which adds no bit to the chain. Position 0 is the flop next to
``scan_in``. The table is the chain definition that make views traced on run
25's final database. Its 16 chains hold all 10,495 scan flops, within 0.2% of
each other.

.. list-table:: Scan chains of run 25's layout
   :header-rows: 1
   :widths: 10 16 16 12 46

   * - chain
     - groups
     - clocks of ``scan_in``, ``scan_out``
     - length
     - lockup latch
   * - 0 to 3
     - 0
     - 0, 0
     - 656
     -
   * - 4
     - 0, 1
     - 0, 1
     - 656
     - ``scan_lockup_4_1`` after position 541
   * - 5, 6
     - 1
     - 1, 1
     - 656
     -
   * - 7
     - 1, 2
     - 1, 2
     - 656
     - ``scan_lockup_7_2`` after position 283
   * - 8
     - 2
     - 2, 2
     - 655
     -
   * - 9 to 11
     - 2
     - 2, 2
     - 656
     -
   * - 12
     - 2, 3
     - 2, 3
     - 656
     - ``scan_lockup_12_3`` after position 321
   * - 13 to 15
     - 3
     - 3, 3
     - 656
     -

Chain *k* runs from ``scan_in[k]`` to ``scan_out[k]``. The groups hold 30.2%,
16.3%, 31.6% and 21.9% of the scan flops (run 25, scan-check). The RTL of
77970d1 adds 1,024 flops to group 0: in run 32 the 16 chains hold 719 or 720
flops each, the groups 36.2%, 15.0%, 28.8% and 20.0%, and chains 5, 8 and 12
cross a group. Group 0 was then over the 35% that one shift step may move, so
the ring logic has moved to group 1. Chains stitched on a global placement of
8f7975a with that change hold 719 or 720 flops each, the groups 32.9%, 18.3%,
28.9% and 20.0% of 11,515 scan flops, and chains 5, 8 and 12 still cross a
group, so every scan port keeps its clock. No final layout has these chains
yet, and the table above is still run 25's.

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

Two of our own checks simulate the final netlist. make scan-sim shifts a flush
and a random pattern through every chain in shift mode and compares every
cell in every period. make gate-bist runs the sequence above and probes every
macro. Each prints one line for each chain or macro that it went through and
fails unless the design's 16 chains or 13 macros all pass. The RTL changes
after run 25 (77970d1, 037e0a1) have no final netlist yet, so neither check
has run on them.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - check
     - netlist
     - result
   * - scan-sim
     - run 25, final
     - 16 of 16 chains
   * - gate-bist
     - run 25, final
     - 13 of 13 macros, BIST done 7,826 cycles after the start request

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

views/ holds the views of run 25's layout, built with the scripts of commit
fec20d9, and views-check passes on them (23 of 23). Run 25 itself failed the
equality check, because views/ then still held run 21's views, and make views
failed on the IR report of the shift workload (see Supply). A full run matches
views/ only if it repeats run 25's layout, so the next one must refresh them
with make views-commit.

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
       reports of the functional and shift workloads
     - ``reports/``
     - views
     - built only

Integration notes
=================

macsec_ingress is one flat hardened block that sits between the two uplink
MACs and the packet buffer. The ingress stream enters on the west edge, the
egress stream leaves on the east edge towards the packet buffer, and the
register ring, scan, reset and secondary clock pins are on the south edge.
``core_clk`` enters at the southwest corner. Port behaviour is specified in the
Interface specification.

The block is not signed off yet. The layout figures below name the run that
made them, with run numbers as in the table of runs. The committed views come
from run 21's layout (``make signoff`` on a clean checkout of commit f0508a8),
which was built from the RTL before the BIST compare moved into the SRAM
wrappers (commit d20ec9f) and with the clock tree of commit d92effc, before the
gate clones of commit 5fdf938. Neither change adds or removes a port, but the
timing model and the insertion delay will change with the next full run. The
pin, tap and chain tables were read from run 20's layout, whose floorplan, pins
and chains run 21 repeats.

Outline and pins
----------------

The die is 2,746.56 x 2,113.02 um (5.804 mm2), a rectangle of 1.3 to 1 with the
core at 2,598.72 x 1,999.62 um inside the power ring. It holds 13 SRAM macros
and about 93,000 placed cells (run 17). Every signal pin is 0.2 um wide and
0.72 um deep at the die edge, except ``core_clk``, which is 0.3 x 1.0 um. The
table gives the pins of run 20's final database, read from its block terminals.
Positions are the pin centres along the edge, from the southwest corner.

.. list-table:: Pins of run 20's layout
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
the outline on their own layer. TopMetal1 and TopMetal2 are open except for the
block's own shapes on them: the supply rings and straps, which are the VDD and
VSS pins (see Supply), and the clock trunk's TopMetal1 wires, which are
obstructed with the layer's spacing. Only the chip's supply grid may cross the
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

.. list-table:: Insertion delay and skew of ``core_clk``, functional mode
   :header-rows: 1
   :widths: 40 20 20 20

   * - layout
     - corner
     - insertion (ns)
     - skew (ns)
   * - run 17, check-physical
     - slow
     - 3.584
     - 1.122
   * - run 17, check-physical
     - fast
     - 1.753
     - 0.591

Run 17 misses both limits at the slow corner, and its worst sink is an SRAM
clock pin. In shift mode the groups of ``scan_clk1`` and ``scan_clk2`` reach
3.183 and 4.016 ns there. The tree of commit d92effc, which hangs the SRAM
clock pins near the earliest registers, brought the SRAM pins to 2.28 to
2.87 ns and the registers to 2.45 to 3.28 ns in run 18 (routed, the flow's own
extraction, slow corner). The tree of commit 5fdf938, with the clock gates cloned to the
leaves, has not been in a full run, so no figure of it is given here.

The Liberty views carry the clock tree path of run 21's layout, which a chip
tool uses to balance its own clock against the block's registers.

.. list-table:: ``core_clk`` clock tree path in the Liberty views of run 21, rising edge
   :header-rows: 1
   :widths: 40 30 30

   * - corner
     - minimum (ns)
     - maximum (ns)
   * - slow_1p08V_125C
     - 2.165
     - 3.119
   * - typ_1p20V_25C
     - 1.402
     - 2.039
   * - fast_1p32V_m40C
     - 0.942
     - 1.435

Port budgets
------------

The chip's own paths to and from the pins may use the delays below. They are
counted from the mean clock arrival at the block's port registers, so the
insertion delay does not eat them. Each input is timed with an sg13g2_buf_2
driver and each output with a 20 fF load. The standalone SDC views give the
same budgets with a reference pin at such a register.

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
   * - ``s_axis_*``, ``ring_in_*``, ``ring_out_*``
     - ``scan_clk0``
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
  the fast one, as the sign-off command scales it. On run 21 the timing report
  of the views then reads the worst functional setup path at -0.63 ns and TNS
  -55.60 ns (slow corner), as the sign-off command does (-0.626 ns, 55.6 ns).
- The kit characterizes its fast SRAM views at -55 C, which the fast model
  uses beside the cells at -40 C.
- They describe run 21's layout, which fails setup at the slow corner (-0.626
  ns on 398 endpoints, sign-off command).

Supply
------

The block has one supply, VDD and VSS at 1.2 V. Each rail has a ring of
20 um lines and straps 10 um wide at a pitch of 100 um, running east to west
on TopMetal2 and north to south on TopMetal1. In the LEF abstract the VDD and
VSS pins (USE POWER and USE GROUND) are these rings and straps, in one port per
rail, so the chip grid can connect anywhere on them.

.. list-table:: Supply pin shapes in the LEF that make views writes from run 21's layout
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
shapes on these layers, and run 21 routes no signal there, so the two layers
carry no obstruction at all. The chip may put its own grid over the block on
these layers, but no signal, because the block was extracted with nothing
above Metal5 but its own grid.

The block's TopMetal2 lines are 10 and 20 um wide. A chip line on TopMetal2
that runs beside one of them for more than 50 um must keep 5 um from it (the
kit's TM2.bR). The technology LEF gives a router only the 2 um minimum spacing,
so the chip's own DRC must check this.

The specification asks for four taps per rail from the chip's TopMetal2, two on
the north edge and two on the south edge, at a quarter and three quarters of
the width. The floorplan marks each as a 20 x 20 um square on the TopMetal2
ring, and the IR drop below takes the supply at these eight points. The chip
grid must therefore connect at least at all eight, and further connections
along the rings and straps only lower the drop.

.. list-table:: Supply taps of the floorplan, runs 20 and 21 (centres)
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
   * - GCM-AES-256 maximum frames, 193.17 mW, typical corner
     - 0.558%, worst rail
     - run 17, sign-off command
   * - same, 193.5 mW
     - VDD 0.514%, VSS 0.559%
     - make views on run 20, sign-off command
   * - random-fill scan shift at 1.25 times, fast corner
     - VDD 0.40%, VSS 0.45%
     - run 17, check-scan-ir
   * - same
     - VDD 0.40%, VSS 0.45%
     - make views on run 20, check-scan-ir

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
``s_axis_tready`` within 300 ``core_clk`` cycles. A ring packet may start on
the third ``ring_clk`` rising edge after ``ring_rst_n`` rises. A core reset cuts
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

Test
----

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - pin
     - use
   * - ``test_mode``
     - high in capture and shift. Each group then runs on its scan clock, the
       ring logic on ``scan_clk0``, and the reset pins act directly. Low in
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
``scan_in``. The table is the chain definition as traced on run 20's final
database. Its 16 chains hold all 10,482 scan flops, within 0.2% of each other.

.. list-table:: Scan chains of run 20's layout
   :header-rows: 1
   :widths: 10 16 16 12 46

   * - chain
     - groups
     - clocks of ``scan_in``, ``scan_out``
     - length
     - lockup latch
   * - 0 to 2
     - 0
     - 0, 0
     - 655
     -
   * - 3
     - 0
     - 0, 0
     - 656
     -
   * - 4
     - 0, 1
     - 0, 1
     - 655
     - ``scan_lockup_4_1`` after position 541
   * - 5, 6
     - 1
     - 1, 1
     - 655
     -
   * - 7
     - 1, 2
     - 1, 2
     - 655
     - ``scan_lockup_7_2`` after position 282
   * - 8 to 10
     - 2
     - 2, 2
     - 655
     -
   * - 11
     - 2
     - 2, 2
     - 656
     -
   * - 12
     - 2, 3
     - 2, 3
     - 655
     - ``scan_lockup_12_3`` after position 319
   * - 13 to 15
     - 3
     - 3, 3
     - 655
     -

Chain *k* runs from ``scan_in[k]`` to ``scan_out[k]``. The groups hold 30.2%,
16.3%, 31.6% and 21.9% of the scan flops (run 17, scan-check).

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
fails unless the design's 16 chains or 13 macros all pass. The RTL of commit
d20ec9f has no final layout yet, so gate-bist also ran on a netlist synthesized
from it outside a numbered run.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - check
     - netlist
     - result
   * - scan-sim
     - run 20, final
     - 16 of 16 chains
   * - gate-bist
     - run 20, final
     - 13 of 13 macros, BIST done 7,826 cycles after the start request
   * - gate-bist
     - RTL of d20ec9f, synthesized
     - 13 of 13 macros

Views
-----

make views builds every hand-off view from the final layout into build/views,
and make views-commit copies the LEF, Liberty and SDC views into views/. The
sign-off command checks that the committed views equal the built ones. make
views-check holds the LEF and Liberty pins to the netlist's ports and has
OpenSTA read every Liberty and SDC view without a message, and make
views-check-faults shows that it catches broken views.

.. list-table::
   :header-rows: 1
   :widths: 38 44 18

   * - view
     - file
     - committed
   * - LEF abstract
     - ``macsec_ingress.lef``
     - views/
   * - Liberty, slow, typical and fast
     - ``macsec_ingress_<corner>.lib``
     - views/
   * - SDC, standalone, functional, capture and shift
     - ``macsec_ingress_<mode>.sdc``
     - views/
   * - GDS
     - ``macsec_ingress.gds``
     - built only
   * - final netlist, without and with supply pins
     - ``macsec_ingress.v``, ``macsec_ingress.pg.v``
     - built only
   * - scan-inserted netlist, as stitched
     - ``macsec_ingress_scan.v``
     - built only
   * - SPEF, one extraction under each corner's name
     - ``macsec_ingress_<corner>.spef``
     - built only
   * - scan chain definition, as built
     - ``macsec_ingress_chains.json``
     - built only
   * - timing reports of every mode at the slow and fast corners, IR drop
       reports of the functional and shift workloads
     - ``reports/``
     - built only

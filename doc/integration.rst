Integration notes
=================

macsec_ingress is one flat hardened block that sits between the two uplink
MACs and the packet buffer. Its ingress stream enters on the west edge, its
egress stream leaves on the east edge towards the packet buffer, and the
register ring, scan, reset and secondary clock pins are on the south edge.
``core_clk`` enters at the southwest corner. The outline is 1.3 wide to 1 high,
about 2,208.5 x 1,698.8 um at the estimated cell area, and the real size
follows from the first synthesis. Port behaviour is specified in the Interface
specification.

Clocks and resets
-----------------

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
     - from the tester, 50% duty, rising edges at 0, 10, 20 and 30 ns, held
       low in functional operation
   * - ``core_rst_n``
     -
     - active low, may be asserted and released at any time, at least 200 ns
   * - ``ring_rst_n``
     -
     - active low, may be asserted and released at any time, at least 200 ns

Both resets are synchronized inside the block, so the chip needs no reset
synchronizer of its own for them. Both clocks must run during either reset.
After ``core_rst_n`` rises, the block clears its tables and raises
``s_axis_tready`` within 300 ``core_clk`` cycles. A core reset cuts a frame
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
- The verdict limit of 14 cycles holds only while ``m_axis_tready`` is high.

Port budgets
------------

The chip's own paths to and from the block's pins may use the delays below,
counted from the mean clock arrival at the block's port registers. Each port
is timed with an sg13g2_buf_2 driver and a 20 fF load.

.. list-table::
   :header-rows: 1
   :widths: 44 18 19 19

   * - ports
     - clock
     - input delay
     - output delay
   * - ``s_axis_*``, ``m_axis_*``
     - ``core_clk``
     - 3.8 ns
     - 4.3 ns
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 20 ns
     - 20 ns
   * - every port in scan modes
     - ``scan_clk*``
     - 16 ns
     - 16 ns

``s_axis_tready`` and ``m_axis_tready`` flow against their streams and take the
output and input budgets. Each ``scan_in`` bit is timed against the scan clock
of the group where its chain begins, and each ``scan_out`` bit against the one
where its chain ends. The scan chain definition lists both.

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

Memory BIST is started and read over the ring, so it needs no test pins. It
stops the ingress for the length of the test, and the host must load the keys
and tables again afterwards.

Test mode and scan
------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - pin
     - use
   * - ``test_mode``
     - high in scan capture and shift. Each group then runs on its scan
       clock, the ring logic on ``scan_clk0``, and the reset pins act directly.
       Low in functional operation.
   * - ``scan_en``
     - high to shift, low to capture and in functional operation
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 16 chains, balanced within 2%, with lockup latches between groups
   * - ``scan_clk0`` to ``scan_clk3``
     - one per group, never two groups on one edge

The four staggered clocks exist because the package cannot take every scan flop
switching at once. The tester must keep their phases and must not tie two of
them together.

Supply
------

The block has one supply, VDD and VSS at 1.2 V. Each rail has four taps on
TopMetal2, two on the north edge and two on the south edge, at a quarter and
three quarters of the width. The chip must connect all eight taps. Where a
chip strap wider than 5 um runs beside a block strap on TopMetal2 for more than
50 um, the two stand 5 um apart. The block holds its static IR drop to 1.6% of
VDD from these taps at the heavier workload, which is 2% at 1.25 times that
workload. The drop of the chip's own grid up to the taps comes on top of it.

Hand-off views
--------------

These views are handed over with the block. The Makefile builds them from the
final layout, and none of them is kept in the repository.

- GDS
- LEF abstract
- Liberty timing views at the slow and fast corners
- scan-inserted netlist
- SPEF at the slow and fast corners
- SDC for the functional, capture and shift modes
- scan chain definition
- timing and IR drop reports for the functional and shift modes

Plan
====

macsec_ingress validates and decrypts IEEE 802.1AE frames for both uplinks of
the zonal switch, at 117.5 MHz in IHP SG13G2. It is built as one flat level with
three AES lanes (``LANES`` = 3), 13 SRAM macros and, by the statement of work's
estimate, about 33,000 placed cells. What the block does at its ports is given
in the Interface specification.

We build one level. At this size a partition would add abstract views, a flat
timing run and a shared IR budget without shortening the critical paths.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - unit
     - job
   * - ingress parser
     - registers the stream, finds the SecTAG, extracts TCI, AN, SL, PN and
       SCI, splits AAD, secure data and ICV, writes the elastic buffer and
       feeds GHASH
   * - SA lookup
     - matches uplink and SCI against registered copies of the 16 SCIs in one
       cycle, selects the SA by AN, reads the SC attributes, hash subkey and
       PN word, and checks replay
   * - keystream scheduler
     - hands the lanes the frame's IV and block numbers, and puts the
       keystream back in order
   * - AES lane (x3)
     - one AES round per cycle on a 128-bit state, round keys from its own two
       512x64 macros
   * - GHASH
     - GF(2^128) multiply-accumulate, 32 bits per cycle in arrival order, tag
       compare
   * - egress
     - reads the elastic buffer, XORs the keystream, puts the verdict on the
       last beat
   * - replay and commit
     - writes each frame's new ``next_pn`` in frame order after its verdict
   * - statistics
     - read-modify-write of the per-SC and per-SA counters in two 256x64
       macros, uplink counters in registers
   * - ring node and register access
     - ring packets in the ring domain, one request at a time across to the
       core, address decode and table rules
   * - memory BIST
     - March C- on every macro through its wrapper, and the table clear

The lanes share each frame. The scheduler gives J0 and the data blocks to the
lanes in turn, so a frame never waits for one lane. Each lane builds its own
counter blocks from the IV, so only the keystream and a few control bits travel
between the lanes and the central logic. The lookup and J0 of the next frame
overlap the end of the current one, which the elastic buffer allows because it
holds more than one maximum frame (256 beats against 194).

- The SCIs are matched in registers because a search of the SC table, 16 reads
  long, makes the first keystream late for short frames at the uplinks'
  combined rate. The SC table macro keeps the same words for readback and BIST.
- With SL not zero the frame's length is known from its header, so J0 and every
  data block are issued together when the SA is bound. With SL = 0, data block
  *i* is issued when its first byte arrives. The last 16 bytes are held back
  from GHASH and the elastic buffer until ``tlast`` shows where the ICV is, and
  a block that turns out to be ICV has its keystream dropped.
- The PN word is read when the SA is bound and the replay window is checked
  then, before decryption as IEEE Std 802.1AE orders it. The word travels with
  the frame. A commit of an earlier frame of the same SA that lands in the
  cycle of the read or later is forwarded into it, so the check is final
  before the tag is.
  Commit writes back only the new ``next_pn``. This read-now, write-later
  protocol is the part we model-check before its RTL is written.
- Round keys, hash subkeys and PN words are written only while their SA is
  invalid, and lookup binds only valid SAs. A retire takes effect for lookup at
  once and is answered after the bound frames have committed. Ring writes are
  therefore never forwarded into frames.
- Each lane holds K0 of its current SA in a register of its own, so the last
  round of one block and the whitening of the next share a cycle. Without it a
  lane needs 15 cycles per AES-256 block and misses the rate.
- A round key write from the host takes a cycle in which the lane starts no key
  read, so blocks in flight lose no cycle. The register access holds the write
  until every lane has made it. A lane that has read in every cycle for 1,024
  cycles, which with LANES = 3 only a burst faster than the lanes causes, gives
  the write its next cycle, so the request is answered in bounded time.
- GHASH takes the digits in the order they arrive. In GCM's bit order a
  block's first bytes hold the lowest powers of x, so the Horner form would
  wait for a block's last bytes. The accumulator instead adds each digit times
  H x^(32k), from a multiplicand register stepped by x^32 from digit to digit.
  Padding digits of a short last block still carry the previous result and
  take their cycles.
- Memory BIST lets the frame in progress finish, drains everything, runs, and
  then reruns the table clear, so no frame is cut and every SA is invalid
  afterwards.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 32 8 42

   * - use
     - macro
     - count
     - organisation
   * - round keys
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 6
     - two per lane, high and low halves, 32 SAs x 16 words (K0 to K14)
   * - SC table
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 1
     - 16 SCs x 4 words
   * - hash subkeys
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 1
     - 32 SAs x 2 words
   * - PN state
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 1
     - ``next_pn`` of 32 SAs
   * - counters
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 2
     - per SC (16 x 16) and per SA (32 x 8)
   * - elastic buffer
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 2
     - 256 beats of 64 bits, written on port A, read on port B

Every macro sits behind a wrapper that ties off the kit's own BIST port, ties
the bit mask and A_DLY high, and muxes the memory BIST collar onto the
functional port. The kit's BIST port would add a clock pin and about 140 timed
inputs per macro.

Each wrapper also compares its own macro's BIST reads. Memory BIST sends the
expected value and a check strobe for each macro, and a mismatch flag on the
macro's clock takes the read word at the second edge after the read. Memory
BIST gathers the 13 flags into BIST_RESULT one cycle later, and its done pulse
waits for that cycle. The read data therefore stay in their macro's scan group,
where capture mode gives them the full 40 ns period. When memory BIST compared
all 13 words itself, the group 0 macros had only the 10 ns step to group 1, and
setup failed by 2.366 ns in capture and shift (run 17). In functional mode the
path from DOUT to the flag is timed as a two-cycle path, because memory BIST
never reads, writes or releases a macro at the edge after a read. An assertion
checks this in every bench run.

- The registers that drive a macro's enables, address and data clear on a
  clock edge, not asynchronously. An asynchronous reset just before an edge
  could otherwise move a macro input inside its hold window and corrupt a word
  that is never cleared.
- The two-port macro has no collision logic. Port B is enabled only for a word
  that the registered write pointer shows was written in an earlier cycle, and
  an assertion next to the read checks it.
- After a core reset the SC table, PN state and counters are cleared before
  ``s_axis_tready`` rises, so no output depends on power-up contents. Round
  keys and hash subkeys are never read for an SA that has not been installed
  since.

Rates
-----

A lane needs 10 cycles per block with AES-128 and 14 with AES-256. A maximum
frame is 1,546 bytes on the stream (12 + 16 + 1,502 + 16), which is 194 beats,
94 counter blocks plus J0, and 97 GHASH blocks (388 digit cycles). The goal of
2,150 Mb/s of frame bytes allows 675.9 cycles per maximum frame.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * -
     - LANES = 2
     - LANES = 3
   * - keystream rate, AES-256 (128 bit x lanes / 14 cycles)
     - 2,149 Mb/s
     - 3,223 Mb/s
   * - keystream rate, AES-128
     - 3,008 Mb/s
     - 4,512 Mb/s
   * - lane cycles per maximum AES-256 frame (95 blocks)
     - 665
     - 443
   * - maximum AES-256 frames, lanes alone
     - 2,185 Mb/s
     - 3,278 Mb/s
   * - maximum frames, GHASH alone (388 cycles)
     - 3,745 Mb/s
     - 3,745 Mb/s
   * - margin on 2,150 Mb/s
     - 1.6%
     - 52%
   * - maximum frames with SCI, measured (test=workload)
     - 2,162.7 Mb/s
     - 3,244.1 Mb/s
   * - maximum frames without SCI, measured
     - 2,139.8 Mb/s
     - not measured

On paper two lanes meet the rate with 11 idle lane cycles per frame. Measured,
they carry maximum frames without SCI at 2,139.8 Mb/s, below the goal, so we
build three lanes. The LANES = 3 figure is run 50's bench. The LANES = 2
figures are the bench's with ``LANES`` set to 2: test=workload for frames with
SCI, and 24 maximum frames without SCI (1,510 bytes of secure data, 96 AES
blocks each) sent back to back. The third lane is also there for the latency of short frames, below. At
the uplinks' combined line rate, minimum frames arrive every 54.5 cycles. Such
a frame is 64 bytes before protection, 92 bytes on the stream, and 96 bytes on
the wire plus 20 of preamble and gap. Each needs 4 AES blocks,
which is 56 lane cycles spread over the lanes, and 24 GHASH cycles, so both
keep up.

Latency
-------

The latency is counted from the handshake of the beat that holds the ICV's last
byte to the handshake of the last output beat, with frames arriving at 2 Gb/s,
one beat every 3.76 cycles. Beat *k* of a frame is then taken at cycle
ceil(3.76 *k*), counted from the first beat: 0, 4, 8, 12, 16, 19, 23, 27, 31.
All figures below are our budget. With LANES = 3 the bench run test=latency
measures 14 cycles at worst (run 50).

Short frames with SCI are the hard case. The SA is known only after beat 3,
which carries the SCI's last byte, and a frame with SL from 17 to 32 needs J0
and two counter blocks before its last output beat can leave. We take SL = 17
with GCM-AES-256, whose ICV ends in beat 7.

.. list-table:: Short frame, SCI, AES-256, SL = 17
   :header-rows: 1
   :widths: 56 22 22

   * - step
     - LANES = 3
     - LANES = 2
   * - beat 3 with the SCI's last byte taken
     - 12
     - 12
   * - parser register
     - 13
     - 13
   * - SC match in registers
     - 14
     - 14
   * - SA chosen by AN, reads of K0, hash subkey, PN and attributes issued
     - 15
     - 15
   * - K0 at the lanes, first word of H
     - 16
     - 16
   * - second word of H, GHASH starts
     - 17
     - 17
   * - J0 and block 1 done (one cycle to load K0, then 14)
     - 31
     - 31
   * - block 2 done
     - 31
     - 45
   * - beat 7 with the ICV's last byte taken
     - 27
     - 27
   * - GHASH result (20 digit cycles, A 8, C 8 and lengths 4)
     - 37
     - 37
   * - tag compare
     - 38
     - 38
   * - last output beat in its register
     - 39
     - 46
   * - output handshake
     - 40
     - 47
   * - latency against the limit of 14
     - 13
     - 20

With two lanes the third block starts only when a lane comes free, 14 cycles
too late, so we build three lanes. With LANES = 2, input paced as above and
m_axis_tready high, the verdict latency reaches 23 cycles at worst over every
frame class, and 23 cycles for frames with SL = 0 and 48 to 400 bytes of secure
data.
Frames with SL from 1 to 16 need only two blocks, and frames with SL from 33 to
47 are at least two beats longer, which pays for their fourth block.

The same count shows a case that more lanes do not cure. With SL from 1 to 4
and SCI the ICV ends in beat 5, at cycle 19, but H can be read only once the
whole SCI has matched, and it arrives at cycle 17. Sixteen digit cycles from
there (A 8, C 4, lengths 4) would put the last beat 18 cycles after the ICV.
GHASH therefore takes the first block of A into its multiplicand while it
waits, and multiplies it by H digit by digit as the digits come in, since
A1 H is the sum of each digit H\ :sub:`k` times A1 x\ :sup:`32k`. The first
32 bits of every SA's H are kept in flops beside the hash-key macro (1,024
flops, about 0.08 mm2), so the first product starts in the cycle after the
binding decision, which addresses the macro directly. Only the second block
needs the whole of H, and the last beat leaves 14 cycles after the ICV
whatever the SCs of the uplink share (test=latency_shared).

Long frames (SL = 0, 48 bytes of secure data or more) are set by GHASH. The
keystream of the last data block is issued when its first byte arrives, at
least two beats before the ICV ends, and is ready in about 18 cycles, so it
comes before the tag.

.. list-table:: Long frame, after the last input beat
   :header-rows: 1
   :widths: 80 20

   * - step
     - cycles
   * - parser register and ICV split
     - 1
   * - GHASH, held-back digits (at most 2 of data and 3 of padding)
     - 5
   * - GHASH, length block
     - 4
   * - tag XOR E(K, J0) and compare, replay result already known
     - 1
   * - verdict onto the held last beat, output register
     - 1
   * - output handshake
     - 1
   * - total against the limit of 14
     - 13

A burst faster than 2 Gb/s is buffered, and its verdicts come as the lanes
catch up. No design of two or three lanes can meet 14 cycles at the full stream
rate, because a maximum frame arrives in 194 cycles and needs 443 cycles of
keystream even with three lanes. Pacing ``s_axis_tready`` to the keystream
would idle the lanes between frames and cut the rate to about 2,131 Mb/s with
two lanes.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - clock
     - period
     - reaches
   * - ``core_clk``
     - 8.51 ns
     - groups 0 to 3 in functional mode
   * - ``ring_clk``
     - 50 ns
     - the ring node, asynchronous to ``core_clk``
   * - ``scan_clk0`` to ``scan_clk3``
     - 40 ns
     - group *k* in test modes, and ``scan_clk1`` the ring node too

Setup uncertainty is 3% of each period (0.255 ns, 1.5 ns and 1.2 ns) and hold
uncertainty is 50 ps. The ring and core domains meet only in the request and
response handshake of the ring node, a toggle through two-flop synchronizers
with the data held stable until the toggle has been seen. A core reset reaches
the ring node through a two-flop synchronizer that the synchronized core reset
clears, and exactly one ring register samples its output, because the clear
can fall inside the setup window of any ring flop.

``core_clk`` enters at the southwest corner and runs on a buffered trunk to four
group roots. North-south legs run in TopMetal1 and east-west legs in Metal5,
because TopMetal1 is a vertical layer. Each root is a clock mux wrapper that
selects ``core_clk`` in functional mode and its group's scan clock when
``test_mode`` is high, followed by the group's own tree. The tree's root net,
which spans the group's region, is routed like the trunk, and the levels
below it run on Metal2 to Metal5.
``ring_clk`` has a small tree of its own near the south edge.

The tree stage (flow/cts.tcl) builds this structure itself. Each group mux
moves to the middle of the registers that it clocks and is sized up to
sg13g2_mux2_2. Three sg13g2_buf_16 form the trunk: one at the ``core_clk`` pin,
one at the trunk's corner and one in the middle of the four muxes, which it
drives. Each clock gate is cloned so that every clone clocks at most 8
registers of one cluster, through an sg13g2_buf_8 of its own, and the clones
take the place of leaf buffers. The group trees below the muxes are the
flow's own (described below), every SRAM clock pin gets a buffer of its own
that is moved up its path until the pin sits in the early half of the
window, and the ring's tree is balanced against group 1's, which shares its
scan clock. The global router gives every net of the clock network one layer
range, so the route stage routes the design a second time with the clock
range on Metal5 and TopMetal1 and keeps from it only the trunk's guides. The
trunk runs from the pin to the muxes and on to each group's root net, the
net of the root buffer that spans the group's region (from commit e8ffbff;
before it, the trunk ended at the muxes). Each scan clock's leg, from its pin
on the south edge through its buffers to the scan input of its group's mux,
is a trunk of its own and is routed the same way from the commit after run 66:
in run 66 scan_clk1 reached group 1's mux 0.29 ns after ``core_clk``, its last
0.77 mm on Metal2 to Metal5 costing 0.52 ns into the mux, and took lane 0's
registers to 3.065 ns in shift mode (runs/23). In run 71 three legs reach
their groups with ``core_clk`` or slightly before it. scan_clk2's pin lies about
2.4 mm from group 2's mux, so its leg still arrives 0.37 ns late and group 2
reaches 3.123 ns in shift mode (runs/24). Every ECO round routes any
other net that its antenna repair takes up to TopMetal1 again below it,
clock nets included.

Until commit 5fdf938 one gate clocked each lane and GHASH through a tree of
five buffer levels behind it, and TritonCTS matched that on every other branch,
the slower groups with up to eight delay buffers ahead of their mux. Run 21's
routed registers arrived at 2.45 to 3.29 ns (flow extraction, slow corner),
the latest in group 3 behind such a chain.

Each reset is released by its two-flop synchronizer and a test bypass mux,
and reaches its registers through a balanced tree that the tree stage builds
(flow/cts.tcl, reset trees): the loads are cut in halves along the longer side
of their box until each part has at most 8, with a buffer in the middle of
each part, level by level up to the mux. The core reset takes 4 levels (848
buffers, sg13g2_buf_2 at the registers up to sg13g2_buf_16 at the root) and the
ring reset 2 levels (21 buffers). The release has one core clock period from
the second stage's clock to the registers' recovery check, less the
uncertainty: about 2.7 ns of clock latency, 0.4 ns of clock-to-output, 0.5 ns
of mux and 2.4 ns of tree leave about 3.4 ns before the recovery time at the
slow corner (trial of commit 5fdf938 at global route). The ECO stage holds the
reset trees while repair_design runs, because repair by wire load split two
leaf nets with sg13g2_buf_1 fanout buffers in run 17 and recovery failed by
1.03 ns there. Some units also use the synchronized reset as data (a
synchronous clear), and those paths meet the same period.

The scan enable and the enable of every cloned clock gate are built the same
way in the tree stage, since repair strings a high-fanout net on small buffers
in series: run 42's placement put up to 97 buffers between ``scan_en`` and a
scan flop, and the GHASH gate's 206 clones took their enable through six
levels (2.26 ns). The scan enable starts at the buffer beside its port (4
levels, 1,725 buffers in trial run 44); a gate enable starts at its driver and
takes sg13g2_buf_8 and sg13g2_buf_16 (2 levels for the GHASH gate), because the
clones lie up to a leaf cluster apart.

.. list-table:: Scan groups
   :header-rows: 1
   :widths: 12 58 30

   * - group
     - units
     - place
   * - 0
     - parser, lookup, replay and commit, SC table, hash-key and PN wrappers
     - west strip and south band
   * - 1
     - lane 0, ring node, register access, statistics with both counter
       wrappers, memory BIST
     - northwest, west strip and south band
   * - 2
     - lanes 1 and 2, GHASH
     - east column and central band
   * - 3
     - scheduler, egress, elastic buffer
     - central band

The plan first put statistics, register access and BIST in group 0 and GHASH in
group 3. The first scan stitching counted 40.4% of the 11,973 scan flops in
group 0 and 37.4% in group 3, over the limit of 35%, so those units moved. By
the flop counts of the synthesized netlist the groups then held about 32%, 15%,
32% and 21%.

The 1,024 subkey flops of commit 77970d1 joined the lookup in group 0, and run
32's chains put 4,165 of its 11,512 scan flops there (36.2%). The ring logic
has therefore moved to group 1. It is the ring node, the ring side of its
bridge and the ring reset synchronizer (375 flops), and its clock mux now
selects ``scan_clk1`` in the test modes. The core side of the bridge is in
group 1 already, so the ring handshake no longer crosses between groups in
capture mode, and the ring's tree is balanced against group 1's tree instead
of group 0's. Chains stitched on a global placement of commit 8f7975a with this
change give 32.9%, 18.3%, 28.9% and 20.0% of the 11,515 scan flops. Group 0
then stands 240 flops under the limit but only 9 under 33%, so the next unit
to grow in group 0 should be weighed against it.

- The tester drives the scan clocks at 25 MHz, 50% duty, with rising edges at
  0, 10, 20 and 30 ns. Capture and shift both use them, so no two groups
  switch together. No group should hold more than 35% of the scan flops, which
  keeps the largest shift step to 1.4 times an even share.
- The 16 chains are balanced within 2%. The scan flops are listed in group
  order 0 to 3, by placement within a group, and the list is cut into 16 equal
  chains, so a chain only crosses from group *k* to group *k* + 1. Each
  crossing gets a lockup latch (sg13g2_dllrq_1, reset tied off) that is
  transparent while ``scan_clk``\ *k* is low. A latch suits only that crossing.
  From group 0 to 3 it passes the new bit before the capture, from 3 to 0 it
  adds a bit, and from 0 to 2 it races.
- No chain ends on the first stage of a synchronizer.
- Clock gates are sg13g2_slgcp_1 behind a wrapper, one per lane and one for
  GHASH, with the test enable on ``scan_en``.

The tree budgets are an insertion delay of at most 3.0 ns and a skew of at most
0.6 ns, over all ``core_clk`` sinks in functional mode and within each group in
shift mode. The farthest sinks, the key macros of lane 1, lie about 3.9 mm from
the clock pin in Manhattan distance, so the trunk takes most of the insertion
and the group trees must stay shallow.

The budget below splits the 3.0 ns level by level at the slow corner, with
extracted parasitics, and leaves 0.25 ns for the 5% late derate and for
extraction. The measured column is run 32's routed tree (flow extraction),
before the ECO.

.. list-table:: Clock tree budget, slow corner
   :header-rows: 1
   :widths: 34 30 12 24

   * - level
     - cells
     - budget (ns)
     - run 32 (ns, cumulative)
   * - pin to the trunk root
     - input, sg13g2_buf_16 at the pin
     - 0.20
     - 0.22
   * - trunk to its corner
     - wire, sg13g2_buf_16
     - 0.20
     - 0.38
   * - trunk to the middle
     - wire, sg13g2_buf_16
     - 0.27
     - 0.69
   * - group mux
     - wire, sg13g2_mux2_2
     - 0.45
     - 0.94 to 1.20
   * - group tree
     - 4 to 5 levels of sg13g2_buf_16
     - 0.90
     - 2.09 to 3.04 at the last level above the leaves
   * - leaf
     - sg13g2_buf_16 or a gate clone on up to 8 registers
     - 0.35
     - registers 2.35 to 3.38
   * - total
     -
     - 2.37 (gated 2.72)
     - SRAM pins and BIST flags 2.38 to 3.02

A gated register passes a gate clone and the clone's own buffer where an
ungated one passes a leaf buffer. In run 32 the gated registers ended at 2.40
to 3.17 ns and the others at 2.35 to 3.38 ns, so the gates no longer set the
window. The spread of the group trees' top levels does. The SRAM clock pins
are to sit in the early half of the window, and the BIST flags, which sat
beside them before commit 5e220b1, are clocked like any other register.

The kit flow's tree builder branches in twos, so it stacked eight to nine
sg13g2_buf_16 levels under a group mux where the fanout limit of 8 allows
four (run 25's tree stage: 1.4 ns from the group 0 mux to a register). The
flow therefore builds the group trees itself:

- Leaves take the registers in the order of a Hilbert curve over the core, up
  to 8 and within 120 um of the first (80 um until commit dd8a732), so that no
  register hangs far from its leaf. Gate clones are cut the same way, and a
  clone takes the place of a leaf buffer.
- Above the leaves, the buffers of a level are cut in halves along the longer
  side of their box until each part holds no more than the level's fanout, and
  a buffer at the middle of each part drives it, up to one root buffer beside
  the mux.
- Every group gets the same number of levels above its leaves (four in run
  32, three from commit dd8a732), each with the smallest fanout that reaches
  its leaves in that many (5 for the four groups and 3 for the ring in run
  32; 7 or 8 for the groups and 4 for the ring in trial run 41).
- A group whose registers end earlier on average than the latest group's, by
  more than 0.08 ns, gets up to four sg13g2_buf_16 on its mux's functional
  input (from commit 2dd51e7; after the mux before it), because the trunk
  reaches the muxes at different times and the groups' top nets span regions
  of different size. The scan clocks, whose edges stand 10 ns apart, need no
  balance between groups, and buffers after the mux took group 1's shift
  latency over 3.0 ns in run 60 (runs/22). The ring's tree is brought to
  group 1's by delay cells after the ring mux at the tree stage, and on the
  ring mux's scan clock input in the ECO's shift round.

Run 32 is the first full pass of this tree (flow extraction of the routed
database, slow corner). The trunk reaches the muxes at 0.94 to 1.20 ns, on
1,219 um of TopMetal1, and the registers end at 2.35 to 3.38 ns. The group
balance of the tree stage judged the groups on estimated wires and left
group 1 latest by 0.35 to 0.45 ns once routed: its registers are spread over
the die, so its root buffer drives three branches 2.5 mm apart (0.71 ns for
that level), and its mux drives the root buffer over a 0.14 pF net (0.52 ns).

The ECO therefore balances the routed tree in the extracted view, leaf by
leaf, in each functional round. A leaf whose registers end after 2.9 ns
hangs from the net above its parent where that net has room under the
fanout limit, which saves about one level. Every leaf that ends earlier than
the latest less 0.45 ns then gets sg13g2_buf_4 buffers ahead of it, each
worth about 0.09 ns. A gate buffer's clone moves up in its place, an SRAM
clock buffer only takes delay, which keeps the macros at the early end of
the window, and the ring's leaves are counted from group 1's mux, since
``scan_clk1`` clocks both in the test modes. In a trial on run 32's routed
database (run 35, two rounds) 98% of the registers came within 2.81 to
3.18 ns, but the latest stayed at 3.29 ns, since group 1's late leaves found
no room under the fanout limit above their parents. The insertion delay
itself has to come down at the top of the group trees, where the long
branches need a lower resistance than Metal2 to Metal5 give. The root nets
therefore join the trunk on Metal5 and TopMetal1 (commit e8ffbff). On run
36's floorplan and netlist (run 38, routed, before the ECO) that took group
1's root net from 0.35 to 0.09 ns of wire, and the registers from 2.11 to
3.47 ns down to 2.05 to 3.26 ns. Leaf clusters of up to 120 um (commit
dd8a732) let group 0's 3,790 registers fit 499 leaves, under the 512 that
three levels of eight reach, so every group tree drops its fourth level.

The macro clock pins are balanced into the early half of the skew window
because the SRAM inputs need a long hold time. At the slow corner the kit's
Liberty asks up to 0.85 ns on the address and 1.05 ns on the data, against
about 0.4 ns of flop clock-to-output. About one delay cell
(sg13g2_dlygate4sd3_1, 16.3 um2) per macro input remains. The 13 macros have
about 930 timed inputs, so hold cells take about 15,200 um2. That is 2.9% of
the estimated cell area, against the limit of 8%.

Size as built
-------------

The statement of work estimated about 33,000 placed cells. With ``LANES`` = 3
the synthesized netlist holds 69,600 standard cells, 10,482 flops and
1.102 mm2 of cell area before scan replacement, besides the 13 macros. The
table below counts every cell of that netlist once, by the unit in its
instance path. It was generated by scripts/size_by_unit.py from the
synthesized netlist of run 14 (build/flow/synth/netlist.v, made by run 14's
flow from the RTL of commit 5a8a63b), with areas from the kit's typical
Liberty. Scan replacement raises the cell area to 1.271 mm2, and placement,
the clock tree, hold repair and the ECO bring the layout to about 93,000
cells (run 17).

The subkey flops of the shared-prefix fix add to the SA lookup. A synthesis of
that RTL with the same steps (read_slang, the flow's script, slow-corner
Liberty, before scan) gives the lookup 14,278 cells, 2,618 flops and
236,092 um2 (155,651 um2 before), GHASH 227,809 um2 (222,455 um2 before) and
the data plane 541,262 um2 in all, about 0.10 mm2 more after scan
replacement. The table below predates this change.

Commit d20ec9f has since moved the BIST compare from memory BIST into the
SRAM wrappers. A synthesis of that commit's RTL with the same script changes
only those two rows: memory BIST 259 cells, 60 flops and 4,643 um2, the SRAM
wrappers 1,582 cells, 13 flops and 23,522 um2, for 69,497 cells, 10,495 flops
and 1,101,864 um2 in all. No full run has used that RTL yet.

.. list-table:: Size by unit
   :header-rows: 1
   :widths: 44 14 14 16 12

   * - unit
     - cells
     - flops
     - area (um2)
     - area (%)
   * - AES lane 0
     - 5,516
     - 883
     - 97,262
     - 8.8
   * - AES lane 1
     - 5,516
     - 883
     - 97,262
     - 8.8
   * - AES lane 2
     - 5,516
     - 883
     - 97,262
     - 8.8
   * - GHASH
     - 16,458
     - 1,547
     - 223,204
     - 20.3
   * - stream input and ingress parser
     - 2,980
     - 459
     - 44,061
     - 4.0
   * - SA lookup
     - 10,287
     - 1,628
     - 157,905
     - 14.3
   * - keystream scheduler
     - 4,300
     - 792
     - 69,917
     - 6.3
   * - egress
     - 5,601
     - 922
     - 87,869
     - 8.0
   * - elastic buffer control
     - 1,686
     - 437
     - 32,018
     - 2.9
   * - replay and commit
     - 3,594
     - 665
     - 57,860
     - 5.3
   * - data plane, between units
     - 645
     - 192
     - 13,697
     - 1.2
   * - statistics
     - 3,067
     - 588
     - 50,407
     - 4.6
   * - memory BIST
     - 916
     - 60
     - 11,325
     - 1.0
   * - ring node, bridge and register access
     - 2,461
     - 539
     - 44,521
     - 4.0
   * - SRAM wrappers
     - 1,028
     - 0
     - 16,983
     - 1.5
   * - clock muxes, reset synchronizers
     - 11
     - 4
     - 323
     - 0.0
   * - top level (ties, port buffers)
     - 18
     - 0
     - 131
     - 0.0
   * - standard cells
     - 69,600
     - 10,482
     - 1,102,007
     - 100.0
   * - SRAM macros (13)
     - 13
     -
     - 1,430,976
     -

Most of the flops are wide data registers that the pipeline needs at the
clock rate. What each unit's flops hold, by their register names in the RTL:

- AES lane (883 each): the cipher state (128), the whitening key K0 of the
  current SA (128), the round key in use as two 64-bit halves and the key
  macro's read data (192), the counter block of the next job (128), and a
  two-block queue of finished keystream (256).
- GHASH (1,547): the 16-entry digit queue (592), the operand digit and the
  multiplicand in four and two copies for the fanout into the partial products
  (384), the hash subkey, the accumulator, the result digits still held from
  the last block and the output tag (128 each), and the AAD and text lengths
  (32).
- Stream input and ingress parser (459): the input skid buffer (two beats),
  the two previous beats for the SecTAG and ICV split (128), and the frame's
  SCI, PN, SA match and framing state.
- SA lookup (1,628): registered copies of the 16 SCIs for the one-cycle match
  (1,024), the AN and enable bit of each of the 32 SAs (96), the SC valid,
  uplink and cipher bits (48), and the captures and write data of the SC table
  and hash subkey macros (320).
- Keystream scheduler (792): a two-frame queue of bound frames (204), the
  job's IV and block counters (120), one held keystream block each for J0
  and data (256), and the lane order queues (64).
- Egress (922): the frame descriptor queue and head (205), the queue of
  verdicts to the statistics (104), the last three beats (188 bits kept of
  192), the keystream block in use (96 kept of 128), and the output stage and
  skid buffer.
- Elastic buffer control (437): a four-beat read-ahead queue (256), the
  registered read data and write data of the macros (128), and the pointers.
- Replay and commit (665): four frame records of SA, PN, PN plus replay
  window and next PN (412), the PN word read at lookup (64), the held
  attributes (66), and the next PN with the PN macro's write data (66).
- Data plane between units (192): the two-entry GHASH digit queue from the
  parser (144) and the frame's binding of PN, SA and SC.
- Statistics (588): six 32-bit uplink counters (192), the read and write data
  of both counter macros (256), and the partial sums and event fields.
- Memory BIST (60): the march address, element and state, and the result
  bits.
- SRAM wrappers (none in run 14, 13 from commit d20ec9f): each macro's BIST
  mismatch flag.
- Ring node, bridge and register access (539): the ring node's eight-word hold
  buffer (136), the 64-bit request and answer words between the ring and the
  core (256), and addresses, tags and state.
- Clock muxes and reset synchronizers (4): the two stages of each reset
  synchronizer.

Floorplan
---------

The outline is 1.3 wide to 1 high. Starting utilization is the standard-cell
area of the synthesized netlist plus the macro area, over the core area, and it
is 52%. The plan started from the estimate of 0.52 mm2 of cell area for about
33,000 cells. The synthesized netlist of commit ad44f6e has 69,581 logic cells
and 1.271 mm2 of cell area after scan replacement, so the core is
(1.271 + 1.431) / 0.52 = 5.196 mm2, or 2,598.72 x 1,999.62 um at 1.3 to 1
(runs/08). The floorplan script computes this from the netlist.

The die adds 56.7 um above and below the core for the power ring, and the
side margins keep the die at 1.3 to 1 on the site grid. The derived outline is
therefore (1,999.62 + 2 x 56.7) = 2,113.02 um high and 1.3 x 2,113.02 =
2,746.93 um, snapped down to the 0.48 um site grid, 2,746.56 um wide, which is
a die area of 2,746.56 x 2,113.02 = 5,803,536 um2 (5.804 mm2). This is the goal
on die_area_um2 from the freeze of the RTL.

.. list-table:: Macro sizes
   :header-rows: 1
   :widths: 40 26 14 20

   * - macro
     - size (um)
     - count
     - area (mm2)
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - 6
     - 0.9006
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - 3
     - 0.1515
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - 2
     - 0.1864
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - 2
     - 0.1925
   * - total
     -
     - 13
     - 1.4310

.. list-table:: Outline
   :header-rows: 1
   :widths: 52 24 24

   * -
     - LANES = 3
     - LANES = 2
   * - macro area
     - 1.431 mm2
     - 1.131 mm2
   * - cell area (estimate)
     - 0.52 mm2
     - 0.52 mm2
   * - core area at 52%
     - 3.752 mm2
     - 3.175 mm2
   * - core, 1.3 to 1
     - 2,208.5 x 1,698.8 um
     - 2,031.5 x 1,562.7 um
   * - synthesized cell area, after scan replacement
     - 1.271 mm2 (runs/08)
     - not synthesized
   * - core as built
     - 2,598.72 x 1,999.62 um
     -

Every macro is 785 um wide or less and none is turned by 90 degrees, so the
core holds two macro columns of 784.48 um. With a channel of 200 um between
them, a west strip of 439.5 um is left for the parser, the ring node and the
lanes' connections to the centre.

::

    north: VDD and VSS taps on TopMetal2 at 1/4 and 3/4 of the width
    +--------+--------------------------+---------+--------------------------+
    |        | RK0 hi (R0, pins S)      |         | RK1 hi (R0, pins S)      |
    |        |   lane 0                 |         |   lane 1                 |
    |        | RK0 lo (MX, pins N)      |         | RK1 lo (MX, pins N)      |
    | west   | SC table (R0, pins S)    | channel | hash keys (R0, pins S)   |
    | strip  |   lookup, GHASH, scheduler, egress                            |
    |        | EB hi (MX, pins N)       |         | EB lo (MX, pins N)       |
    | parser | PN state (R0, pins S)    |         | RK2 hi (R0, pins S)      |
    | ring   |                          |         |   lane 2                 |
    |        |                          |         | RK2 lo (MX, pins N)      |
    |        |   replay, commit, statistics, memory BIST                     |
    |        | counters SC (MX, pins N) |         | counters SA (MX, pins N) |
    +--------+--------------------------+---------+--------------------------+
    southwest corner: core_clk
    south: ring and scan ports under the west strip, VDD and VSS taps
    east: egress ports at the height of the central band

- Each macro's pin edge faces the logic that uses it, never another macro or
  the die edge. Rows face each other across a logic band or stand back to
  back. Macros are flush with the core edges, with halos of at least 20 um and
  channels of at least 40 um where pins face a channel.
- Orientations are R0, MX, MY and R180 only.
- The register that takes a macro's read data sits at the macro's pins with no
  logic before it, and the path onward has a full cycle. This lets a lane's
  datapath sit between its two key macros.
- The ingress pins lie on the west edge beside the parser, the egress pins on
  the east edge at the height of the central band, and the ring and scan pins
  on the south edge under the west strip, west of the counter row.

The east column is the tight one. Its macros are 1,085.5 um high, and after
20 um halos on every face and back-to-back gap about 413 um remain for the
bands of lane 1, the central logic, lane 2 and the south logic, about 103 um
each. The central and south bands also extend across the channel and the west
column, whose macros are 767.2 um high and leave about 772 um for three bands.
As built, the per-SA counters sit in the west column under the per-SC
counters, facing a band of their own, and lane 2 sits in the south half of the
east column (runs/02). Every pin edge still faces logic, which the floorplan
check in CI holds. The lanes are not fenced: at the last placement 74%, 32%
and 39% of the cells of lanes 0, 1 and 2 lay between their key macros
(runs/06 and runs/07).

Power
-----

- One supply, VDD and VSS at 1.2 V (1.08 V at the slow corner). Each SRAM's
  VDD and VDDARRAY join VDD.
- Four taps per rail on TopMetal2, two on the north edge and two on the south
  edge, at a quarter and three quarters of the die's width (x = 699.00 um and
  2,097.00 um on the die of 2,796.00 um, run 32). The sign-off configuration
  names them as the supply's sources, so it follows the outline.
- TopMetal2 straps run east to west and TopMetal1 straps north to south,
  TopMetal1 also carrying the clock trunk. Metal5 straps cross each SRAM's
  Metal4 supply pins, and Metal1 follows the rows. Where a TopMetal2 line wider
  than 5 um runs beside another for more than 50 um, the two stand 5 um apart.
- The specification's limit is 2% of static IR drop per rail at 1.25 times the
  heavier workload, which is 1.6% (19.2 mV) at the workload itself. The two
  workloads are full-rate maximum-size GCM-AES-256 traffic, whose activity
  comes from test=workload, and random-fill scan shift, simulated on the final
  netlist.

.. list-table:: IR drop
   :header-rows: 1
   :widths: 50 25 25

   * - workload
     - limit
     - measured
   * - functional, GCM-AES-256 maximum frames
     - 1.6%
     - to be measured
   * - scan shift, random fill
     - 1.6%
     - to be measured

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - path
     - budget at the slow corner, 8.51 ns
   * - 512x64 read (6.48 ns clock to output, 5% OCV, uncertainty)
     - 1.45 ns for the wire and the capture register's setup
   * - 64x64 and 256x64 read (5.22 ns), 256x32 two-port read (5.32 ns)
     - about 2.7 ns
   * - AES round with the K0 mux
     - one cycle, register to register
   * - GHASH digit step (32 x 128 AND, XOR tree, accumulator, multiplicand
       times x^32)
     - one cycle, about 5.5 ns of logic, digit and multiplicand replicated
       with one buffer level for the fanout limit of 8
   * - SRAM inputs, hold 0.85 to 1.05 ns
     - early macro clocks, then about one delay cell per input

Port budgets count from the mean clock arrival at the port registers, so the
insertion delay does not eat them. Every port is driven by sg13g2_buf_2 and
loaded with 20 fF.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 36 16 16 32

   * - ports
     - clock
     - outside
     - left inside, after uncertainty
   * - ``s_axis_*`` inputs, ``m_axis_tready``
     - ``core_clk``
     - 3.8 ns
     - 4.45 ns from pin to register
   * - ``m_axis_*`` outputs, ``s_axis_tready``
     - ``core_clk``
     - 4.3 ns
     - 3.95 ns from clock to pin
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 20 ns (40%)
     - 28.5 ns
   * - scan ports in test modes
     - ``scan_clk*``
     - 16 ns (40%)
     - 22.8 ns

Verification
------------

The specification and a reference model come before the RTL, and the model is
checked against known-answer frames typed from the AES, GCM and MACsec
standards. Two Murphi models cover the SA and replay protocol, one as messages
and one as the commit pipeline cycle by cycle, each at the smallest size where
two frames and a ring write collide. What each leaves out is written beside it.

The top-level testbench is written from the interface specification. Its runs
are these:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - run
     - checks
   * - test=workload
     - back-to-back maximum-size GCM-AES-256 frames, prints the rate, gives
       the activity for power
   * - test=latency
     - both uplinks at line rate, SC in the last entry, every residue of the
       secure data length, SL 1 to 47, with and without SCI, both ciphers,
       prints the worst latency
   * - test=minimum
     - minimum frames from both uplinks at line rate
   * - test=mixed
     - mixed traffic over several SAs, ciphers and sizes
   * - test=verdicts
     - every verdict and every BAD_TAG cause
   * - test=ring
     - ring accesses during traffic, the refused key write, retire with frames
       in flight, PN and counter accesses against commits and updates
   * - test=stalls
     - egress stalls
   * - test=core_reset, test=ring_reset, test=resets
     - each reset in mid-traffic, at its minimum length, and an access right
       after it
   * - test=bist
     - clean BIST, and BIST started at every beat position of a frame
   * - test=review
     - model checker counterexamples and design review cases

.. list-table:: Figures from runs
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - target
     - measured
   * - maximum-size GCM-AES-256 rate
     - 2,150 Mb/s or more
     - to be measured
   * - worst verdict latency
     - 14 cycles or less
     - to be measured
   * - cell count and cell area
     - about 33,000 cells (estimate)
     - to be measured
   * - setup and hold slack, every mode and corner
     - 0 ns or more
     - to be measured
   * - clock insertion and skew, functional and per shift group
     - 3.0 ns and 0.6 ns
     - to be measured
   * - hold cell area
     - under 8% of cell area
     - to be measured
   * - scan chain lengths
     - within 2%
     - to be measured
   * - scan flops in the largest group
     - 35% or less
     - to be measured

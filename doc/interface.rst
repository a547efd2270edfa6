Interface
=========

macsec_ingress checks and decrypts IEEE 802.1AE frames for both 1000BASE-T1
uplinks. Frames from the two uplinks share one 64-bit AXI4-Stream input. They
leave on one 64-bit AXI4-Stream output in the order they came, with the SecTAG
and ICV removed and the verdict in TUSER on the last beat. A host loads keys and
tables, and reads counters, over a 16-bit register ring that runs on its own
clock.

Ports
-----

The top module has one parameter, ``LANES`` (2 or 3, default 3), the number of
AES lanes. It changes no port, and nothing that can be seen besides the
latency, the rate and the numbering of BIST_RESULT. With LANES = 2 the verdict
latency reaches 23 cycles and maximum frames without SCI run at about 2,140
Mb/s, so only LANES = 3 meets `Latency and rate`_.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 12 58

   * - port
     - dir
     - width
     - clock
     - use
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 117.5 MHz (8.51 ns)
   * - ``core_rst_n``
     - in
     - 1
     -
     - core reset, active low, asserted asynchronously
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, up to 20 MHz, at any phase to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     -
     - ring reset, active low, asserted asynchronously
   * - ``scan_clk0`` to ``scan_clk3``
     - in
     - 1 each
     -
     - scan clocks of groups 0 to 3, 25 MHz, used only in test modes
   * - ``test_mode``
     - in
     - 1
     -
     - selects the scan clocks and bypasses the reset synchronizers, low in
       functional operation
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, low in functional operation
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk*``
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk*``
     - chain outputs, zero in the RTL
   * - ``s_axis_tdata``
     - in
     - 64
     - ``core_clk``
     - ingress data
   * - ``s_axis_tkeep``
     - in
     - 8
     - ``core_clk``
     - byte enables
   * - ``s_axis_tlast``
     - in
     - 1
     - ``core_clk``
     - last beat of a frame
   * - ``s_axis_tuser``
     - in
     - 1
     - ``core_clk``
     - uplink number (0 or 1)
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``core_clk``
     -
   * - ``s_axis_tready``
     - out
     - 1
     - ``core_clk``
     -
   * - ``m_axis_tdata``
     - out
     - 64
     - ``core_clk``
     - egress data
   * - ``m_axis_tkeep``
     - out
     - 8
     - ``core_clk``
     - byte enables
   * - ``m_axis_tlast``
     - out
     - 1
     - ``core_clk``
     - last beat of a frame
   * - ``m_axis_tuser``
     - out
     - 9
     - ``core_clk``
     - uplink, verdict and SA index (see `Verdicts`_)
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``core_clk``
     -
   * - ``m_axis_tready``
     - in
     - 1
     - ``core_clk``
     -
   * - ``ring_in_data``
     - in
     - 16
     - ``ring_clk``
     - ring words from the previous node
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     -
   * - ``ring_out_data``
     - out
     - 16
     - ``ring_clk``
     - ring words to the next node
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     -

Every input is registered at the port and every output is driven straight from
a register, so no path runs from an input to an output within one cycle.

Streams
-------

Both streams follow the AXI4-Stream handshake. A beat moves on a rising edge of
``core_clk`` at which ``tvalid`` and ``tready`` are both high, and that edge is
the beat's handshake.

- Byte 0 of a beat, the first on the wire, is ``tdata[7:0]``, and byte 7 is
  ``tdata[63:56]``. Bit *i* of ``tkeep`` marks byte *i*.
- A frame starts at byte 0 of a beat. ``tkeep`` is all ones on every beat but
  the last, and on the last beat it is contiguous from bit 0.
- A beat with ``tkeep`` zero must not be sent. The block treats one as a beat
  without bytes.
- ``s_axis_tuser`` is sampled on a frame's first beat and must not change
  within the frame.
- A frame is at most 1,546 bytes long on the stream, which carries no FCS.
- The output carries every frame exactly once and in input order, with the same
  ``tkeep`` rules.

Both handshakes pass through skid buffers, so ``s_axis_tready`` and the
``m_axis`` outputs come from registers. ``s_axis_tready`` can fall in any
cycle, in the middle of a frame too, when the input queues or the elastic
buffer are full. It is low while ``core_rst_n`` is low, during the table clear
that follows a core reset, and during memory BIST. ``m_axis_tvalid`` can fall
between the beats of a frame while the output waits for keystream or for the
verdict, so the receiver must accept gaps inside a frame.

While ``m_axis_tvalid`` is low, ``m_axis_tdata``, ``m_axis_tkeep``,
``m_axis_tlast`` and ``m_axis_tuser`` are all zero. On every beat of a frame
``m_axis_tuser[0]`` is the frame's uplink. Bits 8 to 1 are zero on every beat
but the last.

.. list-table:: ``m_axis_tuser``
   :header-rows: 1
   :widths: 12 20 68

   * - bits
     - field
     - value
   * - 0
     - uplink
     - ``s_axis_tuser`` of the frame, on every beat
   * - 3:1
     - verdict
     - verdict code on the last beat, zero on other beats
   * - 8:4
     - SA index
     - SA that the frame was bound to (2 x SC + slot) on the last beat, zero
       on other beats and for frames that were not bound

Frames
------

A frame on the stream is laid out as IEEE Std 802.1AE, clause 9, describes it,
without FCS.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - bytes
     - field
   * - 0 to 5
     - destination address (DA)
   * - 6 to 11
     - source address (SA)
   * - 12, 13
     - EtherType, 0x88E5 for a tagged frame (byte 12 is 0x88)
   * - 14
     - TCI and AN: bit 7 V, bit 6 ES, bit 5 SC, bit 4 SCB, bit 3 E, bit 2 C,
       bits 1:0 AN
   * - 15
     - SL in bits 5:0, bits 7:6 zero
   * - 16 to 19
     - PN, most significant byte first
   * - 20 to 27
     - SCI, present only when SC = 1
   * - *h* to *h* + *n* - 1
     - secure data
   * - next 16
     - ICV
   * - rest
     - padding, only when SL is not zero

The header length *h* is 20 with SC = 0 and 28 with SC = 1. When SC = 0 the SCI
is implicit and is the source address followed by the port identifier 0x0001.
*L* is the frame's length on the stream.

- When SL is not zero the secure data length *n* is SL. Bytes after the ICV up
  to ``tlast`` are padding, which is dropped without a check, and the frame
  ends at the ICV's last byte for the latency.
- When SL is zero, *n* = *L* - *h* - 16.

GCM is used as IEEE Std 802.1AE, clause 14, defines it for a 32-bit PN. The
cipher, GCM-AES-128 or GCM-AES-256, is an attribute of the SC.

- The IV is the SCI followed by the PN (12 bytes). J0 is the IV followed by
  the 32-bit value 1, and data block *i*, counting from 1, is XORed with
  E(K, IV followed by *i* + 1).
- With E = 1, A is bytes 0 to *h* - 1, C is the secure data, and the output
  carries C decrypted.
- With E = 0 (integrity only), A is bytes 0 to *h* + *n* - 1, C is empty, and
  the secure data passes unchanged.
- The tag is GHASH(H, A, C) XOR E(K, J0), and it is compared with the ICV. H is
  the hash subkey that the host loads. The block does not compute it.

Replay protection uses the SC's replay protect bit and replay window (32 bits),
and the SA's next expected PN, ``next_pn``, which is 33 bits wide.

- The lowest acceptable PN is ``next_pn`` - window when ``next_pn`` is larger
  than the window, and 0 otherwise.
- With replay protect set, a frame whose PN is below the lowest acceptable PN
  is LATE, whatever its ICV.
- After an OK frame, ``next_pn`` becomes the larger of ``next_pn`` and PN + 1.
  No other verdict changes it.
- Frames of one SA are checked in frame order. Each frame sees ``next_pn`` as
  every earlier frame of that SA left it, however closely the frames follow
  each other.

Verdicts
--------

The verdict is the first row of this table whose condition holds, so the order
is UNTAGGED, BAD_TAG, NO_SA, LATE, ICV_FAIL, OK. LATE comes before ICV_FAIL
because IEEE Std 802.1AE checks replay before it decrypts. Codes 6 and 7 are
never produced.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - code
     - name
     - condition
   * - 1
     - UNTAGGED
     - bytes 12 and 13 are not 0x88E5, or *L* < 14
   * - 2
     - BAD_TAG
     - any one of the header causes or length causes listed below
   * - 3
     - NO_SA
     - no valid SC has this uplink and SCI, or the SC has no valid SA with
       this AN
   * - 5
     - LATE
     - replay protect set and PN below the lowest acceptable PN
   * - 4
     - ICV_FAIL
     - computed tag differs from the ICV
   * - 0
     - OK
     - none of the above

BAD_TAG has header causes and length causes. The header causes are:

- the frame ends inside its SecTAG (*L* < 20, or *L* < 28 with SC = 1)
- V = 1
- ES = 1 and SC = 1
- SC = 1 and SCB = 1
- SL of 48 or more, or SL bits 7:6 not zero
- E differs from C
- PN = 0

The length causes are:

- SL is not zero and the frame ends before the ICV does (*L* < *h* + SL + 16)
- SL is zero and the frame holds no secure data (*L* < *h* + 17)

A frame that meets a header cause is treated as a header case, whatever its
length. The output content depends on the verdict.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - verdict
     - output frame
     - SA index
   * - UNTAGGED, BAD_TAG by a header cause
     - the input frame unchanged
     - 0
   * - BAD_TAG by a length cause
     - DA, SA, then the bytes from *h* up to 16 bytes before the frame's end
       (none if there are fewer), not decrypted
     - 0
   * - NO_SA
     - DA, SA, then the secure data, not decrypted
     - 0
   * - LATE, ICV_FAIL, OK
     - DA, SA, then the secure data, decrypted when E = 1
     - bound SA

SecTAG, ICV and padding never reach the output, except in the frames that pass
unchanged. The output of a NO_SA, LATE, ICV_FAIL or OK frame is 12 + *n* bytes
long.

Latency and rate
----------------

The verdict latency of a frame runs from the handshake of the input beat that
holds the ICV's last byte to the handshake of the frame's last output beat. For
a frame without an ICV (UNTAGGED, BAD_TAG) it runs from the handshake of the
last input beat. The specification's limit is 14 cycles. It holds for every
UNTAGGED and BAD_TAG frame, and for every tagged frame with SL from 1 to 47, or
with SL = 0 and 48 to 1,502 bytes of secure data, with and without SCI and with
either cipher, as long as

- ``m_axis_tready`` is high throughout, and
- frames arrive at up to the combined line rate of both uplinks, 2 Gb/s: beat
  *k* of a frame no earlier than ceil(3.76 *k*) cycles after its first beat,
  and a frame's first beat no earlier than (*L* + 24) x 0.47 cycles after the
  previous frame's first beat, *L* being that previous frame's length (its
  wire time at 2 Gb/s).

Frames that arrive faster, in bursts or with frames of the two uplinks back to
back, are buffered, and their verdicts come later as the lanes catch up.

With ``m_axis_tready`` held high, the block takes back-to-back maximum-size
GCM-AES-256 frames (1,546 bytes) at 2,150 Mb/s of stream frame bytes or more.

Register ring
-------------

The ring carries 16-bit words on ``ring_clk``. A packet is a run of words with
``ring_in_valid`` high in consecutive cycles, and at least one idle cycle
separates two packets. ``ring_out`` follows the same rules. While
``ring_out_valid`` is low, ``ring_out_data`` is zero.

The nodes form a chain from the host back to the host, and this block is one
node. Every word that the node does not take leaves on ``ring_out`` one cycle
after it arrived, unless a response is being sent (see below).

.. list-table:: Request header
   :header-rows: 1
   :widths: 15 25 60

   * - bits
     - field
     - value
   * - 15:12
     - hop count
     - 0 to 14, 0 for the node that takes the request
   * - 11:8
     - opcode
     - 0 read, 1 write
   * - 7:0
     - tag
     - returned in the response

A node takes a request whose hop count is 0. It forwards any other request with
the hop count decreased by one and its other words unchanged. A header with hop
count 15 starts a response, and every node forwards responses unchanged.

A read request is three words: the header, address bits 31:16, and address
bits 15:0. A write request adds four data words, bits 63:48 first, seven words
in all.

.. list-table:: Response header
   :header-rows: 1
   :widths: 15 25 60

   * - bits
     - field
     - value
   * - 15:12
     -
     - 0xF
   * - 11:8
     - status
     - see the next table
   * - 7:0
     - tag
     - tag of the request

.. list-table:: Status
   :header-rows: 1
   :widths: 10 18 72

   * - code
     - name
     - meaning
   * - 0
     - OK
     - done, and for a read four data words follow, bits 63:48 first
   * - 1
     - REFUSED
     - not allowed in the present state (see `Register and memory map`_),
       nothing changed
   * - 2
     - BAD_ADDRESS
     - no such address, or an opcode other than 0 and 1 in a packet of at
       least three words
   * - 3
     - BUSY
     - taken while another request to this node was in progress, not executed
   * - 4
     - CORE_RESET
     - the core was in reset, or a core reset came while the request was
       executed

Every response other than OK to a read is one word.

- The node sends its response as one packet, with at least one idle cycle on
  ``ring_out`` before and after it, and never inside a forwarded packet. Words
  that arrive for forwarding meanwhile wait in an 8-word buffer and follow in
  order. The order between a response and forwarded packets is therefore free,
  and a forwarded packet can be delayed by more than one cycle.
- A request is in progress from its header until the last word of its
  response has left. For a header taken at the edge that puts the last word
  of a response on ``ring_out``, BUSY or execution is free. Requests are
  executed one at a time in the order they were taken, and each sees the
  effect of every earlier write.
- The host keeps one request outstanding. A request to this node that is taken
  while another is in progress is answered BUSY. The BUSY response and the
  response of the request in progress can leave in either order, and the host
  tells them apart by the tag.
- Every request taken while another is in progress gets a BUSY response of its
  own, and the BUSY responses leave in the order their requests were taken. A
  request whose BUSY response has not yet left is still in progress, so a
  request taken then is answered BUSY as well.
- A request packet that ends before its last word is dropped without a
  response. Words after the last one are ignored. Forwarded packets pass as
  they are, whatever their length.
- Some requests wait in the core, so the response delay has no general bound.
  A retire waits until the frames of its SA have committed, and so waits for
  ``m_axis_tready``. A counter access waits for an update of that counter.

Register and memory map
-----------------------

Addresses count 64-bit words. Address bits 31:16 must be zero. An address that
is not in this table is answered BAD_ADDRESS. While the core is in reset, a
request with opcode 0 or 1 is answered CORE_RESET whatever its address. A read
of a write-only address and a write to a read-only address are answered
REFUSED.
Bits that a table below does not list are ignored on write and read as zero,
except in the unused counters, which read back what was written.

.. list-table::
   :header-rows: 1
   :widths: 18 22 12 48

   * - address
     - name
     - access
     - notes
   * - 0x0000
     - ID
     - RO
     - 0x4D41_4353_0001_0000
   * - 0x0001
     - STATUS
     - RO
     -
   * - 0x0002
     - BIST_CONTROL
     - WO
     - reads as zero with status OK
   * - 0x0003
     - BIST_RESULT
     - RO
     -
   * - 0x0010 to 0x0015
     - uplink counters
     - RW
     - 32-bit
   * - 0x1000 to 0x13FF
     - round keys
     - WO
     - written only while the SA is invalid
   * - 0x2000 to 0x203F
     - SC table
     - RW
     - rules in `SC table rules`_
   * - 0x2100 to 0x213F
     - hash subkeys
     - WO
     - written only while the SA is invalid
   * - 0x2200 to 0x221F
     - PN state
     - RW
     - written only while the SA is invalid
   * - 0x3000 to 0x30FF
     - per-SC counters
     - RW
     - 64-bit
   * - 0x3100 to 0x31FF
     - per-SA counters
     - RW
     - 64-bit

While memory BIST runs, and while the table clear after a core reset or after
BIST runs, every write and every read from 0x1000 upwards is answered REFUSED.
Reads of the registers below 0x1000 work as usual. The clear ends, STATUS bit 0
falls and these refusals end one ``core_clk`` cycle before ``s_axis_tready``
rises.

Registers
~~~~~~~~~

.. list-table:: STATUS (0x0001)
   :header-rows: 1
   :widths: 10 22 68

   * - bit
     - name
     - meaning
   * - 0
     - clear running
     - the table clear after a core reset or after BIST is in progress
   * - 1
     - BIST running
     - set when a BIST start is accepted, cleared when the March test ends
   * - 2
     - BIST done
     - set when the March test ends, cleared by a core reset and by the next
       BIST start
   * - 3
     - BIST fail
     - BIST done and at least one bit of BIST_RESULT set
   * - 4
     - ingress ready
     - no clear and no BIST is in progress. It falls when a BIST start is
       accepted, while the ingress may still take the rest of the frame in
       progress, and rises when ``s_axis_tready`` is released

BIST running falls and BIST done and clear running rise at the same edge, and
clear running falls as ingress ready rises.

.. list-table:: BIST_CONTROL (0x0002)
   :header-rows: 1
   :widths: 10 22 68

   * - bit
     - name
     - meaning
   * - 0
     - start
     - a write with this bit set starts memory BIST, a write with it clear does
       nothing

BIST_RESULT (0x0003) holds one bit for each macro, set when BIST found that
macro faulty. It is cleared by a core reset and by a BIST start, and is valid
once BIST done is set. The macros are numbered as follows, where *L* stands for
``LANES``:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - bit
     - macro
     - bit with LANES = 3
   * - 2 x *l*, 2 x *l* + 1
     - round keys of lane *l*, high half and low half
     - 0 to 5
   * - 2 *L*
     - SC table
     - 6
   * - 2 *L* + 1
     - hash subkeys
     - 7
   * - 2 *L* + 2
     - PN state
     - 8
   * - 2 *L* + 3
     - per-SC counters
     - 9
   * - 2 *L* + 4
     - per-SA counters
     - 10
   * - 2 *L* + 5
     - elastic buffer, bits 63:32 of a beat
     - 11
   * - 2 *L* + 6
     - elastic buffer, bits 31:0 of a beat
     - 12

.. list-table:: Uplink counters (bits 31:0, wrapping)
   :header-rows: 1
   :widths: 18 82

   * - address
     - frames counted
   * - 0x0010
     - UNTAGGED from uplink 0
   * - 0x0011
     - UNTAGGED from uplink 1
   * - 0x0012
     - BAD_TAG from uplink 0
   * - 0x0013
     - BAD_TAG from uplink 1
   * - 0x0014
     - NO_SA from uplink 0 that matched no SC
   * - 0x0015
     - NO_SA from uplink 1 that matched no SC

A write sets the counter to the written value.

Round keys and hash subkeys
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A round key address holds the SA in bits 9:5, the round (0 to 15) in bits 4:1
and the half in bit 0. Round key *r* is words w[4r] to w[4r+3] of the key
expansion of FIPS-197, section 5.2, as one 128-bit value whose first byte is in
bits 127:120. Half 0 holds bits 127:64 and half 1 bits 63:0. GCM-AES-128 uses
rounds 0 to 10 and GCM-AES-256 rounds 0 to 14. Words of other rounds are
accepted and never used.

A hash subkey address holds the SA in bits 5:1 and the half in bit 0. H is a
128-bit value whose first byte is in bits 127:120, with half 0 holding bits
127:64.

Every lane keeps its own copy of the round keys, and a write reaches all of
them. A write to a round key or hash subkey of a valid SA is REFUSED. A round
key write waits in each lane for a cycle in which that lane reads no key, so
traffic loses no cycle to it. A lane that reads in every cycle gives the write
its next cycle after 1,024 cycles of waiting.

SC table
~~~~~~~~

The SC table holds 16 SCs of four words each. An address holds the SC in bits
5:2 and the word in bits 1:0. SA *s* is slot *s* mod 2 of SC *s* / 2.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - word
     - bits
     - field
   * - 0
     - 63:0
     - SCI, its first byte in bits 63:56
   * - 1
     - 63:32
     - replay window
   * - 1
     - 3
     - replay protect
   * - 1
     - 2
     - cipher, 1 for GCM-AES-256 and 0 for GCM-AES-128
   * - 1
     - 1
     - uplink whose frames the SC matches
   * - 1
     - 0
     - SC valid
   * - 2, 3
     - 2:1
     - AN of slot 0 (word 2) or slot 1 (word 3)
   * - 2, 3
     - 0
     - SA valid

A frame matches an SC when the SC is valid and its SCI and uplink equal the
frame's. An SC that is not valid matches nothing, whatever its SAs. When more
than one valid SC matches, the one with the lowest number is used. The frame is
then bound to the SC's valid SA whose AN equals the frame's AN.

PN state
~~~~~~~~

A PN state address holds the SA in bits 4:0. Bits 32:0 of the word are
``next_pn``. A read returns ``next_pn`` as the frames committed so far have
left it, and shows the commit of every frame whose last beat left ``m_axis``
before the request's first word entered ``ring_in``. A write to the PN word of
a valid SA is REFUSED. The host normally writes 1 before it installs an SA.

SC table rules
~~~~~~~~~~~~~~

Writes to the SC table are checked against the valid bits as they stand when
the write executes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - write
     - outcome
   * - word 0 or 1, both SAs of the SC invalid
     - written
   * - word 0 or 1, either SA valid
     - REFUSED
   * - word 2 or 3, valid 1, slot invalid, other slot not valid with the same
       AN
     - an install, which is written at once, and frames looked up from then
       on can bind to the SA
   * - word 2 or 3, valid 1, slot invalid, other slot valid with the same AN
     - REFUSED
   * - word 2 or 3, valid 1, slot valid
     - REFUSED, the SA must be retired first
   * - word 2 or 3, valid 0, slot valid
     - a retire, after which no frame binds to the SA, and the response is sent
       once every frame looked up before the retire has committed, whatever
       its SA
   * - word 2 or 3, valid 0, slot invalid
     - written, which changes only the AN

Frames commit in frame order once their verdicts are known, and a frame has
committed when its ``next_pn`` update is done.

Counters
~~~~~~~~

The counters are 64 bits wide and wrap. A per-SC counter address holds the SC
in bits 7:4 and the counter in bits 3:0. A per-SA counter address holds the SA
in bits 7:3 and the counter in bits 2:0.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - set
     - counter
     - counts
   * - per SC
     - 0
     - OK frames
   * - per SC
     - 1
     - ICV_FAIL frames
   * - per SC
     - 2
     - LATE frames
   * - per SC
     - 3
     - NO_SA frames that matched the SC
   * - per SC
     - 4
     - octets validated, *n* of OK frames with E = 0
   * - per SC
     - 5
     - octets decrypted, *n* of OK frames with E = 1
   * - per SC
     - 6 to 15
     - unused
   * - per SA
     - 0
     - OK frames
   * - per SA
     - 1
     - ICV_FAIL frames
   * - per SA
     - 2
     - LATE frames
   * - per SA
     - 3
     - octets, *n* of OK frames
   * - per SA
     - 4 to 7
     - unused

Every frame updates counters once, in frame order, when its last beat enters
the output register, up to two frames before it leaves ``m_axis``. A counter
read or write is executed after the updates of every frame whose last beat left
``m_axis`` before the request's first word entered ``ring_in``. A ring write to
a counter is never lost or mixed with an update. The counter then holds the
written value plus the updates ordered after the write. Frames that leave while
the request is carried, and the frames whose last beats wait in the output
register, can fall on either side.

Memory BIST
-----------

A write of 1 to BIST_CONTROL bit 0 starts memory BIST. The write is answered OK
as soon as BIST has started, and the host polls STATUS. BIST goes through these
steps:

1. The ingress takes beats up to the ``tlast`` of the frame in progress, or
   stops at once if no frame is in progress. Then ``s_axis_tready`` stays low.
2. Every frame already taken leaves ``m_axis`` with its verdict, commits and
   updates its counters. This waits for ``m_axis_tready``.
3. Every macro runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1
   w0, down r0) at once, each over its own depth.
4. STATUS shows BIST done, and BIST fail if a bit of BIST_RESULT is set.
5. The table clear zeroes the SC table, PN state and both counter macros, so
   every SC and SA is invalid.
6. ``s_axis_tready`` rises again.

``s_axis_tready`` rises at most 16,384 ``core_clk`` cycles after the last
drained frame has left ``m_axis``. Round keys and hash subkeys hold no usable
values afterwards and must be written again before an SA is installed. The
uplink counters keep their values.

Resets
------

Both resets are asserted asynchronously and released through two-flop
synchronizers. The logic of a domain leaves reset on the second rising edge of
its clock after the pin rises, or on the third if the pin rises inside the
synchronizer's setup window. Both clocks must run while either reset is
asserted. ``ring_clk`` may stop between resets, and the node resumes where it
stopped.

A reset must last at least 200 ns and at least 4 ``ring_clk`` cycles, which is
more than 23 ``core_clk`` cycles. That length lets a core reset reach the ring
domain through its two-flop synchronizer, and a ring reset reach the core domain, so
that both sides of the clock crossing restart in step.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * -
     - ``core_rst_n`` alone
     - ``ring_rst_n`` alone
   * - while asserted
     - ``s_axis_tready``, ``m_axis_tvalid`` and every ``m_axis`` output low.
       ``m_axis_tready`` is ignored.
     - ``ring_out_valid`` and ``ring_out_data`` low. Words on ``ring_in`` are
       neither taken nor forwarded.
   * - lost
     - every frame in flight, and a frame partly sent on ``m_axis`` stops
       without ``tlast``
     - the packet being received or sent, and the response of a request that
       the core is executing (the request itself completes)
   * - cleared
     - every SC and SA invalid, SC table, PN state, counters, uplink counters,
       BIST status and result
     - nothing in the core
   * - kept
     - round keys and hash subkeys, and ring forwarding
     - all tables, counters and traffic
   * - ring requests
     - a request in progress, or one whose last word arrives while
       ``core_rst_n`` is low, is answered CORE_RESET. A request that the core
       completed before the reset is answered either as usual or CORE_RESET.
     - a request in progress gets no response. A request whose last word
       arrived 3 ``ring_clk`` cycles or more before the ring reset is
       executed, and one closer to it may or may not be.
   * - after release
     - the table clear runs, about 260 cycles, and ``s_axis_tready`` rises
       within 300 ``core_clk`` cycles of the release
     - the node is idle and takes the next packet

A first access right after a reset is handled as follows:

- ``s_axis_tvalid`` may be high from the first cycle after ``core_rst_n``
  rises. The beat waits until ``s_axis_tready`` rises and the frame is then
  handled normally.
- A ring packet may start on the first ``ring_clk`` edge after the node leaves
  reset, which is the third rising edge after ``ring_rst_n`` rises (the fourth
  if the release fell inside the setup window). Words before that are ignored.
- A ring request whose last word arrives within 4 ``ring_clk`` cycles of the
  release of ``core_rst_n`` is answered either CORE_RESET or as usual. A later
  one is executed, under the clear rules while the clear runs.
- After a ring reset alone, a request that the core is still executing
  completes first. The next request is then executed and answered as usual.

A key write that a core reset interrupts has either written its whole 64-bit
word or nothing. The registers that drive the macros clear on a clock edge, so
no macro input moves inside its hold window. When both resets are asserted
together, each column of the table above applies to its own domain.

Requests that meet
------------------

This table gives the outcome wherever two requests can meet on one address or
resource. Where it says that the order is free, either order is correct, and a
testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - requests
     - outcome
   * - ring write to a round key, hash subkey or PN word of an SA that frames
       are using
     - cannot meet, because the write is REFUSED while the SA is valid, and a
       retire completes only after the SA's last frame has committed
   * - frame commit and ring write of the same PN word
     - cannot meet, for the same reason
   * - frame commit and ring read of the same PN word
     - the order is free, and the read returns ``next_pn`` before or after
       that commit
   * - lookup of a frame and the commit of an earlier frame of the same SA
     - the later frame sees the commit, however close the two are
   * - ring write to SC word 0 or 1 and frames
     - REFUSED while either SA is valid. Otherwise the frames get NO_SA either
       way, and whether a frame in flight counts against the SC or against its
       uplink's unknown SCI counter is free.
   * - install and frames in flight
     - frames looked up before the install get NO_SA, later ones bind. A
       request that does not wait behind another executes within 10
       ``ring_clk`` cycles of its last word. The order is free for frames that
       arrive while the request is carried.
   * - retire and frames in flight
     - frames bound before the retire keep the SA and complete normally. The
       rest get NO_SA. The response follows the last bound frame's commit. A
       request that does not wait behind another executes within 10
       ``ring_clk`` cycles of its last word. The order is free for frames that
       arrive while the request is carried.
   * - key write and a lane that still holds K0 of that SA from an earlier frame
     - frames bound after the next install use the keys as written
   * - frame counter update and ring access to the same counter
     - the ring access waits until the update is written. The order with
       frames that leave while the request is carried is free.
   * - elastic buffer read and write at one address
     - not visible at the ports. The buffer reads only a word written in an
       earlier cycle, which an assertion in the RTL checks.
   * - memory BIST and traffic
     - the frame in progress completes, then every taken frame drains before
       the March test starts. No frame is cut.
   * - memory BIST and ring requests
     - writes and memory reads are REFUSED until the clear after BIST ends,
       register reads work
   * - two valid SCs with the same SCI and uplink
     - the lower-numbered SC is used
   * - second request while one is in progress
     - BUSY, and the order of the two responses is free
   * - response and forwarded packets
     - the order is free, and no packet is split
   * - core reset and a ring request in progress
     - CORE_RESET, and a write has either landed whole or not at all
   * - ring reset and a request executing in the core
     - the request completes without a response, and the next one waits for
       it

Test mode
---------

With ``test_mode`` high, group *k* of the core logic runs on ``scan_clk``\ *k*
and the ring logic runs on ``scan_clk1``. ``core_clk`` and ``ring_clk`` then
drive nothing, and the reset pins act on the logic directly, without the
synchronizers. ``scan_en`` high shifts the 16 chains from ``scan_in`` to
``scan_out``. The tester drives ``scan_clk0`` to ``scan_clk3`` at 25 MHz with
50% duty and rising edges at 0, 10, 20 and 30 ns. In functional operation
``test_mode`` and ``scan_en`` must be held low, and the scan clocks are
ignored.

Test mode is for scan testing. With the staggered scan clocks a group can take
data that another group launched earlier in the same period, so frames are not
processed as in functional operation and nothing is specified for them. The
ring node keeps the release rule of functional operation: after ``ring_rst_n``
rises it takes a packet from the third rising edge of ``scan_clk1``, because
its own synchronizers still need two edges. In capture mode (``test_mode``
high, ``scan_en`` low) the ring node forwards packets on ``scan_clk1`` as in
functional operation.

Design review
=============

The plan was checked against concrete frames, traffic and budgets before
design work started. Each row gives a case that failed, the fix or the reason
there is none, and the test or run that covers it. Rows whose cover names a
later full pass are still open.

.. list-table::
   :header-rows: 1
   :widths: 34 9 35 22

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - A 92-byte GCM-AES-256 frame whose SC is the 16th table entry waits 16
       SC table reads at the uplinks' combined rate, and its last keystream is
       ready about 18 cycles after its last input beat.
     - serious
     - The 16 SCIs are matched in registers in one cycle, so the SA is known
       about 5 cycles after the SCI. The limit is specified at the combined
       line rate with the egress ready. Pacing ``s_axis_tready`` to the
       keystream was not adopted, because it cuts the rate to about
       2,131 Mb/s and still misses 14 cycles at the full stream rate.
     - test=latency, SC in the last entry
   * - A GHASH loop in Horner form must take a block's last four bytes first.
       A 96-byte frame then has 12 digit cycles after ``tlast`` and a
       latency of 15 to 18 cycles, and a 93-byte frame holds back 5 digits,
       not 4.
     - serious
     - Digits are absorbed in arrival order, each times H x^(32k) from a
       multiplicand register stepped by x^32. At most 5 digits remain at
       ``tlast``.
     - test=latency, every residue of the secure data length, with and
       without SCI
   * - With the replay check at commit, the PN read, window compare and
       verdict code add 2 to 3 cycles after the tag, and a ring PN write in
       that cycle one more, for 14 or 15 cycles.
     - serious
     - The PN word is read and checked at lookup. Commits of earlier frames
       of the SA are forwarded into the frame's copy, and commit only writes
       back. The long-frame budget is 13 cycles.
     - commit-pipeline Murphi model, test=ring, test=latency
   * - A ring write to K5 of the SA that a 1,546-byte frame is using changes
       the keystream of the later blocks while E(K, J0) and H stay, so the tag
       matches and the frame leaves as OK with wrong plaintext.
     - serious
     - Round keys and hash subkeys are written only while the SA is invalid.
       Lookup binds only valid SAs, and a retire completes after the bound
       frames have committed.
     - test=ring, key write to the active SA in mid-frame and retire
       with frames in flight
   * - Memory BIST started while a frame streams overwrites the elastic
       buffer and round keys. The frame leaves with a valid verdict, a commit
       writes over the March pattern, and BIST reports a false failure.
     - serious
     - BIST stops the ingress, waits until egress, commit and statistics are
       idle, refuses table writes, and reruns the table clear afterwards with
       every SA invalid.
     - test=bist, with a planted read fault in each macro
   * - With shift edges at 0, 10, 20 and 30 ns and a lockup latch transparent
       while the launching clock is low, a chain crossing from group 0 to 3
       loses a bit, from 3 to 0 gains one, and from 0 to 2 races. Balancing
       16 chains over unequal groups forces such crossings.
     - serious
     - The scan flops are listed in group order and cut into 16 equal
       chains, so every crossing is from group *k* to *k* + 1, with a latch on
       ``scan_clk``\ *k*. The scan clocks have 50% duty.
     - scan shift simulation, which flushes every chain and checks its
       length, on the stitched placement and on the final netlist
       (make signoff, scan-sim)
   * - Both uplinks at line rate with minimum frames bring a 92-byte stream
       frame every 54.5 cycles, not every 39.5, and GHASH waits for H at each
       frame's SCI.
     - minor
     - The figure is corrected. The register match shortens the wait for H,
       and GHASH takes its input through a 16-digit queue.
     - test=minimum
   * - The uplink bit and a 5-bit SA index leave 2 bits of TUSER for at least
       5 verdicts.
     - minor
     - ``m_axis_tuser`` is 9 bits wide with a 3-bit verdict code.
     - test=verdicts
   * - A ring write that clears a counter between an update's read and its
       write is lost.
     - minor
     - A ring access to a counter waits while an update holds it.
     - test=ring, counter write against its update
   * - A reset asserted just before a clock edge moves a macro's enable or
       address inside its hold window and can corrupt a word that is never
       cleared.
     - minor
     - The registers that drive macro inputs clear on a clock edge, and a
       core reset invalidates every SA.
     - test=core_reset, reset in the cycle of a key write, and
       test=resets
   * - With an empty elastic buffer the pointers are equal, so a collision
       rule on addresses alone is false.
     - minor
     - Port B is enabled only for a word that the registered write pointer
       shows was written in an earlier cycle.
     - RTL assertion at the read, checked in every bench run
   * - The SRAM inputs need 1.05 ns of hold on the data and 0.85 to 0.94 ns
       on the address at the slow corner.
     - minor
     - Macro clocks come early in the skew window and about one delay cell
       is added per input, about 2.9% of the cell area.
     - hold at sign-off in every mode and corner, hold cell area
       (check-physical). Still open: the macro clock pins arrive after the
       registers (run 14: 3.63 ns at the latest SRAM clock pin, the
       registers from 2.47 ns, slow corner), and the ECO stage closes hold
       at the SRAM inputs at both corners with 370 more delay cells
       (runs/12)
   * - Replicated GHASH registers that drive 32 loads still break the fanout
       limit of 8.
     - minor
     - One buffer level is budgeted. The loop closes at about 5.5 ns of
       8.25 ns.
     - fanout and setup at sign-off, slow corner
   * - TopMetal1 is a vertical layer, so it cannot carry the trunk's
       east-west legs.
     - minor
     - The east-west legs run in Metal5. OpenROAD's global router gives
       every net of the clock network one layer range, so the route stage
       routes the design a second time with the clock range on Metal5 to
       TopMetal1 and keeps only the trunk nets' guides from it. Run 32 routed
       1,219 um of the trunk on TopMetal1 and nothing else there. From commit
       e8ffbff the trunk takes in each group's root net as well.
     - layer settings held by the floorplan check in CI, layer rules,
       insertion and skew (check-physical)
   * - A 100 um channel between the lane columns leaves about 250 tracks
       after routing adjustments, too few for lane 1's keystream, counter
       blocks and control.
     - minor
     - The channel is about 200 um wide, and each lane builds its own counter
       blocks from the frame's IV.
     - global routing overflow in the flow's runs
   * - A GCM-AES-256 frame with SCI and SL from 17 to 32 needs J0 and two
       counter blocks. The SA is known at about cycle 16, and with two lanes
       the third block ends 14 cycles later, for a latency of about 20.
     - serious
     - Three lanes are built, and J0 and every data block of a frame with SL
       set are issued together. The block has 13 macros.
     - test=latency
   * - Memory BIST that drops ``s_axis_tready`` at once leaves a frame half
       taken. The drain then waits for a frame that cannot end, or the frame
       is cut.
     - serious
     - The ingress takes beats up to the ``tlast`` of the frame in progress
       and only then stops.
     - test=bist, start at every beat position of a frame
   * - A ring write to a PN word that waits while a frame of its SA is in
       flight never runs under steady traffic on that SA. The plan also had
       ring writes both forwarded into frames and held back from them.
     - serious
     - Writes to a PN word, round key or hash subkey are accepted only while
       the SA is invalid and are otherwise REFUSED at once. Ring writes are
       never forwarded, and commits still are.
     - SA life cycle and commit-pipeline Murphi models, test=ring
   * - A frame with SCI and SL from 1 to 4 has its ICV end at about cycle
       19. GHASH can start only when H arrives, at about cycle 17, and needs
       16 digit cycles, so the last beat leaves about 17 cycles after the
       ICV.
     - serious
     - GHASH takes the frame's first block before H is known and multiplies
       it by H digit by digit as the digits arrive, since A1 H is the sum of
       each digit of H times A1 x^(32k). The first 32 bits of every SA's H
       are kept in flops beside the macro (1,024 flops), and the binding
       decision addresses the macro in its own cycle, so no guess is read.
       This meets 14 cycles whatever SCs share; it costs about 0.10 mm2.
     - test=latency (14 cycles, and its passes of 2, 4 and 16 SCs
       sharing three or four SCI bytes: 14 cycles); data plane unit test with prefix
       sweeps of 1 to 7 shared bytes (14 cycles); GHASH unit test drives H's
       leading digits ahead of H
   * - A retire written in the cycle in which a frame of that SA is looked
       up: the frame binds on the old valid bit, and a retire that waits only
       for frames already past lookup completes while it is in flight.
     - serious
     - The retire also waits for a frame decided in its own cycle.
     - commit-pipeline Murphi model (its counterexample), test=ring
   * - Frame A (PN 2) then frame B (PN 1) of one SA with next PN 2 and a
       window of 1: if A commits in the cycle of B's PN read or the cycle
       after and neither path is forwarded, B is accepted.
     - serious
     - A commit in the cycle of the read and in the cycle after is
       forwarded into the new frame's copy of the PN word.
     - commit-pipeline Murphi model (both traces), test=review
   * - In capture mode the group 0 macros' read data reach memory BIST's
       compare registers in group 1 in the 10 ns between staggered edges,
       less 1.2 ns of uncertainty, after up to 7 ns of clock-to-output:
       setup failed by 2.366 ns in run 17.
     - serious
     - Each SRAM wrapper compares its own macro's read data in a mismatch
       flag in the macro's scan group, and memory BIST gathers the 13 flags
       one cycle later.
     - memory BIST unit test (260 planted faults), test=bist with planted
       faults; capture and shift setup met at sign-off in run 25
   * - The plan's scan groups put 40.4% of the 11,973 scan flops in group 0
       and 37.4% in group 3, so two shift steps each move more than the 35%
       that the package allows.
     - serious
     - Register access, statistics with its counters and memory BIST move
       to group 1, GHASH to group 2.
     - scan chain check on the stitched placement (group shares)
   * - The 1,024 subkey flops of the shared-prefix fix join the lookup in
       group 0, which then holds 4,165 of 11,512 scan flops (36.2%, run 32),
       over the 35% that one shift step may move.
     - serious
     - The ring logic (ring node, the ring side of its bridge and the ring
       reset synchronizer, 375 flops) moves to group 1 on ``scan_clk1``,
       beside the core side of its bridge. Group 0 falls to 32.9% (chains
       stitched on a global placement of 8f7975a with the change).
     - scan chain check on the stitched placement (group shares)
   * - A lane formed ``job_ready`` and its clock gate's enable from the
       synchronized reset, so the first edge after the release timed the
       whole core reset tree into the scheduler (run 32: -1.574 ns) and into
       the enable of every clone of the lane's gate (run 36, routed: 169
       endpoints, up to -0.62 ns).
     - serious
     - A register that the reset clears and the free clock sets marks the
       reset's end, and both take it (commits 8f7975a and dd8a732). A lane
       takes jobs one edge later than before.
     - lane unit test (``job_ready`` low in reset and high after two quiet
       cycles), bench; setup at sign-off in the next full pass
   * - Setup repair strings rebuffer cells in series on a side path, one a
       pass (run 32: ten chains of 4 to 75 cells, the longest with 9.3 ns on
       the reset synchronizer's scan link).
     - serious
     - Every run of four or more linked rebuffer cells is removed after
       each setup repair.
     - chain counts in the stage logs (run 36: none formed), setup at
       sign-off
   * - Weak cells on long nets reach 1 to 3.3 ns of slew at the slow corner
       under the kit's 2.5 ns limit (run 32: 2,398 pins over 1.0 ns; run 36's
       worst routed paths), and cost up to 2.9 ns of delay in one cell.
     - serious
     - Repair holds data slews to 1.0 ns before routing and 1.5 ns in the
       ECO's extracted view.
     - stage reports (run 38: global route -0.04 ns against run 36's -0.19
       ns on the same floorplan), setup at sign-off
   * - Repair of a high-fanout net strings small buffers in series: the
       scan enable reached lane 1's macro data registers through 97
       ``sg13g2_buf_2`` (run 42, about 10 ns), and the GHASH gate's 206
       clones took their enable through six levels of buffers (2.26 ns, run
       42 routed: 75 of 81 setup misses).
     - serious
     - The tree stage removes the scan enable's buffers and builds it, and
       every cloned gate's enable net over the fanout limit, as a balanced
       tree like the resets; the enable trees take sg13g2_buf_8 and
       sg13g2_buf_16, since the clones lie far apart (run 44, routed: a
       leaf sg13g2_buf_2 on 265 fF, -0.61 ns).
     - tree stage log and scan enable depth (run 44: 7 to 11 buffers, GHASH
       enable on two levels), global route (run 44: -0.10 ns against
       -0.21 ns; run 48 with the larger buffers), scan-check coverage
       (run 50: pass, 1,725 enable buffers in four levels), no gate clone
       among run 50's setup misses
   * - The ECO's router takes signals up to TopMetal1 so that it accepts
       the trunk's wires there, and routes the nets that took diodes in its
       antenna repair onto that layer (run 36: 22 signal nets, run 43's
       first round: 13, each with a diode of that round; run 50: 12).
     - moderate
     - The global router routes a net again in an incremental pass only
       when its pins change, so earlier reroutes of such nets kept their
       TopMetal1 guides (trials 58 and 59 did not close it). From commit
       c0c04a6 each ECO round, after its antenna repair, destroys the wire
       of every signal net on TopMetal1, disconnects one load pin for one
       incremental global route in the signal range and connects it again
       for a second, and lets the detailed router (trunk range) follow the
       new guides; antennas that the new routes break are repaired in the
       signal range.
     - trial 61 on run 60's first round (23 nets moved, no router
       violation, no antenna); run 62's ECO rounds (0 left after each
       layer round); check-physical layers (run 60 without the change: 23
       nets; run 62: pass; run 66: no signal net, but one group tree
       clock net that took diodes, which the layer rounds passed over;
       from commit 80f5ced they take clock nets off the trunk too, trial
       67: moved, layers passes; run 71: pass, 27 trunk nets and nothing
       else on TopMetal1)
   * - The tree stage hung SRAM clock buffers on tree nets that already
       drove eight buffers (run 43: fanout 10 and 9 at sign-off).
     - moderate
     - A move passes over a net at the fanout limit.
     - clock net loads after the tree stage (run 46: none over eight,
       run 42: four), electrical fanout at sign-off (run 50: pass)
   * - In the test modes the ring logic and group 1 share scan_clk1 through
       muxes of their own, and the functional balance left the ring about
       1 ns early (run 43: shift skew 1.056 ns, output hold -0.117 ns at
       ring_out_data).
     - serious
     - The ECO's shift round measures the two groups on scan_clk1 and puts
       buffers on the ring mux's scan clock input, one at a time, until
       the means meet.
     - ECO trials on run 43's second round (runs 47 and 49), check-physical
       shift skew (run 50: scan_clk1 2.978 ns and 0.493 ns at the slow
       corner) and the command's output hold (run 50: met in every mode)
   * - An ECO round judges the buffers that its own repair inserts without
       wires, so its setup repair can pass a net that misses once routed:
       run 50's second round split a 9-load net of the input stage with a
       buf_4 whose eight loads took 0.19 pF, and func setup went from -0.11
       to -0.45 ns at sign-off.
     - serious
     - A fourth round sizes cells and swaps pins alone in the extracted
       view of the shift round's database, so every net it judges has its
       wires; a fifth puts a buffer beside each single-size gate that
       drives over 30 fF on a path under 0.1 ns of slack.
     - trial 51 on run 50's ECO database (the command: -0.027 ns on 3
       endpoints, hold met); run 52 at sign-off: -0.049 ns on 2 endpoints
       (run 50: -0.45 ns on 17). Pin swaps leave the round's own session
       optimistic (trials 53 and 54: +0.2 ns read after repair, -0.09 and
       -0.23 ns once rerouted). Run 52's two misses lay behind one xnor2_1
       of lane 1's AES round driving 50.8 fF, a gate that the kit has in
       one size only; a fifth round (ffd6d6c) buffers such gates on paths
       under 0.1 ns of slack. Trial 57 on run 52's ECO database (the
       command: setup +0.056 ns, hold +0.030 ns, electrical 28 of 28); run
       60 from a clean checkout at sign-off: +0.004 ns, hold +0.047 ns;
       run 66: +0.091 ns, hold +0.049 ns; run 71: +0.011 ns, hold +0.055 ns;
       run 72: -0.493 ns on 11 scheduler endpoints after the fifth round
       (its sizing read +0.035 ns in its own view); run 74 with the
       tuning round of 65113f0 (useful skew and earlier launch inside the
       clock window): +0.012
       ns, hold +0.051 ns; run 75, a clean build of a057aa8 with every
       stage on twelve threads and the tuning round's second
       pass: +0.059 ns, hold +0.050 ns
   * - An SRAM output drives at most 64 fF, and a round's rerouting moves
       such a net's wires after the last round that repairs limits (run 50:
       lane 0's round-key A_DOUT[5] from 44.5 to 57.7 fF of wire, 65.86 fF
       with its loads at sign-off).
     - moderate
     - Each functional and setup round of the ECO buffers every macro
       output whose load exceeds 80% of its Liberty limit in the extracted
       view (commit 875b62e).
     - run 52: 99, 10 and 8 outputs buffered in rounds 1, 2 and 4;
       electrical at sign-off passes at every corner
   * - In the test modes each group's scan clock passes the balance buffers
       that the tree stage puts after the group's mux to line the groups up
       in func, although the scan clocks' edges stand 10 ns apart and need
       no balance between groups: run 60's scan_clk1 reached five registers
       of lane 0 at 3.016 ns at the slow corner, over the 3.0 ns limit,
       while func reached them at 2.746 ns.
     - moderate
     - From commit 2dd51e7 the balance buffers go on the mux's functional
       input (A0). Run 66 showed that the scan leg itself is the cause:
       from its pin on the south edge to group 1's mux it arrives 0.29 ns
       after the trunk, its last 0.77 mm on Metal2 to Metal5. From commit
       80f5ced each scan clock's leg is routed as a trunk on Metal5 and
       TopMetal1.
     - trial 63 at the tree stage (scan_clk1 2.777 to 2.599 ns, func
       unchanged); run 66 from a clean checkout with 2dd51e7:
       check-physical insertion.shift.scan_clk1.slow 3.065 ns on 78
       registers (miss); trial 68: the leg 0.25 ns earlier at global
       route, 2.848 ns against 3.074 ns routed before the ECO; run 71
       with 80f5ced: scan_clk1 2.896 ns (pass), and the lag of scan_clk0,
       scan_clk1 and scan_clk3 behind core_clk at their registers -0.02
       to -0.07 ns, but scan_clk2, whose pin lies about 2.4 mm from its
       mux, +0.37 ns: 3.123 ns on 1,732 registers of group 2 (miss, row
       scan_clk2_shift_insertion)
   * - The ECO's leaf balance raised every early leaf towards the latest
       sink it measured, and counted an SRAM clock's own delay buffers
       apart from those put ahead of the register leaf that it hangs on:
       in run 70 the first round made u_hash_keys' clock the latest sink,
       the second raised 1,331 leaves towards it, and func insertion read
       3.431 ns and skew 1.068 ns on the third round's database.
     - serious
     - From commit 54fa4b3 each round balances towards the latest register
       or the insertion target of 2.9 ns, whichever is earlier, and an
       SRAM clock's count allows for its leaf's buffers, which may not take
       the SRAM clock past that reference.
     - run 71 (54fa4b3 on run 70's routed database): second round 0 leaves
       buffered, registers 2.333 to 2.926 ns; check-physical func insertion
       2.920 ns, skew 0.574 ns at the slow corner (pass); run 72: 3.107
       ns and 0.742 ns behind one leaf 0.4 ns of wire from its parent
       (miss); run 74, whose tuning round gives that leaf a repeater and
       keeps every register it delays or takes earlier inside the window
       from the latest sink less 0.6 ns to the earliest plus 0.6 ns:
       2.933 ns and 0.568 ns (pass), scan_clk3's skew 0.521 ns (pass);
       run 75: 2.947 ns and 0.577 ns (pass), scan_clk3's skew 0.517 ns
       (pass)

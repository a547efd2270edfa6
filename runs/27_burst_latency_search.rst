Burst latency search on 75d517e
===============================

Cause
-----

The burst figures of 9ff810d came from bench run test=latency_bursts on 5ea89e3, seeds 1 to 12, with
two SAs (one GCM-AES-256 SC and one GCM-AES-128 SC) and every SL frame padded to 60 bytes, so no
frame's last beat held only the ICV's last byte, and few frames ended just below a band's top. Two
cases outside that search exceed the stated figures:

- 16-byte bucket: a 49-byte GCM-AES-256 frame (SL 5, with SCI, not padded) after a 61-byte frame of
  another SA, its seven beats taken at cycles 55, 59, 63, 67, 70, 74 and 75, gives 16 cycles against the
  stated 15;
- whole frames: a 995-byte GCM-AES-256 frame one wire time after frames of 1,450 and 1,200 bytes on
  both uplinks gives 76 cycles against the stated 75 below 1,000 stream bytes.

Fix
---

Commit 75d517e makes test=latency_bursts check every frame against the figure stated for its input
and adds both cases as directed frames with explicit beat times. The random frames now spread over ten
SAs of five SCs, half unpadded, a quarter of them 1 to 24 bytes below a band's top. A new run,
test=latency_bursts_sweep, sends every measured frame shape after a random history, in shards, and
tests/burst_search.sh (make burst-search) runs 1,000 seeds and 28 shards and keeps the worst of each
figure. test=latency_bursts_14 checks the same frames against 14 cycles and fails, as the listed miss.

With the old figures (15, 15 and 75 cycles) put back into the bench, seed 1 fails on the directed
frames first::

    ERROR at 275647.410 ns, core cycle 32391, ring cycle 5513: frame 2 (SA 0, n 5, 49 bytes, OK): verdict latency 16 cycles, limit 15
    ERROR at 311661.730 ns, core cycle 36623, ring cycle 6233: frame 11 (SA 1, n 951, 995 bytes, OK): verdict latency 76 cycles, limit 75

With the corrected figures, ``make burst-search`` on a clean clone of 75d517e, 13 jobs::

    FIGURE burst_latency_cycles_allowance_16 16
    FIGURE burst_latency_cycles_allowance_32 16
    FIGURE burst_latency_cycles_allowance_64 23
    FIGURE burst_latency_cycles_whole_frames_below_1000 76
    FIGURE burst_latency_cycles_whole_frames_below_1400 92
    FIGURE burst_latency_cycles_whole_frames_below_200 42
    FIGURE burst_latency_cycles_whole_frames_below_600 58
    FIGURE burst_latency_cycles_whole_frames_up_to_1546 98
    burst search: 1028 runs (1000 seeds, 28 shards), 0 failed

The 1,028 runs sent 4,255,300 frames. Each figure is reached in most runs: 16 cycles with 32 bytes
of allowance in 904 runs, 23 cycles with 64 bytes in 811, and the whole-frame figures in 897 to 1,024
runs. Every seed starts with the directed frames, so the 16-byte bucket's 16 cycles and the 76 cycles
below 1,000 bytes come up in every seed; the sweep's shards, which send no directed frames, reach
both as well. A further 1,500 seeds (1,001 to 2,500) of test=latency_bursts, run with the same build
of 75d517e, all passed and gave the same eight figures.

Directed frames of seed 1::

    bucket case, SA 0, n 5: 49 bytes, beats at 55 59 63 67 70 74 75, latency 16
    idle case, SA 0, n 5: latency 15
    idle case, SA 4, n 5: latency 16
    whole frame case, SA 1, n 951: 995 bytes, 125 beats from cycle 1269 to 1500, latency 76

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - input
     - 9ff810d (5ea89e3, 12 seeds)
     - 75d517e (1,028 runs)
   * - token bucket, 16 bytes
     - 15
     - 16
   * - token bucket, 32 bytes
     - 15
     - 16
   * - token bucket, 64 bytes
     - 23
     - 23
   * - whole frames below 200 bytes
     - 42
     - 42
   * - whole frames below 600 bytes
     - 58
     - 58
   * - whole frames below 1,000 bytes
     - 75
     - 76
   * - whole frames below 1,400 bytes
     - 92
     - 92
   * - whole frames up to 1,546 bytes
     - 98
     - 98

Not checked
-----------

The figures are the worst that this search found, not bounds derived from the design's timing. The
sweep's measured frames are all encrypted, and its bucket part stops at 160 bytes of secure data;
longer and integrity-only frames come only from the random seeds. Frames with empty beats, and an
egress that holds ``m_axis_tready`` low, are not part of the input that the figures describe. No
layout was rebuilt, since no RTL changed.

Runs 76 and 77, a repeatable layout
==================================

Cause
-----

A clean ``make gds`` of acb9f96 on a machine with eight hardware threads was reported to build another
layout than run 75's and to fail the record check (excepted_endpoints 26,226 against 26,222) and the
rebuilt check (0 of 7). The flow asked OpenROAD for twelve threads, and OpenROAD lowers a count above
the machine's hardware threads to that number without failing (ORD-0030 prints the count it uses), so
every stage ran on eight while its stamp said twelve.

On this machine (15 processors), in acb9f96's checkout, ``make FLOW_THREADS=16 FLOW_TAG=t16 scan``
(09:57 to 09:58) ran synthesis and scan replacement with exit status 0; the scan replacement log says
``[INFO ORD-0030] Using 15 thread(s).`` and the stage's stamp holds sixteen.
``scripts/threads/check_threads.sh 16`` on that log fails: ``ran on 15 thread(s), not 16``. The same
make command in cbab032's checkout stops at the first stamp: ``tool_threads: OpenROAD runs on 15
threads here, not on the 16 that the layout is built and recorded on``.

Fix, first part
---------------

Commit cbab032 (with d067cd6): the layout stages run on eight threads, a count that a machine of eight
hardware threads gives; each stamp asks OpenROAD for the count it gives and stops the build where that
is fewer, and holds the count; each stage fails where its log shows a session on another count; the
own check check-threads reads the layout stages' logs, and check-threads-faults runs both scripts on
the cases in tests/cases/threads.

Run 76
------

``make gds`` of cbab032 in a clean clone with an empty build folder, from 09:57. Stage ends: synthesis
09:58, scan replacement 09:58, floorplan 09:58, global placement 10:02, detailed placement 10:04, scan
stitching 10:06, tree 10:13, global route 10:24 (wns -0.13 ns, tns -0.37 ns), detailed route 11:16
(18 iterations, no violation, 7,975,197 um of wire, 43 min 35 s). The first ECO round printed its
leaves at 12:02::

    eco1 clock leaves: 1573, registers from 1.882 to 3.112 ns

against 1.889 to 3.117 ns in the report's build of acb9f96 on eight threads of an eight-thread machine.
Both ran the same scripts on eight threads, so the count alone did not make the layout repeat. Run 76
was stopped at 12:26 in its first ECO round, once the repeats below had shown why.

Repeats
-------

Each repeat ran a stage's script on run 76's own input database, on eight threads, beside run 76 or
after it, and compared the written database with run 76's byte for byte (``cmp``).

==========================  =====================================================  ===============
stage                       session                                                database
==========================  =====================================================  ===============
synthesis to floorplan      a second make in another build folder (run 76's rep)   same
global placement            a second make (rep)                                    same
global placement            held to processors 0-7 (taskset)                       same
global placement            glibc's FMA and AVX2 routines masked (GLIBC_TUNABLES)  same
detailed placement          a second make (rep)                                    same
detailed placement          held to processors 0-7                                 same
scan stitching              a second make (rep), from the same placed database     differs
scan stitching, name order  two sessions of the fixed script                       same as each other
clock tree                  two more sessions on all processors, one with          same
                            OMP_NUM_THREADS=8
clock tree                  shown 8 processors by the preloaded library            same
clock tree                  held to processors 0-7, two sessions, one with         differs (the two
                            OMP_NUM_THREADS=8                                      same as each other)
clock tree                  held to processors 7-14                                same as 0-7
clock tree                  held to 0-7 and shown 8 processors                     differs from both
global route                held to processors 0-7                                 same
==========================  =====================================================  ===============

Scan stitching freed its spare tie cells in the order of their nets' Tcl handles, which hold memory
addresses, so the order, and with it the way the database reuses freed slots and the legalizer's
result, changed from one session to the next (264 bytes of the database differ: instance locations).
The clock tree stage is repeatable in one setting, and gives one database on all 15 processors, another
when held to eight (whichever eight), and a third when also shown eight as the machine's processor
count, as a machine with eight hardware threads shows it. Which of its steps reads the processor count
was not found. glibc's maths routines give other last bits with FMA and AVX2 masked (a hash of eight
million results of exp, log, sin and pow differs), but global placement wrote the same database with
them masked; the later stages were not tried so.

Fix, second part
----------------

Commit 5c078f4:

- flow/scan_chains.tcl frees the tie cells in the order of their nets' names;
- every layout stage runs on FLOW_CPUS, a taskset list of exactly FLOW_THREADS processors, and sees
  FLOW_THREADS as the machine's processor count through scripts/threads/processors.c, built by make
  and preloaded; scan stitching likewise on SCAN_CPUS and SCAN_THREADS, and the views on the layout
  stages' count and processors;
- runs/layout_digests.txt holds the SHA-256 of each layout stage's output as the recorded layout's build
  wrote it; a stage whose output differs or has no digest fails with a plain message, unless
  NEW_LAYOUT=1; check-layout-digests (own check) and check-layout-digests-faults (CI) go with it.

Run 77
------

Two clean builds of 5c078f4 side by side, each in a clone of its own with an empty build folder and
``make NEW_LAYOUT=1 gds``, from 12:38: run 77a on processors 0-7 (stitching on 0-3), run 77b on
processors 7-14 (stitching on 11-14).

Stage ends (database times, 77a / 77b): synthesis 12:39:18 / 12:39:18, scan replacement 12:39:26 /
12:39:26, floorplan 12:40:07 / 12:40:07, global placement 12:44:21 / 12:44:20, detailed placement
12:47:06 / 12:47:02, scan stitching 12:48:59 / 12:48:52, tree 12:57:10 / 12:57:05, global route 13:09:33 /
13:09:20 (no overflow; wns -0.13 ns, tns -0.37 ns in the flow's estimate). Every output from synthesis to the global route is the same file in both builds (``cmp``), and
the same as run 76's up to detailed placement; from scan stitching on they differ from run 76's, whose
stitching order and processors differed. Each stage's log shows every session on its pinned count with
the library loaded (check_threads PASS in make's output). runs/layout_digests.txt was written from run
77a's build folder by ``scripts/layout/digest.sh write`` at 13:11 and checked against run 77b's (eight
of eight PASS); checked against run 76's stitched database it fails with its plain message.

CI (``.ci/run`` on a clean clone of 08a551f, empty HOME, THREADS=6, beside both builds, 13:11 to 14:24)
passed; its flow through global placement wrote the four recorded files of those stages again
(layout_digest PASS for each).

Detailed route (19 iterations, no violation, 7,975,226 um of wire; 1 h 17 min on eight threads of run
77a beside run 77b and CI) ended at 14:38:18 in 77a and 14:32:25 in 77b, and the two routed databases
are the same file. The digest file was renewed at 14:40 through detailed routing (nine files, each
checked against run 77b's: nine PASS). Both builds' first ECO round printed the same clock
leaves (``eco1 clock leaves: 1573, registers from 1.881 to 3.122 ns``, at 14:55), and both were still
rerouting in that round at 15:35, when this record was written; the ECO, the tuning round, the final database, the views, the record and ``make signoff`` on
run 77 have not run.


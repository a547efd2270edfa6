# macsec_ingress

The MACsec ingress engine of an automotive zonal Ethernet switch. One engine serves both 1000BASE-T1 uplinks: it
validates and decrypts IEEE 802.1AE frames (GCM-AES-128 and GCM-AES-256, 32-bit packet numbers) between two 64-bit
AXI4-Stream ports and puts the verdict in TUSER on the last beat. Keys, subkeys and tables are loaded over a
daisy-chained 16-bit register ring. The block is built flat in IHP SG13G2 at 117.5 MHz, with three AES lanes,
a 32-bit-per-cycle GHASH unit, 13 SRAM macros and staggered-clock full scan.

The block is not signed off. The recorded figures (runs/signoff.csv) and the committed views (views/)
are those of run 75 (runs/28), and the rows below give its figures, but the committed flow does not
rebuild that layout. Since 5c078f4 the flow stitches the scan chains in name order and runs every
layout stage on eight threads, on a list of eight processors, shown eight as the machine's processor
count, so it makes a new layout from scan stitching on (runs/29). runs/layout_digests.txt records that
layout's stages as far as run 77, two clean builds of 5c078f4 side by side that wrote the same files,
had built them when the file was last renewed: through detailed routing. A build therefore stops with
a plain message at the first stage without a digest, the ECO's first round, unless NEW_LAYOUT=1 (see
the flow's threads, below); the record and the views are renewed from run 77 once it has passed the
ECO and the tuning round and is signed off.

On run 75, `signoff run --record` over the layout and timing checks (lock, size,
placement, macros, grid, routing, antenna, power, ir, corners, parasitics, slack, clocks, electrical,
sdc, constrained, exceptions, goals) passed all of them but goals, open on the die area (row
macsec_ingress:goals): slack passes in every mode and corner (func setup +0.059 ns at the slow corner,
hold +0.050 ns). Structure, crossings, equiv, gatesim (24 of 24) and LVS (13 of 13) pass on it too. DRC,
rtl, the bench and the rest of the command were not run on run 75's layout; their figures below are
those of run 74, the layout before it, and are marked so. Of our own checks, scan-check, scan-sim,
check-scan-enable, gate-reset, views-check and gate-bist pass on run 75, and check-physical passes every
item but scan_clk2's shift insertion (3.098 ns on 69 registers of group 2, row scan_clk2_shift_insertion
in signoff/pending); check-scan-ir and the fault cases were not run on it.
Release 1.0 (run 50, below) is not signed off either.

![Routed layout of run 75: macros, cells by unit, clock trunk and group trees](runs/layout.png)

## Targets and results

Each row names its commit and run. Rows of run 75 (runs/28) come from the sign-off command's layout
and timing checks (the modes func, capture and shift, the slow, typical and fast corners, extracted
parasitics, 5% OCV) and our own checks, run on its build folder. Rows of run 74 (runs/26) were not run
on run 75's layout: the bench, coverage and mutants judge the RTL and bench, which are the same at
a057aa8; rtl, DRC and check-scan-ir judged run 74's layout, the one before.

| target | specification | measured | commit, run |
|---|---|---|---|
| GCM-AES-256 throughput, maximum frames | at least 2,150 Mb/s | 3,244.1 Mb/s | edfba30, run 74, signoff bench (aes256_mbps) |
| verdict latency after the ICV's last beat | at most 14 cycles, input paced as the Interface specification (Latency and rate) states | 14 cycles, also with 2, 4 and 16 SCs of one uplink sharing 3 or 4 SCI bytes. Missed for bursts, which the pacing excludes. Worst found by a search of good frames of both ciphers, with and without SCI, up to the maximum frame, in random order, with directed frames; not proven bounds: a 2 Gb/s token bucket of 16 or 32 bytes of allowance 16 cycles, of 64 bytes 23 cycles; whole frames at the full stream rate one wire time apart 42 cycles below 200 stream bytes, 58 below 600, 76 below 1,000, 92 below 1,400 and 98 up to 1,546 (row latency_input_bursts) | edfba30, run 74, signoff bench (test=latency, test=latency_shared); bursts: make burst-search on 75d517e (1,000 seeds of test=latency_bursts, 28 shards of test=latency_bursts_sweep) |
| bench runs, RTL and both netlists | all pass | 20 of 20 items; gatesim 24 of 24 | edfba30, run 74, signoff bench; a057aa8, run 75, signoff gatesim |
| coverage | 90% of lines and branches | pass (9 of 9 items) | edfba30, run 74 |
| mutants caught | 26 of 30, 14 of 20 in control | pass (28 of 30, 19 of 20), survivors 12, 13 and 102 (row mutant_survivors) | edfba30, run 74, signoff mutants |
| equivalence, RTL rules, structure, crossings | pass | pass (equiv 6 of 6, structure 7 of 7, crossings 12 of 12; rtl 7 of 7 in run 74) | a057aa8, run 75; rtl: edfba30, run 74 |
| clock | 117.5 MHz (8.51 ns) | met: func setup +0.059 ns at the slow corner, slack 57 of 57 in every mode and corner | a057aa8, run 75, signoff slack |
| hold, recovery | closed in every mode and corner | met in every mode at every corner (worst +0.050 ns); recovery and removal met | a057aa8, run 75, signoff slack |
| insertion delay, skew | at most 3.0 ns, 0.6 ns | func: 2.947 ns and 0.577 ns at the slow corner, 1.521 ns and 0.418 ns at the fast corner; shift skew 0.473, 0.447, 0.324 and 0.517 ns in groups 0 to 3; shift insertion scan_clk0 2.624 ns, scan_clk1 2.306 ns, scan_clk3 2.822 ns; scan_clk2 misses, 3.098 ns on 69 registers of group 2 (row scan_clk2_shift_insertion) | a057aa8, run 75, check-physical |
| clock pin slew, port skew | within Liberty's limits and 150 ps at typical | pass in every mode and corner (signoff clocks 36 of 36; check-physical slowest clock pin 0.901 ns at the slow corner, tightest u_eb_lo B_CLK 0.320 ns against 0.380 ns at the fast corner) | a057aa8, run 75, signoff clocks, check-physical |
| scan_en port budget | 40% of the 40 ns scan period (16 ns) | 4.000 ns at worst to 12,206 scan enable pins, slow corner | a057aa8, run 75, check-scan-enable |
| hold cells | under 8% of cell area | 1.13% (1,239 cells, 20,180 um2) | a057aa8, run 75, check-physical |
| cells | about 33,000 (estimate) | 75,147 cells synthesized; 1.794 mm2 of cells placed (doc/plan.rst, size by unit) | a057aa8, run 75, signoff size and check-physical |
| outline | 5,745,000 to 5,803,600 um2, 1.295 to 1.305 wide to high | die 2801.28 x 2154.60 um (6,035,638 um2, 1.3001) at 52% starting utilization, over the window derived at the RTL freeze (row macsec_ingress:goals); die_area_um2 fails, die_aspect passes (run 75's goals check, without the bench, could not read the three bench goals; run 74: goals 5 of 6) | a057aa8, run 75, signoff goals; edfba30, run 74 |
| utilization | 52% at the start | 52.0% at the floorplan, 59.5% final | a057aa8, run 75, check-physical |
| macros | 11 planned, 13 with three lanes | 13, legal, supplies reached (macros 19 of 19, grid 7 of 7) | a057aa8, run 75, signoff macros and grid |
| scan chains | 16, within 2%, flushed | 16 of 727 to 728 flops, all flushed on the final netlist, each named; group shares 33.1%, 18.3%, 28.9% and 19.7%; scan-check passes its seven rules | a057aa8, run 75, scan-check and scan-sim |
| memory BIST, reset | every macro; no unknown control output | pass, pass; each macro named (13 of 13) | a057aa8, run 75, gate-bist and gate-reset |
| power, static IR drop | measured; at most 1.6% | power 205.07 mW over the functional workload at the typical corner; static IR drop 0.57% (VDD, 6.8 mV) and 0.54% (VSS), ir 2 of 2 | a057aa8, run 75, signoff power and ir |
| scan shift IR drop | at most 2% at 1.25 times | pass: VDD 0.38%, VSS 0.29% of 1.32 V at 1.25 times (fast corner) | edfba30, run 74, check-scan-ir |
| routing, antenna | no violation, layers Metal1 to Metal5 and the trunk on TopMetal1 | routing 6 of 6 (no router violation, 8.02 m of wire), antenna pass; check-physical layers passes (33 trunk nets, 17 of them on TopMetal1; nothing else above Metal5) | a057aa8, run 75, signoff routing and antenna, check-physical |
| electrical | within Liberty and SDC limits | every slew, capacitance and fanout item passes at every corner (28 of 28) | a057aa8, run 75, signoff electrical |
| DRC, LVS | clean | DRC pass (3 of 3, the kit's main and extra rules; density not checked; 4,277 s; run 74) and LVS pass (13 of 13; run 75) | edfba30, run 74, signoff drc; a057aa8, run 75, signoff lvs |
| supply taps | four per rail on TopMetal2 | four per rail, two north and two south; every ring and strap a supply pin in the LEF | a057aa8, run 75, check-physical; edfba30, run 74, views |
| hand-off views | built by make, rebuilt check | run 75's views, committed with its record: rebuilt 7 of 7 | run 75, signoff rebuilt (--only rebuilt) |

Open items are listed in signoff/pending and in the design review table (doc/design_review.rst). The
largest are the outline and
scan_clk2's shift insertion (its pin lies about 2.4 mm from group 2's mux). The shared-prefix fix adds
about 0.10 mm2 of cells, so the core sized at the specification's 52% starting utilization gives a die
of 2801.28 x 2154.60 um (6,035,638 um2) in runs 74 and 75, over the locked window of 5,745,000 to 5,803,600 um2 that was
derived from the frozen RTL: the goals check fails until one of the two is restated (row
macsec_ingress:goals).

## Release 1.0

Release 1.0 is commit 36ee421. Its layout is run 50, `make signoff` of dad6fca from a clean checkout
with an empty build folder on fourteen threads (runs/19). 36ee421 differs from dad6fca only in views/,
which holds the views that run 50 built (78ece25), and in signoff/pending, which lost the rebuilt row,
so every flow input of the release is dad6fca's.

**The block is not signed off.** The release bars were run on run 50's build folder from 36ee421
(`signoff run signoff/macsec_ingress.toml --release`, eight threads, 07:11 to 07:57). Their verdict is
SIGNOFF FAIL, with 27 checks passed and only listed misses failed:

| check | release 1.0 (run 50) | why |
|---|---|---|
| slack | func setup -0.45 ns at the slow corner, 17 of 24,510 endpoints; hold met everywhere | the ECO's second round buffered a 9-load net that it judged without wires; 24bc52e adds a sizing round (trial 51: -0.027 ns on 3 endpoints), not in the release |
| electrical | within Liberty and SDC limits | every slew, capacitance and fanout item passes at every corner (28 of 28) | de375cb, run 66, signoff electrical |
| goals | die 6,013,693 um2 against at most 5,803,600 um2 | the locked window predates the 14-cycle latency fix (row macsec_ingress:goals) |
| record | no row in runs/signoff.csv | figures are recorded once the layout passes (from run 66 on, runs/signoff.csv) |

Every other check passes, among them bench (20 of 20), gatesim (24 of 24), coverage, equivalence,
mutants, crossings, clocks, constraints, power, IR drop, antenna, routing, macros, LVS (13 of 13), DRC
(3 of 3; the release runs the kit's main decks and leaves out its extra rules and density) and
the rebuilt check of the committed views (7 of 7). A first attempt of the release bars, on four threads
beside make signoff's own command, also failed rtl (1,909 registers' next states after an hour, from a
second reading of the RTL); the second attempt passed rtl (7 of 7) as make signoff's command and a
separate `--only rtl` run did on the same files. Its cause was not found; it came only under that load. Of our own checks, scan-check, scan-sim (16 chains,
each named), gate-bist (13 macros, each named), gate-reset and check-scan-ir pass, and check-physical
fails its layer rule alone (12 signal nets on TopMetal1); every fault harness catches its cases except
gate-reset-faults, whose ring_out_valid case stopped at the ECO's hold cell in front of the port (fixed
in 52799cb, 2 of 2 on run 50's netlist).

To rebuild the release:

    git clone <repository> macsec && cd macsec && git checkout 36ee421
    mkdir -p /var/cache/macsec-build && ln -s /var/cache/macsec-build build
    THREADS=14 make signoff      # about five hours: layout, views, the command and the own checks
    signoff run signoff/macsec_ingress.toml --release --out build/signoff-release -j 8

Results repeat exactly only at the same thread count. Later commits (24bc52e, the ECO's sizing round)
change the layout and are not part of release 1.0.

## RTL freeze

The RTL was frozen at commit adf05bd. Since then an RTL change needs a reason from a report, a review
finding or a failing test, named in its commit message. The changes so far:

| commit | change | reason |
|---|---|---|
| d20ec9f | each SRAM wrapper compares its own macro's BIST read data | the group 0 macros' read data missed capture setup by 2.366 ns into the compare registers of group 1 (run 17) |
| 77970d1 | GHASH multiplies the first block by H digit by digit, the first 32 bits of every H in flops; the ring node queues its BUSY answers | test=latency_shared failed at 17 cycles against 14; a third ring request taken while busy got no answer (new unit test: 420 lost answers) |
| 037e0a1 | the register access registers the command's address decode and starts the command a cycle after its capture | run 25's worst setup path, -1.60 ns at sign-off, ran from the capture registers through the decode and the acceptance in one cycle |
| 8f7975a | a lane's job_ready comes from a register that the reset clears and the free clock sets, one edge after the release | run 32's worst setup path, -1.574 ns at sign-off, ran from the core reset synchronizer through the whole reset tree and job_ready into the scheduler |
| e8ffbff | the ring logic shifts with scan group 1 (its clock mux takes scan_clk1) | scan-check on run 32: group 0 held 36.2% of the scan flops, over the specification's 35%; with the ring in group 1 the stitched chains give 32.9%, 18.3%, 28.9% and 20.0% |
| dd8a732 | the lane's clock gate opens while the reset-end register is low, during reset and at the first edge after it | in run 36's routed database the gate's 169 clone enables of lanes 1 and 2 timed the core reset tree and missed setup by up to 0.62 ns |
| 67521b2 | the ingress port counts its ready as busy, so the BIST sequencer never sees the data plane idle at the edge that takes a beat; a beat with tkeep zero is dropped, and an empty tlast beat closes the frame on the beat before it | bench run bist: a frame taken at the edge after a BIST start was overwritten by the March test; bench run stalls: an empty beat was taken as eight bytes (59-byte frame left as 35 bytes, ICV_FAIL) |
| e7e1b8f | a write to an SC's word 0 or 1 redoes that SC's registered SCI part-matches against the written state | bench run review: a frame whose SCI halves straddled a write of another SC's SCI matched that SC by a value it never held and left NO_SA |
| 22d7054 | the ring node takes core_alive in one register and checks a core reset one ring cycle after capture; the key write fields (key_wr, cmd_addr, cmd_wdata) have no asynchronous reset | formal check ring_core_reset: with each flop free to sample the falling core_alive early or late, a request was answered OK without data and later requests went unanswered |
| 42dd5c6, e86a301 | a round key write waits in each lane for a cycle without a key read, key_wr is held until every lane has written, and the lane's write has an address register of its own | bench run latency: frames took 15 cycles while round keys were written; formal check key_write_lane: a core reset at a write's edge could write a mixture of read and write addresses |
| 3716ea9 | the hash subkey macro's write address and data load from the host fields alone | formal check key_write_hash, as for the lanes |

The outline is a goal on
die_area_um2 (5,745,000 to 5,803,600 um2; 5,803,536 um2 as built) and on the aspect ratio (1.295 to 1.305;
1.2998 as built), as derived in doc/plan.rst.

## Contents

| folder | what |
|---|---|
| rtl/ | Verilog RTL, one module per file; macros, clock gates, clock muxes and synchronizers behind wrappers |
| tb/ | self-checking top-level testbench (twelve runs) |
| tests/ | unit tests (tests/unit), scan shift simulation (tests/scan), the formal checks of the ring node and of key writes across a core reset (tests/formal), test inputs (tests/cases), known-answer vectors typed from the standards (tests/fixtures) |
| model/ | reference model in Python and the two Murphi models (model/murphi) |
| constraints/ | SDC by mode: func, capture, shift |
| flow/ | the Tcl flow: synthesis, scan, floorplan and power grid, placement, clock tree, routing, ECO and its tuning round, GDS |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | plan (the specification), interface, design review, integration notes |
| views/ | hand-off views of the latest full run (LEF, Liberty at three corners, SDC by mode), generated by make views and copied by make views-commit |
| runs/ | table of runs, run records, layout picture, the record of figures (signoff.csv) and of the layout stages' outputs (layout_digests.txt) |

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which judges every result; its verdict
SIGNOFF PASS is the only sign-off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout with its Python module and numpy (`$PYTHON_EXE`), SymbiYosys with yosys-smtbmc and Yices, Python 3, ImageMagick (for the layout picture only),
gcc and util-linux's taskset (for the layout stages' processor count) and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.
`make model` also needs Debian's `rumur`, which it installs.

## Use

    make ci          # the checks of every landing; .ci/run calls this
    make bench       # signoff: lock, design and the twelve bench runs
    make bursts      # bench run test=latency_bursts against the stated burst figures
    make burst-search   # 1,000 seeds of it and the 28 shards of test=latency_bursts_sweep (SEEDS, SHARDS)
    make mutants     # signoff: mutants
    make model-check # reference model against the known answers
    make model       # the Murphi models (outside CI, about two minutes)
    make prove prove-faults  # formal checks (BUSY queue bound, core reset answers, key writes across a core reset) and their fault cases
    make units       # unit tests of the lanes, GHASH, data plane and control plane
    make scan-chains scan-check  # stitch the chains on the placement and check them
    make place       # synthesis, scan replacement, floorplan, power grid, placement
    make tune        # the tuning round on the ECO's database, in two passes
    make gds         # then scan stitching, clock tree, routing, ECO, tuning round, final database and GDS
    make signoff     # the layout as far as it is out of date, then the sign-off command beside our own checks
    make ci-flow     # the flow through global placement with its checks
    make early       # signoff --early on the placed database
    make views       # hand-off views and their reports from the final database
    make views-check views-check-faults  # the views against the netlist, and their fault cases
    make views-commit   # copy the built LEF, Liberty and SDC into views/
    make layout-picture # runs/layout.png from the final database
    make NEW_LAYOUT=1 gds   # build a new layout past stages whose outputs differ from runs/layout_digests.txt
    make layout-digests LAYOUT_RUN="run N, ..."  # renew runs/layout_digests.txt from the build folder
    make check-threads check-layout-digests  # the layout stages' thread counts and digests as they stand

The flow's layout stages, from scan replacement to the tuning round, run on eight threads whatever
THREADS says (FLOW_THREADS in mk/flow.mk; scan stitching on four, SCAN_THREADS), held to a list of
exactly that many processors (FLOW_CPUS, default 0-7; SCAN_CPUS, default 0-3) and shown that count as
the machine's processor count by a small library that make builds and preloads
(scripts/threads/processors.c). Placement, routing and repair make another layout on another thread
count, and the clock tree stage also on another count of processors with the same thread count
(runs/29), so a layout and its recorded figures repeat only with all three pinned. A build therefore
needs a machine with at least eight hardware threads: each stage's stamp first checks the processor
list and asks OpenROAD for the count it gives (scripts/threads/tool_threads.sh), make stops with a
plain message where either falls short, since OpenROAD lowers a larger request without failing, and
the stamp holds the count. Each flow, scan and views stage then reads its own log and fails, removing
its output, where a session ran on another count or without the library
(scripts/threads/check_threads.sh); check-threads reads the layout stages' logs as they stand and is
one of the own checks, and check-threads-faults (in CI) runs both scripts on the cases of
tests/cases/threads.

A build must not make another layout than the recorded one without saying so. runs/layout_digests.txt
holds the SHA-256 of each layout stage's output as the recorded layout's build wrote it (renewed by
`make layout-digests LAYOUT_RUN=...` from a build folder, along with the views and the record); each
stage fails with a plain message, removing its output, where the output differs from its digest or has
none, and `NEW_LAYOUT=1` builds a new layout on. check-layout-digests reads the layout as it stands and
is one of the own checks; check-layout-digests-faults (in CI) runs scripts/layout/digest.sh on the
cases of tests/cases/layout. Equal digests have been seen only on this machine; whether another machine
with the same tools repeats them is not known. THREADS sets the jobs of the command, the bench and the own checks.

`make signoff` builds what is out of date, then runs the command and, beside it, each own check and
its fault case in turn, with logs in build/signoff-command.log and build/own-checks.log, and ends with
the command's verdicts and a PASS or FAIL line for each own check. The own checks cover what the command does not measure: the scan
shift simulation on the final netlist (scan-check, scan-sim), memory BIST through every macro on the
final netlist (gate-bist), a four-state reset simulation in Icarus (gate-reset), the random-fill scan
shift IR drop at 1.25 times its power (check-scan-ir), the delay from the scan_en port to every scan
enable pin against its 16 ns budget (check-scan-enable), and insertion delay, skew and clock slew by mode
and corner, hold cell area, utilization, chain balance, taps and layer rules (check-physical), and
the thread counts and layout digests of the layout stages (check-threads, check-layout-digests). On
eight threads the flow took 1 hour 19 minutes from synthesis to the end of detailed routing (run 76;
detailed route 44 minutes), and its first ECO round more than an hour beside other runs (run 77, two
builds and CI side by side: detailed route 1 hour 17 minutes); on twelve
threads of a slower machine it took about 6 hours 15 minutes to the GDS (run 75: detailed route 61
minutes, the ECO's five rounds 77, 54, 28, 34 and 19 minutes, the tuning round's two passes 36 and 25).
The command took about 72 minutes beside the own checks, most of it in DRC (4,277 s; run 74). `make signoff` also
builds the view files before the command, and the views' reports and checks (views, views-check and
its fault case) among the own checks; the committed views/ must then be refreshed with `make
views-commit`, since the command's rebuilt check holds them equal to the built ones. The picture
shows the macros, the cells coloured by unit and the clock trunk, drawn from the final database.

The test command is `make ci`.

# macsec_ingress

The MACsec ingress engine of an automotive zonal Ethernet switch. One engine serves both 1000BASE-T1 uplinks: it
validates and decrypts IEEE 802.1AE frames (GCM-AES-128 and GCM-AES-256, 32-bit packet numbers) between two 64-bit
AXI4-Stream ports and puts the verdict in TUSER on the last beat. Keys, subkeys and tables are loaded over a
daisy-chained 16-bit register ring. The block is built flat in IHP SG13G2 at 117.5 MHz, with three AES lanes,
a 32-bit-per-cycle GHASH unit, 13 SRAM macros and staggered-clock full scan.

The design is not signed off. The RTL is frozen as of commit adf05bd, its last change (see below). Run 17,
`make signoff` on a clean checkout of commit 5a8a63b with an empty build folder, rebuilt the design from
synthesis to GDS and passes every check of the sign-off command but drc (one Metal2 space), slack and
electrical (and the record, kept for a passing layout), and every own check but check-physical
(insertion delay and skew) and its fault harness; the misses are listed in signoff/pending. Commits d92effc and later change the tree and ECO stages
(runs 18 to 20, on earlier databases); no full run has used them yet.

![Routed layout](runs/layout.png)

## Targets and results

The layout figures are from run 17 (runs/13): `git clone` of commit 5a8a63b into a new folder with an
empty build folder, then `make signoff` on eight threads, which ran every stage from synthesis to the
GDS (3 hours 26 minutes) and the sign-off command in full (every check, the modes func, capture and
shift, the slow, typical and fast corners, extracted parasitics, 5% OCV) beside our own checks. Runs 18
to 20 try the tree and ECO changes of commits d92effc and 4b6b631 on run 14's and run 16's databases
(runs/13); their figures are named as such. Earlier figures name their own commit and run.

| target | specification | measured | commit, run |
|---|---|---|---|
| GCM-AES-256 throughput, maximum frames | at least 2,150 Mb/s | 3,244.1 Mb/s | adf05bd, run 17, signoff bench (bench_aes256_mbps) |
| verdict latency after the ICV's last beat | at most 14 cycles | 14 cycles (18 with shared SCI prefixes, listed) | adf05bd, run 17, signoff bench; data plane unit test |
| bench runs, RTL and both netlists | all pass | 12 of 12 (20 items); gatesim 24 of 24 | run 17, signoff bench and gatesim |
| coverage | 90% of lines and branches | 100% and 100% with six exclusions | 7779263, run 17, signoff coverage |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | run 17, signoff mutants |
| equivalence, RTL rules, structure, crossings | pass | pass (crossings 11 of 11) | run 17, signoff equiv, rtl, structure, crossings |
| clock | 117.5 MHz (8.51 ns) | setup -1.177 ns at the slow corner, 335 endpoints (TNS -82.19 ns); capture and shift -2.366 ns on 3 SRAM-to-BIST paths; run 20 (ECO of 4b6b631 as a third round on run 16): -0.862 ns, 200 endpoints (TNS -30.48 ns), capture -1.005 ns | run 17, signoff slack; run 20 |
| hold | closed in every mode and corner | func: met at every corner; capture and shift: -0.100 ns on one scan input path (fast); run 20: met in every mode (+0.014 ns) | run 17, signoff slack; run 20 |
| recovery | met | -1.029 ns on 4 endpoints behind two buf_1 fanout buffers of the core reset tree (run 14: met) | run 17, signoff slack |
| insertion delay, skew | at most 3.0 ns, 0.6 ns | slow: 3.584 ns, 1.122 ns; fast: 1.753 ns, 0.591 ns (func, extracted; worst at an SRAM clock pin); run 18 (tree of d92effc, routed, flow extraction): SRAM pins 2.28 to 2.87 ns, registers 2.45 to 3.28 ns | run 17, check-physical; run 18 |
| clock pin slew, port skew | at most 150 ps at typical; port skew by the limits | pass; SRAM clock pins of the two counter macros 0.455 and 0.404 ns against their Liberty limit of 0.380 ns at the fast corner (own check) | run 17, signoff clocks; check-physical |
| hold cells | under 8% of cell area | 1.58% (1,495 cells, 24,413 um2) | run 17, check-physical |
| cells | about 33,000 (estimate) | 93,213 placed (69,581 logic cells synthesized; 1.549 mm2 of cells) | run 17 |
| outline | 1.3 wide to 1 high | die 2746.56 x 2113.02 um (5.804 mm2), core 2598.72 x 1999.62 um | run 17 |
| utilization | 52% at the start | 52.0% at the floorplan, 57.3% final | run 17, check-physical |
| macros | 11 planned, 13 with three lanes | 13, legal, supplies reached | run 17, signoff macros and grid |
| scan chains | 16, within 2%, flushed | 16 of 655 to 656 flops, all flushed on the final netlist | run 17, scan-check and scan-sim |
| scan groups | at most 35% each | 30.2%, 16.3%, 31.6%, 21.9% | run 17, scan-check |
| memory BIST, reset | every macro; no unknown control output | pass, pass | run 17, gate-bist and gate-reset |
| power at the functional workload | measured | 193.17 mW (typical corner) | run 17, signoff power |
| static IR drop at the workload | at most 1.6% | 0.56% (6.70 mV; run 12: VSS 3.17%) | run 17, signoff ir |
| scan shift IR drop | at most 2% at 1.25 times | VDD 0.40%, VSS 0.45% (fast corner) | run 17, check-scan-ir |
| routing | no violation, layers Metal1 to Metal5 | 0 router violations, 7.175 m, routing check pass | run 17, signoff routing |
| antenna | no violation | none | run 17, signoff antenna |
| electrical | within Liberty and SDC limits | slow: slew on 148 pins, capacitance on 95; typical: 21 and 41; fast: 22 and 8 (SRAM pins); run 20: slow 72 and 51, typical 19 and 7, fast 20 and 2 | run 17, signoff electrical; run 20 |
| DRC, LVS | clean | DRC fail: one M2.b space (0.21 um) at (1516.32, 871.32) (density not checked; run 14: none); LVS pass (13 of 13) | run 17, signoff drc and lvs |
| supply taps | four per rail on TopMetal2 | four per rail, two north and two south | run 17, check-physical |

Open items are listed in signoff/pending and in the design review table (doc/design_review.rst). The
largest are setup at the slow corner (logic paths through weak cells on long nets; the ECO of commit
4b6b631 cut them to -0.86 ns and 200 endpoints as a third round on run 16, run 20), the slew and capacitance limits that the ECO's
repair judged by wire load, the clock tree's insertion delay and skew (the SRAM clock pins, which
commit d92effc moves early, and the gated GHASH and lane trees), a recovery miss in the core reset
tree, one DRC space violation, and the test-mode paths.

## RTL freeze

The RTL is frozen as of commit adf05bd, its last change; the full pass of run 12 called for none. From here on an RTL change needs a reason from a report, a review finding or a failing
test, named in its commit message. The outline then becomes a goal on die_area_um2: 5,803,536 um2 as
derived in doc/plan.rst.

## Contents

| folder | what |
|---|---|
| rtl/ | Verilog RTL, one module per file; macros, clock gates, clock muxes and synchronizers behind wrappers |
| tb/ | self-checking top-level testbench (twelve runs) |
| tests/ | unit tests (tests/unit), scan shift simulation (tests/scan), test inputs (tests/cases), known-answer vectors typed from the standards (tests/fixtures) |
| model/ | reference model in Python and the two Murphi models (model/murphi) |
| constraints/ | SDC by mode: func, capture, shift |
| flow/ | the Tcl flow: synthesis, scan, floorplan and power grid, placement, clock tree, routing, ECO, GDS |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | plan (the specification), interface, design review, integration notes |
| runs/ | table of runs, run records, layout picture |

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which judges every result; its verdict
SIGNOFF PASS is the only sign-off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout with its Python module (`$PYTHON_EXE`), Python 3, ImageMagick (for the layout picture only) and the IHP
SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.
`make model` also needs Debian's `rumur`, which it installs.

## Use

    make ci          # the checks of every landing; .ci/run calls this
    make bench       # signoff: lock, design and the twelve bench runs
    make mutants     # signoff: mutants
    make model-check # reference model against the known answers
    make model       # the Murphi models (outside CI, about two minutes)
    make units       # unit tests of the lanes, GHASH, data plane and control plane
    make scan-chains scan-check  # stitch the chains on the placement and check them
    make place       # synthesis, scan replacement, floorplan, power grid, placement
    make gds         # then scan stitching, clock tree, routing, ECO, final database and GDS
    make signoff     # the layout as far as it is out of date, then the sign-off command beside our own checks
    make ci-flow     # the flow through global placement with its checks
    make early       # signoff --early on the placed database

`make signoff` builds what is out of date, then runs the command and, beside it, each own check and
its fault case in turn, with logs in build/signoff-command.log and build/own-checks.log, and ends with
the command's verdicts and a PASS or FAIL line for each own check. The own checks cover what the command does not measure: the scan
shift simulation on the final netlist (scan-check, scan-sim), memory BIST through every macro on the
final netlist (gate-bist), a four-state reset simulation in Icarus (gate-reset), the random-fill scan
shift IR drop at 1.25 times its power (check-scan-ir), and insertion delay, skew and clock slew by mode
and corner, hold cell area, utilization, chain balance, taps and layer rules (check-physical). The
command takes about 95 minutes on eight threads, most of it in DRC, and the flow about three and a half
hours from synthesis (run 17), most of it in detailed routing and the ECO. `make layout-picture` makes runs/layout.png
from the final stage's picture (ImageMagick).

The test command is `make ci`.

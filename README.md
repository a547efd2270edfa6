# macsec_ingress

The MACsec ingress engine of an automotive zonal Ethernet switch. One engine serves both 1000BASE-T1 uplinks: it
validates and decrypts IEEE 802.1AE frames (GCM-AES-128 and GCM-AES-256, 32-bit packet numbers) between two 64-bit
AXI4-Stream ports and puts the verdict in TUSER on the last beat. Keys, subkeys and tables are loaded over a
daisy-chained 16-bit register ring. The block is built flat in IHP SG13G2 at 117.5 MHz, with three AES lanes,
a 32-bit-per-cycle GHASH unit, 13 SRAM macros and staggered-clock full scan.

The design is not signed off. The RTL is frozen as of commit adf05bd, its last change (see below). Run 14,
the layout that `make signoff` judged last, passes every check of the sign-off command but slack and
electrical (and the record, kept for a passing layout), and every own check but check-physical (the
SRAM clock pins arrive late); the misses are listed in signoff/pending.

![Routed layout](runs/layout.png)

## Targets and results

The layout figures are from run 14 (runs/12): `make route` and `make gds` on eight threads with the
scripts of commits b3204ee and 9174489, then `make signoff` at 9174489 in the working checkout with no
uncommitted change to a tracked file, which found every stage up to
date by its content stamps and ran the sign-off command in full (every check, the modes func, capture
and shift, the slow, typical and fast corners, extracted parasitics, 5% OCV) beside our own checks. The
build folder was not empty: synthesis came from run 13's folder, whose inputs were unchanged, and scan
replacement onward was rebuilt by make in this run. The antenna, clocks and ir checks failed there only
on their own pending rows, which nothing failed under; with the rows removed, a second run of those
three checks on the same layout passed (build/signoff-recheck). Run 16 (slack and electrical only)
judges a second ECO round on run 14's database; the flow runs two rounds since commit 1d675b9, which no
full `make signoff` has run yet. Earlier figures name their own commit and run.

| target | specification | measured | commit, run |
|---|---|---|---|
| GCM-AES-256 throughput, maximum frames | at least 2,150 Mb/s | 3,244.1 Mb/s | adf05bd, run 14, signoff bench (bench_aes256_mbps) |
| verdict latency after the ICV's last beat | at most 14 cycles | 14 cycles (18 with shared SCI prefixes, listed) | adf05bd, run 14, signoff bench; data plane unit test |
| bench runs, RTL and both netlists | all pass | 12 of 12 (20 items); gatesim 24 of 24 | run 14, signoff bench and gatesim |
| coverage | 90% of lines and branches | 100% and 100% with six exclusions | 7779263, run 14, signoff coverage |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | run 14, signoff mutants |
| equivalence, RTL rules, structure, crossings | pass | pass (crossings 11 of 11) | run 14, signoff equiv, rtl, structure, crossings |
| clock | 117.5 MHz (8.51 ns) | setup -1.571 ns at the slow corner, 782 endpoints (TNS -359.9 ns); capture and shift -2.40 ns on 3 SRAM-to-BIST paths; run 16: -0.902 ns, 354 endpoints (TNS -79.0 ns) | run 14, signoff slack; run 16 |
| hold | closed in every mode and corner | func: met at every corner; capture and shift: -0.113 ns on one scan input path (fast) | run 14, signoff slack |
| recovery | met | met at every corner (run 12: -0.36 ns) | run 14, signoff slack |
| insertion delay, skew | at most 3.0 ns, 0.6 ns | slow: 3.629 ns, 1.159 ns; fast: 1.790 ns, 0.623 ns (func, extracted; worst at an SRAM clock pin) | run 14, check-physical |
| clock pin slew, port skew | at most 150 ps at typical; port skew by the limits | pass; SRAM clock pins of the two counter macros 0.433 and 0.384 ns against their Liberty limit of 0.380 ns at the fast corner (own check) | run 14, signoff clocks; check-physical |
| hold cells | under 8% of cell area | 1.57% (1,489 cells, 24,315 um2) | run 14, check-physical |
| cells | about 33,000 (estimate) | 93,169 placed (69,581 logic cells synthesized; 1.548 mm2 of cells) | run 14 |
| outline | 1.3 wide to 1 high | die 2746.56 x 2113.02 um (5.804 mm2), core 2598.72 x 1999.62 um | run 14 |
| utilization | 52% at the start | 52.0% at the floorplan, 57.3% final | run 14, check-physical |
| macros | 11 planned, 13 with three lanes | 13, legal, supplies reached | run 14, signoff macros and grid |
| scan chains | 16, within 2%, flushed | 16 of 655 to 656 flops, all flushed on the final netlist | run 14, scan-check and scan-sim |
| scan groups | at most 35% each | 30.2%, 16.3%, 31.6%, 21.9% | run 14, scan-check |
| memory BIST, reset | every macro; no unknown control output | pass, pass | run 14, gate-bist and gate-reset |
| power at the functional workload | measured | 193.24 mW (typical corner) | run 14, signoff power |
| static IR drop at the workload | at most 1.6% | VDD 0.51%, VSS 0.56% (run 12: VSS 3.17%) | run 14, signoff ir |
| scan shift IR drop | at most 2% at 1.25 times | VDD 0.40%, VSS 0.45% (fast corner) | run 14, check-scan-ir |
| routing | no violation, layers Metal1 to Metal5 | 0 router violations, routing check pass | run 14, signoff routing |
| antenna | no violation | none | run 14, signoff antenna |
| electrical | within Liberty and SDC limits | slew on 160 pins and capacitance on 93 (slow); SRAM pin slew and load at typical and fast; port buffers pass | run 14, signoff electrical |
| DRC, LVS | clean | DRC pass (862 rules, 0 violations; density not checked), LVS pass (13 of 13) | run 14, signoff drc and lvs |
| supply taps | four per rail on TopMetal2 | four per rail, two north and two south | run 14, check-physical |

Open items are listed in signoff/pending and in the design review table (doc/design_review.rst). The
largest are setup at the slow corner (logic paths through weak cells on long nets, which a second ECO
round cut to -0.90 ns in run 16), the SRAM clock pins that arrive after the registers (insertion
delay, skew and hold cells), the electrical limits of the SRAM pins at the typical and fast corners,
and three test-mode paths.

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
command takes about 95 minutes on eight threads, most of it in DRC, and the flow about three hours
from placement, most of it in detailed routing and the ECO. `make layout-picture` makes runs/layout.png
from the final stage's picture (ImageMagick).

The test command is `make ci`.

# macsec_ingress

The MACsec ingress engine of an automotive zonal Ethernet switch. One engine serves both 1000BASE-T1 uplinks: it
validates and decrypts IEEE 802.1AE frames (GCM-AES-128 and GCM-AES-256, 32-bit packet numbers) between two 64-bit
AXI4-Stream ports and puts the verdict in TUSER on the last beat. Keys, subkeys and tables are loaded over a
daisy-chained 16-bit register ring. The block is built flat in IHP SG13G2 at 117.5 MHz, with three AES lanes,
a 32-bit-per-cycle GHASH unit, 13 SRAM macros and staggered-clock full scan.

The design is not signed off. Run 21, `make signoff` on a clean checkout of commit f0508a8 with an empty
build folder, rebuilt the design from synthesis to GDS and passes every check of the sign-off command but
slack and electrical (and the record, kept for a passing layout); DRC is clean (run 17's Metal2 space is gone), and the
command failed it only for the pending row of that space, now removed; of our own checks only
check-physical (insertion delay and skew at the slow corner) and its fault harness of that commit fail. The misses are listed in
signoff/pending. Later commits move the BIST compare into the SRAM wrappers (d20ec9f), clone the clock
gates to the leaves (5fdf938), calibrate the estimated wire RC (0027870), scale the flow's extraction as
sign-off does (0c75a59) and repair without the weakest buffer (aa067e3); they have run in trials up to
global route (runs 22 to 24, runs/14), not in a full pass.

![Routed layout: macros, cells by unit, clock trunk](runs/layout.png)

## Targets and results

The layout figures are from run 21 (runs/14): `git clone` of commit f0508a8 into a new folder with an
empty build folder, then `make signoff` on eight threads, which ran every stage from synthesis to the
GDS (3 hours 31 minutes) and the sign-off command in full (every check, the modes func, capture and
shift, the slow, typical and fast corners, extracted parasitics, 5% OCV) beside our own checks. Figures
of later trials name their run.

| target | specification | measured | commit, run |
|---|---|---|---|
| GCM-AES-256 throughput, maximum frames | at least 2,150 Mb/s | 3,244.1 Mb/s | f0508a8, run 21, signoff bench (bench_aes256_mbps) |
| verdict latency after the ICV's last beat | at most 14 cycles | 14 cycles in the signed-off runs; 14 cycles for short frames when SCs of one uplink share four SCI bytes (test=latency, in the signed-off runs from this commit on) | f0508a8, run 21, signoff bench; tests/run_bench.sh on the RTL of the shared-prefix commit |
| bench runs, RTL and both netlists | all pass | 12 of 12 (20 items); gatesim 24 of 24 | f0508a8, run 21, signoff bench and gatesim |
| coverage | 90% of lines and branches | pass (10 of 10 items) | f0508a8, run 21, signoff coverage |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | f0508a8, run 21, signoff mutants; a97106c, CI trial: pass |
| equivalence, RTL rules, structure, crossings | pass | pass (crossings 11 of 11) | f0508a8, run 21 |
| clock | 117.5 MHz (8.51 ns) | setup -0.626 ns at the slow corner, 398 endpoints (TNS -55.6 ns); capture and shift -0.253 ns on one SRAM-to-BIST path | f0508a8, run 21, signoff slack |
| hold, recovery | closed in every mode and corner | met in every mode and corner (worst +0.003 ns, capture and shift at the fast corner) | f0508a8, run 21, signoff slack |
| insertion delay, skew | at most 3.0 ns, 0.6 ns | slow: 3.277 ns, 1.003 ns (func); fast: 1.604 ns, 0.526 ns; shift, slow: scan_clk1 3.178 ns, scan_clk2 3.580 ns, scan_clk3 skew 0.740 ns. Run 24 (tree of f796b38, tree stage, calibrated estimate): every sink at 2.44 to 3.10 ns | f0508a8, run 21, check-physical; run 24 |
| clock pin slew, port skew | within Liberty's limits; port skew by the limits | pass (slowest 0.489 ns at slow, 0.401 ns at fast) | f0508a8, run 21, signoff clocks; check-physical |
| hold cells | under 8% of cell area | 0.95% (894 cells, 14,599 um2) | f0508a8, run 21, check-physical |
| cells | about 33,000 (estimate) | 69,600 synthesized (1.102 mm2); 1.540 mm2 of cells placed (doc/plan.rst, size by unit) | f0508a8, run 21 |
| outline | 5,745,000 to 5,803,600 um2, 1.295 to 1.305 wide to high | die 2746.56 x 2113.02 um (5,803,536 um2, 1.2998), core 2598.72 x 1999.62 um | f0508a8, run 21, signoff goals |
| utilization | 52% at the start | 52.0% at the floorplan, 57.2% final | f0508a8, run 21, check-physical |
| macros | 11 planned, 13 with three lanes | 13, legal, supplies reached | f0508a8, run 21, signoff macros and grid |
| scan chains | 16, within 2%, flushed | 16 of 655 to 656 flops, all flushed on the final netlist; each chain named in the log (16 of 16 on run 20's netlist with a97106c's count check) | f0508a8, run 21, scan-check and scan-sim |
| memory BIST, reset | every macro; no unknown control output | pass, pass; each macro named (13 of 13 on run 20's netlist and on the netlist of d20ec9f's RTL with a97106c) | f0508a8, run 21, gate-bist and gate-reset |
| power, static IR drop | measured; at most 1.6% | 192.88 mW (typical corner); IR pass | f0508a8, run 21, signoff power and ir |
| scan shift IR drop | at most 2% at 1.25 times | pass | f0508a8, run 21, check-scan-ir |
| routing, antenna | no violation, layers Metal1 to Metal5 | pass, pass | f0508a8, run 21, signoff routing and antenna |
| electrical | within Liberty and SDC limits | slow: slew on 63 pins, capacitance on 37; typical: slew on 19 (SRAM A_BM pins), capacitance on 1; fast: slew on 19 | f0508a8, run 21, signoff electrical |
| DRC, LVS | clean | DRC clean (density not checked); LVS pass (13 of 13) | f0508a8, run 21, signoff drc and lvs |
| supply taps | four per rail on TopMetal2 | four per rail, two north and two south | f0508a8, run 21, check-physical |
| hand-off views | built by make, rebuilt check | LEF, Liberty (three corners), SDC of run 21 in views/; views-check 23 of 23, fault cases 14 of 14 (supply pins on TopMetal1 and TopMetal2) | make views-check on run 21, LEF of this commit |

Open items are listed in signoff/pending and in the design review table (doc/design_review.rst). The
largest are setup at the slow corner (the worst path spends 4 ns in sg13g2_buf_1 fanout buffers that the
ECO added while it judged by wire load, and the ECO's own view of the layout read 0.5 ns better than
sign-off's, both fixed in later commits but not yet run in full), the clock tree's insertion delay and
skew (the gated GHASH and lane trees and the delay chains on the trunk, which the gate clones of 5fdf938
remove), the slew and capacitance limits at SRAM pins, the verdict latency of 17 cycles for short frames
when SCs share their first four SCI bytes, and the trunk on TopMetal1.

## RTL freeze

The RTL was frozen at commit adf05bd. Since then an RTL change needs a reason from a report, a review
finding or a failing test, named in its commit message. Commit d20ec9f is the one change so far: each
SRAM wrapper compares its own macro's BIST read data, because the group 0 macros' read data missed
capture setup by 2.366 ns into the compare registers of group 1 (run 17). The outline is a goal on
die_area_um2 (5,745,000 to 5,803,600 um2; 5,803,536 um2 as built) and on the aspect ratio (1.295 to 1.305;
1.2998 as built), as derived in doc/plan.rst.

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
| views/ | hand-off views of the latest full run (LEF, Liberty at three corners, SDC by mode), generated by make views and copied by make views-commit |
| runs/ | table of runs, run records, layout picture |

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which judges every result; its verdict
SIGNOFF PASS is the only sign-off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout with its Python module and numpy (`$PYTHON_EXE`), Python 3, ImageMagick (for the layout picture only) and the IHP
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
    make views       # hand-off views and their reports from the final database
    make views-check views-check-faults  # the views against the netlist, and their fault cases
    make views-commit   # copy the built LEF, Liberty and SDC into views/
    make layout-picture # runs/layout.png from the final database

`make signoff` builds what is out of date, then runs the command and, beside it, each own check and
its fault case in turn, with logs in build/signoff-command.log and build/own-checks.log, and ends with
the command's verdicts and a PASS or FAIL line for each own check. The own checks cover what the command does not measure: the scan
shift simulation on the final netlist (scan-check, scan-sim), memory BIST through every macro on the
final netlist (gate-bist), a four-state reset simulation in Icarus (gate-reset), the random-fill scan
shift IR drop at 1.25 times its power (check-scan-ir), and insertion delay, skew and clock slew by mode
and corner, hold cell area, utilization, chain balance, taps and layer rules (check-physical). The
command takes about 95 minutes on eight threads, most of it in DRC, and the flow about three and a half
hours from synthesis (runs 17 and 21), most of it in detailed routing and the ECO. `make signoff` also
builds the view files before the command, and the views' reports and checks (views, views-check and
its fault case) among the own checks; the committed views/ must then be refreshed with `make
views-commit`, since the command's rebuilt check holds them equal to the built ones. The picture
shows the macros, the cells coloured by unit and the clock trunk, drawn from the final database.

The test command is `make ci`.

# macsec_ingress

The MACsec ingress engine of an automotive zonal Ethernet switch. One engine serves both 1000BASE-T1 uplinks: it
validates and decrypts IEEE 802.1AE frames (GCM-AES-128 and GCM-AES-256, 32-bit packet numbers) between two 64-bit
AXI4-Stream ports and puts the verdict in TUSER on the last beat. Keys, subkeys and tables are loaded over a
daisy-chained 16-bit register ring. The block is built flat in IHP SG13G2 at 117.5 MHz, with three AES lanes,
a 32-bit-per-cycle GHASH unit, 13 SRAM macros and staggered-clock full scan.

The design is not signed off. The RTL is frozen as of commit adf05bd, its last change (see below); the first full pass to GDS
and through the sign-off command is done, with the misses listed in signoff/pending.

![Routed layout](runs/layout.png)

## Targets and results

The layout figures are from run 12 (runs/11): `make gds` from an empty build at commit 06422cf, with its
final database written from the routed database and judged by a full `signoff run` (every check, the
modes func, capture and shift, the slow, typical and fast corners, extracted parasitics, 5% OCV). Its ECO
stage did not complete (runs/11). Earlier figures name their own commit and run.

| target | specification | measured | commit, run |
|---|---|---|---|
| GCM-AES-256 throughput, maximum frames | at least 2,150 Mb/s | 3,244.1 Mb/s | adf05bd, signoff bench (bench_aes256_mbps) |
| verdict latency after the ICV's last beat | at most 14 cycles | 14 cycles (18 with shared SCI prefixes, listed) | adf05bd, signoff bench; data plane unit test |
| bench runs, RTL and both netlists | all pass | 12 of 12; gatesim 24 of 24 | run 12, signoff bench and gatesim |
| coverage | 90% of lines and branches | 100% and 100% with six exclusions | 7779263, signoff coverage |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | run 12, signoff mutants |
| equivalence, RTL rules, structure | pass | pass | run 12, signoff equiv, rtl, structure |
| clock | 117.5 MHz (8.51 ns) | setup -2.25 ns at the slow corner, 1,114 endpoints (TNS -759.8 ns) | run 12, signoff slack |
| hold | closed in every mode and corner | -0.24 ns at SRAM inputs (96 endpoints, slow), -0.71 ns in capture | run 12, signoff slack |
| insertion delay, skew | at most 3.0 ns, 0.6 ns | slow: 3.705 ns, 1.206 ns; fast: 1.867 ns, 0.661 ns (func, extracted) | run 12, check-physical |
| clock pin slew | at most 150 ps at typical | 536 ps at 5 pins (reset synchronizer) | run 12, signoff clocks |
| hold cells | under 8% of cell area | 1.22% (1,138 cells) | run 12, final database |
| cells | about 33,000 (estimate) | 88,571 placed (69,581 logic cells synthesized) | run 12 |
| outline | 1.3 wide to 1 high | die 2746.56 x 2113.02 um (5.804 mm2), core 2598.72 x 1999.62 um | run 12 |
| utilization | 52% at the start | 52.0% at the floorplan, 57% final | run 12 |
| macros | 11 planned, 13 with three lanes | 13, legal, supplies reached | run 12, signoff macros and grid |
| scan chains | 16, within 2%, flushed | 16 of 655 to 656 flops, all flushed on the final netlist | run 12, scan-check and scan-sim |
| scan groups | at most 35% each | 30.2%, 16.3%, 31.6%, 21.9% | run 12, scan-check |
| memory BIST, reset | every macro; no unknown control output | pass, pass | run 12, gate-bist and gate-reset |
| power at the functional workload | measured | 193.94 mW (typical corner) | run 12, signoff power |
| static IR drop at the workload | at most 1.6% | VDD within, VSS 3.17% (a rail fed from 850 um away) | run 12, signoff ir |
| routing | no violation, layers Metal1 to Metal5 | 0 router violations, routing check pass | run 12, signoff routing |
| antenna | no violation | 234 nets | run 12, signoff antenna |
| DRC, LVS | clean | DRC pass (main and extra rules; density not checked), LVS pass | run 12, signoff drc and lvs |
| supply taps | four per rail on TopMetal2 | four per rail, two north and two south | run 12, check-floorplan |

Open items are listed in signoff/pending and in the design review table (doc/design_review.rst). The
largest are setup at the slow corner (long routed nets over their capacitance limit, and the reset
tree), hold at the SRAM inputs, the antenna repair that a later global route undid, and the VSS rail
gap; the last two are fixed in the scripts and shown fixed at global route in run 13.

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
KLayout with its Python module (`$PYTHON_EXE`), Python 3 and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.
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
    make signoff     # the layout from an empty build, the sign-off command, then our own checks
    make ci-flow     # the flow through global placement with its checks
    make early       # signoff --early on the placed database

`make signoff` runs the command first and then each own check and its fault case in turn, and ends
with a PASS or FAIL line for each. The own checks cover what the command does not measure: the scan
shift simulation on the final netlist (scan-check, scan-sim), memory BIST through every macro on the
final netlist (gate-bist), a four-state reset simulation in Icarus (gate-reset), the random-fill scan
shift IR drop at 1.25 times its power (check-scan-ir), and insertion delay, skew and clock slew by mode
and corner, hold cell area, utilization, chain balance, taps and layer rules (check-physical). A full
run takes about four hours on eight threads, most of it in detailed routing and the command.

The test command is `make ci`.

# macsec_ingress

The MACsec ingress engine of an automotive zonal Ethernet switch. One engine serves both 1000BASE-T1 uplinks: it
validates and decrypts IEEE 802.1AE frames (GCM-AES-128 and GCM-AES-256, 32-bit packet numbers) between two 64-bit
AXI4-Stream ports and puts the verdict in TUSER on the last beat. Keys, subkeys and tables are loaded over a
daisy-chained 16-bit register ring. The block is built flat in IHP SG13G2 at 117.5 MHz, with three AES lanes,
a 32-bit-per-cycle GHASH unit, 13 SRAM macros and staggered-clock full scan.

The design is not signed off. The RTL is not frozen.

![Placed layout](runs/layout.png)

## Targets and results

Figures from the commit and run named in each row. Placement figures are at the slow corner (1.08 V,
125 C) with 5% OCV, the uncertainty and estimated parasitics, before the clock tree; nothing is routed yet.

| target | specification | measured | commit, run |
|---|---|---|---|
| GCM-AES-256 throughput, maximum frames | at least 2,150 Mb/s | 3,244.1 Mb/s | adf05bd, signoff bench (bench_aes256_mbps) |
| verdict latency after the ICV's last beat | at most 14 cycles | 14 cycles | adf05bd, signoff bench (bench_verdict_latency_cycles) |
| bench runs | all pass | 12 of 12 | adf05bd, signoff bench |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | 0083334, CI trial (signoff mutants) |
| clock | 117.5 MHz (8.51 ns) | placed WNS -0.13 ns, TNS -0.82 ns | ad44f6e, runs/08 |
| placed slack, this milestone | -0.43 ns or better | -0.13 ns | ad44f6e, runs/08 |
| hold | closed in every mode at both corners | -0.57 ns with ideal clocks (no tree yet) | ad44f6e, runs/08 |
| cells | about 33,000 (estimate) | 69,581 logic cells, 10,482 flops | ad44f6e, runs/08 |
| outline | 1.3 wide to 1 high | core 2598.72 x 1999.62 um (1.300) | ad44f6e, runs/08 |
| starting utilization | 52% | 52.0% (54.0% after placement) | ad44f6e, runs/08 |
| macros | 11 planned, 13 with three lanes | 13 | ad44f6e, runs/08 |
| scan chains | 16, balanced within 2% | 16 of 655 to 656 flops (0.15%) | ad44f6e, runs/08 |
| scan groups | at most 35% of the scan flops each | 30.2%, 16.3%, 31.6%, 21.9% | ad44f6e, runs/08 |
| supply taps | four per rail on TopMetal2 | four per rail, two north and two south | ad44f6e, runs/08 |
| insertion delay, skew | 3.0 ns, 0.6 ns | not yet built | |
| static IR drop | 1.6% at the workload | not yet run | |
| DRC, LVS, routing | clean | not yet routed | |

Open items are listed in signoff/pending and in the design review table (doc/design_review.rst). The
most important: short frames with SCI reach 18 cycles of latency when two valid SCs of one uplink share
their first four SCI bytes (data plane unit test), and the clock tree, routing and sign-off of the
layout are the next stage.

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

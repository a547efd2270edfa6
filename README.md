# macsec_ingress

The MACsec ingress engine of an automotive zonal Ethernet switch. One engine serves both 1000BASE-T1 uplinks: it
validates and decrypts IEEE 802.1AE frames (GCM-AES-128 and GCM-AES-256, 32-bit packet numbers) between two 64-bit
AXI4-Stream ports and puts the verdict in TUSER on the last beat. Keys, subkeys and tables are loaded over a
daisy-chained 16-bit register ring. The block is built flat in IHP SG13G2 at 117.5 MHz, with three AES lanes,
a 32-bit-per-cycle GHASH unit, 13 SRAM macros and staggered-clock full scan.

The design is not signed off. Run 25, `make signoff` on a clean checkout of commit f200640 with an empty
build folder, rebuilt the design from synthesis to GDS and passes every check of the sign-off command but
slack, electrical, clocks and the rebuilt views (and the record, kept for a passing layout); DRC is clean
in every deck.
Of our own checks check-physical (insertion delay and skew at the slow corner) fails, and check-scan-ir and
the IR reports of the views failed on a script argument that b858fda supplies (rerun on run 25's
database: pass). The misses are
listed in signoff/pending. Later commits fix run 25's worst setup path in the RTL (037e0a1), meet the
14-cycle verdict latency when SCs share SCI prefixes (77970d1), build the clock tree in the flow with the
trunk on TopMetal1 (4c4ec4c, 1ca95d3, bbd166a) and repair hold in shift mode (db0512d); they have run
in trials up to global route or detailed route (runs 26 to 31, runs/15), not in a full pass.

![Routed layout: macros, cells by unit, clock trunk](runs/layout.png)

## Targets and results

The layout figures are from run 25 (runs/15): `git clone` of commit f200640 into a new folder with an
empty build folder, then `make signoff` on eight threads, which ran every stage from synthesis to the
GDS (3 hours 56 minutes) and the sign-off command in full (every check, the modes func, capture and
shift, the slow, typical and fast corners, extracted parasitics, 5% OCV) beside our own checks. Figures
of later commits and trials name their commit and run.

| target | specification | measured | commit, run |
|---|---|---|---|
| GCM-AES-256 throughput, maximum frames | at least 2,150 Mb/s | 3,244.1 Mb/s | f200640, run 25, signoff bench (bench_aes256_mbps) |
| verdict latency after the ICV's last beat | at most 14 cycles | 14 cycles in the signed-off runs; 17 cycles for short frames when SCs of one uplink share four SCI bytes at f200640, 14 cycles from 77970d1 (test=latency, in the signed-off runs) | f200640, run 25, signoff bench; c1455b4, CI trial |
| bench runs, RTL and both netlists | all pass | 12 of 12 (20 items); gatesim 24 of 24 | f200640, run 25, signoff bench and gatesim; 037e0a1, signoff bench |
| coverage | 90% of lines and branches | pass (10 of 10 items) | f200640, run 25; 037e0a1, signoff coverage |
| mutants caught | 26 of 30, 14 of 20 in control | pass, survivors 11, 12 and 101 | f200640, run 25; 037e0a1, signoff mutants |
| equivalence, RTL rules, structure, crossings | pass | pass (crossings 11 of 11, equiv 6 of 6) | f200640, run 25 |
| clock | 117.5 MHz (8.51 ns) | setup -1.602 ns at the slow corner, 124 endpoints (TNS -84.04 ns), ring command decode to bist_mode (registered in 037e0a1) | f200640, run 25, signoff slack |
| hold, recovery | closed in every mode and corner | func hold, recovery and removal met; capture and shift hold -0.267 ns (slow) on 4 scan inputs fed from the ring node, output hold -0.088 ns at ring_out_data (fast) | f200640, run 25, signoff slack |
| insertion delay, skew | at most 3.0 ns, 0.6 ns | slow, func: 3.027 ns, 0.984 ns; fast: 1.600 ns, 0.590 ns; shift, slow: scan_clk0 skew 1.055 ns, scan_clk1 3.155 ns, scan_clk2 3.076 ns. Run 26 (own tree, trunk on TopMetal1, routed, flow extraction): 2.01 to 2.91 ns | f200640, run 25, check-physical; run 26 |
| clock pin slew, port skew | within Liberty's limits and 150 ps at typical | typical: 306 ps on 3,766 register clock pins behind the gate clones (fixed in bbd166a, run 30 at the tree stage) | f200640, run 25, signoff clocks; check-physical |
| hold cells | under 8% of cell area | 1.04% (987 cells, 16,079 um2) | f200640, run 25, check-physical |
| cells | about 33,000 (estimate) | 69,497 synthesized at d20ec9f; 1.544 mm2 of cells placed (doc/plan.rst, size by unit) | f200640, run 25 |
| outline | 5,745,000 to 5,803,600 um2, 1.295 to 1.305 wide to high | die 2746.56 x 2113.02 um (5,803,536 um2, 1.2998), core 2598.72 x 1999.62 um | f200640, run 25, signoff goals |
| utilization | 52% at the start | 52.0% at the floorplan, 57.3% final | f200640, run 25, check-physical |
| macros | 11 planned, 13 with three lanes | 13, legal, supplies reached | f200640, run 25, signoff macros and grid |
| scan chains | 16, within 2%, flushed | 16 of 655 to 656 flops, all flushed on the final netlist, each named | f200640, run 25, scan-check and scan-sim |
| memory BIST, reset | every macro; no unknown control output | pass, pass; each macro named | f200640, run 25, gate-bist and gate-reset |
| power, static IR drop | measured; at most 1.6% | 183.43 mW (typical corner); IR pass | f200640, run 25, signoff power and ir |
| scan shift IR drop | at most 2% at 1.25 times | pass: VDD 0.37%, VSS 0.47% of 1.32 V at 1.25 times (run 25's own check failed before simulating, for a script argument that b858fda supplies) | b858fda, make check-scan-ir on run 25's final database |
| routing, antenna | no violation, layers Metal1 to Metal5 and the trunk on TopMetal1 | pass, pass; run 25's trunk on Metal2 to Metal5, run 26's on TopMetal1 (1,166 um) and Metal5 | f200640, run 25, signoff routing and antenna; run 26 |
| electrical | within Liberty and SDC limits | slow: slew on 20 pins, capacitance on 4; typical and fast: slew on 24 (SRAM bit-mask tie nets; a tie cell for every two pins grew the die and was taken back out in 74ab6e5) | f200640, run 25, signoff electrical |
| DRC, LVS | clean | DRC clean (3 of 3, density not checked); LVS pass (13 of 13) | f200640, run 25, signoff drc and lvs |
| supply taps | four per rail on TopMetal2 | four per rail, two north and two south; every ring and strap a supply pin in the LEF | f200640, run 25, check-physical; 9f737b8, views |
| hand-off views | built by make, rebuilt check | views/ of run 25's layout with the scripts of 9f737b8; views-check 23 of 23, fault cases 14 of 14 | 9f737b8, make views-files and views-check on run 25 |

Open items are listed in signoff/pending and in the design review table (doc/design_review.rst). The
largest are setup and test-mode hold (run 25: the register access's one-cycle decode, registered in
037e0a1; scan inputs fed from the ring node, which the ECO's shift-mode round repairs), the clock tree's
insertion delay and skew (the flow's own tree, the group balance and the trunk on TopMetal1 have run to
global or detailed route only), the clock slew behind the gate clones and the SRAM bit-mask tie nets
(the first fixed at the tree stage, not yet in a full pass), the outline, and a full pass that repeats
its views. The shared-prefix fix adds about 0.10 mm2 of cells, so the core sized at the specification's
52% starting utilization gives a die of 2796.48 x 2150.82 um (6,014,781 um2, CI trial of c1455b4),
over the locked window of 5,745,000 to 5,803,600 um2 that was derived from the frozen RTL: the next full
pass will fail the goals check until one of the two is restated (row macsec_ingress:goals).

## RTL freeze

The RTL was frozen at commit adf05bd. Since then an RTL change needs a reason from a report, a review
finding or a failing test, named in its commit message. The changes so far:

| commit | change | reason |
|---|---|---|
| d20ec9f | each SRAM wrapper compares its own macro's BIST read data | the group 0 macros' read data missed capture setup by 2.366 ns into the compare registers of group 1 (run 17) |
| 77970d1 | GHASH multiplies the first block by H digit by digit, the first 32 bits of every H in flops; the ring node queues its BUSY answers | test=latency_shared failed at 17 cycles against 14; a third ring request taken while busy got no answer (new unit test: 420 lost answers) |
| 037e0a1 | the register access registers the command's address decode and starts the command a cycle after its capture | run 25's worst setup path, -1.60 ns at sign-off, ran from the capture registers through the decode and the acceptance in one cycle |

The outline is a goal on
die_area_um2 (5,745,000 to 5,803,600 um2; 5,803,536 um2 as built) and on the aspect ratio (1.295 to 1.305;
1.2998 as built), as derived in doc/plan.rst.

## Contents

| folder | what |
|---|---|
| rtl/ | Verilog RTL, one module per file; macros, clock gates, clock muxes and synchronizers behind wrappers |
| tb/ | self-checking top-level testbench (twelve runs) |
| tests/ | unit tests (tests/unit), scan shift simulation (tests/scan), the formal proof of the ring node (tests/formal), test inputs (tests/cases), known-answer vectors typed from the standards (tests/fixtures) |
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
KLayout with its Python module and numpy (`$PYTHON_EXE`), SymbiYosys with yosys-smtbmc and Yices, Python 3, ImageMagick (for the layout picture only) and the IHP
SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.
`make model` also needs Debian's `rumur`, which it installs.

## Use

    make ci          # the checks of every landing; .ci/run calls this
    make bench       # signoff: lock, design and the twelve bench runs
    make mutants     # signoff: mutants
    make model-check # reference model against the known answers
    make model       # the Murphi models (outside CI, about two minutes)
    make prove prove-faults  # formal proof of the ring node's BUSY queue bound, and its fault cases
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

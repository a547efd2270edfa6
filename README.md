# macsec_ingress

The MACsec ingress engine of an automotive zonal Ethernet switch. One engine serves both 1000BASE-T1 uplinks: it
validates and decrypts IEEE 802.1AE frames (GCM-AES-128 and GCM-AES-256, 32-bit packet numbers) between two 64-bit
AXI4-Stream ports and puts the verdict in TUSER on the last beat. Keys, subkeys and tables are loaded over a
daisy-chained 16-bit register ring. The block is built flat in IHP SG13G2 at 117.5 MHz, with three AES lanes,
a 32-bit-per-cycle GHASH unit, 13 SRAM macros and staggered-clock full scan.

The design is not signed off. The latest sign-off figures come from run 43, `make signoff` of commit 6df5ceb
on eight threads, started from the build folder of run 42, whose stages from synthesis to detailed route
had been built for dd8a732 from the same inputs (runs/18). The command passes 26 of its checks, among them
bench, gatesim, coverage, equivalence, mutants, RTL rules, crossings, clocks, macros, routing, antenna,
IR, power, LVS and DRC (3 of 3 decks, density not checked). Five items stay open, of which three are misses: slack (functional setup -0.103 ns on 2 of
24,514 endpoints; functional hold met at every corner; output hold -0.094 to -0.117 ns at the ring's
output ports in capture and shift), electrical (one SRAM output 4.7 fF over 64 fF at the slow corner, and
a fanout of 10 and 9 on two clock buffers) and rebuilt (views/ held run 36's views during the run); the outline goal and the record stay open as listed in signoff/pending. Of our
own checks scan-check, scan-sim, gate-bist, gate-reset and check-scan-ir pass; check-physical fails on
scan_clk1 in shift mode (insertion 3.023 ns, skew 1.056 ns) and on 12 signal nets on TopMetal1, while the
functional clock tree is within its limits for the first time (2.727 ns insertion, 0.579 ns skew at the
slow corner). Commits after run 43 build the scan enable and the gate enables as balanced trees (8771165,
with larger buffers in bb69c16 after trial run 44), keep the SRAM clock moves under the fanout limit (fdd80c1) and
balance the ring's scan clock against group 1 in the ECO's shift round (7ce156d); no full pass of them has run yet.
The ECO's signal wires on TopMetal1 have no fix yet (trial run 45). The misses are listed in signoff/pending.

![Routed layout of run 43: macros, cells by unit, clock trunk and group trees](runs/layout.png)

## Targets and results

The layout figures are from run 43 (runs/18): `make signoff` of commit 6df5ceb on eight threads, which
rebuilt the ECO, the final database, the GDS and the views on run 42's detailed route (dd8a732, same stage
inputs) and ran the sign-off command in full (every check, the modes func, capture and shift, the slow,
typical and fast corners, extracted parasitics, 5% OCV) beside our own checks. It is not a clean-checkout
run. Figures of other runs name their commit and run.

| target | specification | measured | commit, run |
|---|---|---|---|
| GCM-AES-256 throughput, maximum frames | at least 2,150 Mb/s | 3,244.1 Mb/s | 6df5ceb, run 43, signoff bench (aes256_mbps) |
| verdict latency after the ICV's last beat | at most 14 cycles | 14 cycles, also with 2, 4 and 16 SCs of one uplink sharing 3 or 4 SCI bytes | 6df5ceb, run 43, signoff bench (test=latency, test=latency_shared) |
| bench runs, RTL and both netlists | all pass | 20 of 20 items; gatesim 24 of 24 | 6df5ceb, run 43, signoff bench and gatesim |
| coverage | 90% of lines and branches | pass (10 of 10 items) | 6df5ceb, run 43 |
| mutants caught | 26 of 30, 14 of 20 in control | pass (28 of 30, 19 of 20), survivors 11, 12 and 101 | 6df5ceb, run 43, signoff mutants |
| equivalence, RTL rules, structure, crossings | pass | pass (equiv 6 of 6, rtl 7 of 7, structure 7 of 7, crossings 11 of 11) | 6df5ceb, run 43 |
| clock | 117.5 MHz (8.51 ns) | func setup -0.103 ns at the slow corner on 2 of 24,514 endpoints (TNS -0.127 ns), u_input.main_data[6] to u_lookup.hkm_ren; run 36: -0.555 ns on 25, run 32: -1.574 ns on 42 | 6df5ceb, run 43, signoff slack |
| hold, recovery | closed in every mode and corner | func hold, recovery and removal met at every corner; capture and shift output hold -0.094 ns (slow) to -0.117 ns (fast) at ring_out_data on 16 to 17 of 117 endpoints, the ring's tree 1 ns early on scan_clk1 | 6df5ceb, run 43, signoff slack |
| insertion delay, skew | at most 3.0 ns, 0.6 ns | func: 2.727 ns and 0.579 ns at the slow corner, 1.393 ns and 0.371 ns at the fast corner; shift: scan_clk0, scan_clk2 and scan_clk3 pass, scan_clk1 3.023 ns and 1.056 ns at the slow corner, skew 0.662 ns at the fast corner (the ring logic early). Run 36: func 3.591 and 0.821 ns | 6df5ceb, run 43, check-physical |
| clock pin slew, port skew | within Liberty's limits and 150 ps at typical | pass in every mode and corner (signoff clocks 36 of 36; check-physical slowest clock pin 0.513 ns at the slow corner, u_eb_lo A_CLK 0.368 ns against 0.595 ns) | 6df5ceb, run 43, signoff clocks, check-physical |
| hold cells | under 8% of cell area | 1.13% (1,223 cells, 19,953 um2) | 6df5ceb, run 43, check-physical |
| cells | about 33,000 (estimate) | 69,497 synthesized at d20ec9f; 1.765 mm2 of cells placed (doc/plan.rst, size by unit) | 6df5ceb, run 43, check-physical |
| outline | 5,745,000 to 5,803,600 um2, 1.295 to 1.305 wide to high | die 2796.00 x 2150.82 um (6,013,693 um2, 1.3000) at 52% starting utilization with the RTL of 77970d1, over the window derived at the RTL freeze (row macsec_ingress:goals); goals 5 of 6, die_area_um2 open, die_aspect 1.29997 passes | 6df5ceb, run 43, views LEF |
| utilization | 52% at the start | 52.0% at the floorplan, 59.2% final | 6df5ceb, run 43, check-physical |
| macros | 11 planned, 13 with three lanes | 13, legal, supplies reached (macros 19 of 19, grid 7 of 7) | 6df5ceb, run 43, signoff macros and grid |
| scan chains | 16, within 2%, flushed | 16 of 719 to 720 flops, all flushed on the final netlist, each named; group shares 32.9%, 18.3%, 28.9% and 20.0%; scan-check passes its seven rules | 6df5ceb, run 43, scan-check and scan-sim |
| memory BIST, reset | every macro; no unknown control output | pass, pass; each macro named (13 of 13) | 6df5ceb, run 43, gate-bist and gate-reset |
| power, static IR drop | measured; at most 1.6% | power 201.8 mW (clock 57.6 mW, macros 52.1 mW) over the functional workload at the typical corner; static IR drop 0.58% (7.0 mV), ir 2 of 2 | 6df5ceb, run 43, signoff power and ir |
| scan shift IR drop | at most 2% at 1.25 times | pass: VDD 0.46%, VSS 0.74% of 1.32 V at 1.25 times | 6df5ceb, run 43, check-scan-ir |
| routing, antenna | no violation, layers Metal1 to Metal5 and the trunk on TopMetal1 | routing 6 of 6, antenna pass; 7.85 m of wire, 11,251 um of it on TopMetal1 (the trunk and the nets below); 12 signal nets on TopMetal1 after the ECO, each one that took a diode in its antenna repair (check-physical layers fails) | 6df5ceb, run 43, signoff routing and antenna, check-physical |
| electrical | within Liberty and SDC limits | u_sc_table A_DOUT[48] 68.68 fF against 64 fF at the slow corner; fanout 10 and 9 on two clock buffers of group 0 (fixed in fdd80c1); slew passes at every corner | 6df5ceb, run 43, signoff electrical |
| DRC, LVS | clean | DRC pass (3 of 3 decks, 7,292 s; density not checked); LVS pass (13 of 13) | 6df5ceb, run 43, signoff drc and lvs |
| supply taps | four per rail on TopMetal2 | four per rail, two north and two south; every ring and strap a supply pin in the LEF | 6df5ceb, run 43, check-physical and views |
| hand-off views | built by make, rebuilt check | views/ of run 43's layout (copied as make views-commit does); the command compared run 43's built views with run 36's in views/ (0 of 7) | 6df5ceb, run 43, make views-files |

Open items are listed in signoff/pending and in the design review table (doc/design_review.rst). The
largest are the ring's clock in the test modes (scan_clk1 skew and the ring ports' output hold), the
ECO's signal wires on TopMetal1, one SRAM output's capacitance, the two setup endpoints, the outline,
and a full pass that repeats its views. The shared-prefix fix adds about 0.10 mm2 of cells, so the core
sized at the specification's 52% starting utilization gives a die of 2796.00 x 2150.82 um (6,013,693 um2),
over the locked window of 5,745,000 to 5,803,600 um2 that was derived from the frozen RTL: the goals
check fails until one of the two is restated (row macsec_ingress:goals).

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
command takes about 95 minutes on eight threads, most of it in DRC, and the flow four and a half to five
hours from synthesis (runs 32 and 36), most of it in detailed routing and the ECO's three rounds. `make signoff` also
builds the view files before the command, and the views' reports and checks (views, views-check and
its fault case) among the own checks; the committed views/ must then be refreshed with `make
views-commit`, since the command's rebuilt check holds them equal to the built ones. The picture
shows the macros, the cells coloured by unit and the clock trunk, drawn from the final database.

The test command is `make ci`.

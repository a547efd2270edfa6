# macsec_ingress

The MACsec ingress engine of an automotive zonal Ethernet switch. One engine serves both 1000BASE-T1 uplinks: it
validates and decrypts IEEE 802.1AE frames (GCM-AES-128 and GCM-AES-256, 32-bit packet numbers) between two 64-bit
AXI4-Stream ports and puts the verdict in TUSER on the last beat. Keys, subkeys and tables are loaded over a
daisy-chained 16-bit register ring. The block is built flat in IHP SG13G2 at 117.5 MHz, with three AES lanes,
a 32-bit-per-cycle GHASH unit, 13 SRAM macros and staggered-clock full scan.

The design is not signed off. The latest sign-off figures come from run 32, `make signoff` on a clean checkout
of commit 72dd07d with an empty build folder (runs/16). It passes bench, gatesim, coverage, equivalence,
RTL rules, crossings, structure, placement, routing, antenna, grid, macros, corners, parasitics, SDC,
constraints, power and LVS, and closes hold in every mode and corner. It misses setup (-1.574 ns on 42
endpoints, a path through the core reset tree), the clock pin slew of five BIST flags, the SRAM tie
nets' slew, the IR check (its supply sources named run 25's taps) and the rebuilt views, and the machine
stopped it in DRC, so DRC and the goals never reported. Of our own checks scan-sim, gate-bist, gate-reset
and check-scan-ir pass; scan-check (group 0 held 36.2% of the scan flops) and check-physical (insertion
3.185 ns, skew 0.928 ns, 29 signal nets on TopMetal1 after the ECO) fail.

Run 36, `make signoff` on a clean checkout of commit 8f7975a, takes the reset tree off the lanes'
job_ready and removes the rebuffer chains of setup repair (runs/17). Its sign-off was still running at
this writing: setup is -0.555 ns on 25 endpoints (TNS -3.18 ns, run 32: -1.574 ns on 42), hold misses
by 0.064 ns on 6 endpoints at the fast corner, one SRAM pin is 19 ps over its slew limit, and the
checks that had reported by then (design, structure, bench, crossings, equivalence, coverage, grid,
placement, antenna, parasitics, corners, power, clocks, exceptions, constraints, SDC, routing, IR,
mutants, RTL rules, LVS) pass;
scan-sim, gate-bist, gate-reset and check-scan-ir pass, and scan-check fails. After the ECO's first round its registers spanned 2.62
to 3.17 ns (flow extraction, slow corner). Commits e8ffbff and dd8a732 follow from it and from trials 37 to 41: the trunk
takes in each group's root net, repair holds data slews to 1.0 ns before routing and 1.5 ns in the ECO,
the ring logic shifts with scan group 1 (group 0 at 32.9% of the scan flops), the lanes' clock gates
take the reset-end register, and leaf clusters of 120 um give every group tree three levels instead of
four. Run 42, `make signoff` of dd8a732 started from run 41's build folder, routed with its registers
at 1.97 to 2.85 ns by the flow's extraction (the own check, with sign-off's parasitics, read run 36's
final tree up to 0.42 ns later than that), and was stopped in the ECO's first round; no full pass of these commits has finished. The misses are listed in signoff/pending.

![Routed layout of run 36: macros, cells by unit, clock trunk and group trees](runs/layout.png)

## Targets and results

The layout figures are from run 32 (runs/16): `git clone` of commit 72dd07d into a new folder with an
empty build folder, then `make signoff` on eight threads, which ran every stage from synthesis to the
GDS (4 hours 35 minutes) and the sign-off command in full (every check, the modes func, capture and
shift, the slow, typical and fast corners, extracted parasitics, 5% OCV) beside our own checks. Rows
that run 32 had not yet reported at this writing keep run 25's figures (runs/15), and figures of later
commits and trials name their commit and run.

| target | specification | measured | commit, run |
|---|---|---|---|
| GCM-AES-256 throughput, maximum frames | at least 2,150 Mb/s | 3,244.1 Mb/s | f200640, run 25, signoff bench (bench_aes256_mbps) |
| verdict latency after the ICV's last beat | at most 14 cycles | 14 cycles in the signed-off runs; 17 cycles for short frames when SCs of one uplink share four SCI bytes at f200640, 14 cycles from 77970d1 (test=latency, in the signed-off runs) | f200640, run 25, signoff bench; c1455b4, CI trial |
| bench runs, RTL and both netlists | all pass | 12 of 12 (20 items); gatesim 24 of 24 | 72dd07d, run 32, signoff bench and gatesim |
| coverage | 90% of lines and branches | pass (10 of 10 items) | 72dd07d, run 32 |
| mutants caught | 26 of 30, 14 of 20 in control | pass, survivors 11, 12 and 101 | f200640, run 25; 037e0a1, signoff mutants |
| equivalence, RTL rules, structure, crossings | pass | pass (crossings 11 of 11, equiv 6 of 6) | 72dd07d, run 32 |
| clock | 117.5 MHz (8.51 ns) | setup -1.574 ns at the slow corner, 42 endpoints (TNS -20.99 ns), core reset synchronizer through the reset tree and a lane's job_ready into the scheduler; trial run 35 with the ECO's leaf balance: -1.27 ns (TNS -12.72 ns); run 36 (job_ready from a register): -0.555 ns on 25 endpoints (TNS -3.18 ns), u_buffer.read_pointer[1] to the egress's out_final[7] | 72dd07d, run 32, signoff slack; 2860ebe, run 35; 8f7975a, run 36, signoff slack |
| hold, recovery | closed in every mode and corner | hold, recovery and removal met in every mode and corner (capture and shift output setup -9.09 ns at scan_out[7], its group fixed in 5a32947); run 36: func hold -0.064 ns at the fast corner on 6 endpoints, capture and shift -0.003 ns on one SRAM address | 72dd07d, run 32, signoff slack; 8f7975a, run 36, signoff slack |
| insertion delay, skew | at most 3.0 ns, 0.6 ns | func, slow: 3.185 ns, 0.928 ns; fast: 1.751 ns, 0.683 ns; shift, slow: scan_clk0 3.420 ns and 1.659 ns, scan_clk1 3.587 ns and 0.882 ns, scan_clk2 3.115 ns and 0.458 ns, scan_clk3 3.127 ns and 0.743 ns. Trial run 35 (ECO leaf balance, flow extraction): registers 2.54 to 3.29 ns, 98% within 2.81 to 3.18 ns. Run 36 (flow extraction, slow): registers 2.11 to 3.47 ns routed, 2.62 to 3.17 ns after the ECO's first round. Run 42 (trunk to the roots, three-level trees): 1.97 to 2.85 ns routed, before the ECO. Own check on run 36's final layout: func slow insertion 3.591 ns, skew 0.821 ns; fast 2.042 and 0.706 ns; clock pin slew passes at every corner | 72dd07d, run 32, check-physical; 2860ebe, run 35; 8f7975a, run 36, ECO report; dd8a732, run 42 |
| clock pin slew, port skew | within Liberty's limits and 150 ps at typical | run 36: pass in every mode and corner (the BIST flags on the register trees from 5e220b1); run 32: typical 346 ps on 5 of 11,515 register clock pins, fast u_eb_lo A_CLK 0.458 ns against 0.380 ns (check-physical) | 8f7975a, run 36, signoff clocks; 72dd07d, run 32, check-physical |
| hold cells | under 8% of cell area | 1.03% (1,085 cells, 17,699 um2) | 72dd07d, run 32, check-physical |
| cells | about 33,000 (estimate) | 69,497 synthesized at d20ec9f; 1.717 mm2 of cells placed in run 32 (doc/plan.rst, size by unit) | 72dd07d, run 32 |
| outline | 5,745,000 to 5,803,600 um2, 1.295 to 1.305 wide to high | die 2796.00 x 2150.82 um (6,013,693 um2, 1.3000) at 52% starting utilization with the RTL of 77970d1, over the window derived at the RTL freeze (row macsec_ingress:goals); the goals check never reported, since the run was stopped in DRC | 72dd07d, run 32, floorplan |
| utilization | 52% at the start | 52.0% at the floorplan, 58.3% final | 72dd07d, run 32, check-physical |
| macros | 11 planned, 13 with three lanes | 13, legal, supplies reached | 72dd07d, run 32, signoff macros and grid |
| scan chains | 16, within 2%, flushed | 16 of 719 to 720 flops, all flushed on the final netlist, each named (runs 32 and 36); group 0 holds 36.2% of the scan flops, over 35%, and in run 36 81 flops reach scan_en through 101 buffers in series (scan-check fails); with the ring logic in group 1 (e8ffbff) the chains stitched in trial run 41 give 32.9%, 18.3%, 28.9% and 20.0%, scan-check passes | 8f7975a, run 36, scan-check and scan-sim; dd8a732, run 41, scan-check |
| memory BIST, reset | every macro; no unknown control output | pass, pass; each macro named (13 of 13) | 8f7975a, run 36, gate-bist and gate-reset |
| power, static IR drop | measured; at most 1.6% | power pass; IR not judged: the configuration's supply sources named run 25's tap positions on the larger die (fixed after the run) | 72dd07d, run 32, signoff power and ir |
| scan shift IR drop | at most 2% at 1.25 times | pass: VDD 0.51%, VSS 0.73% of 1.32 V at 1.25 times | 8f7975a, run 36, check-scan-ir |
| routing, antenna | no violation, layers Metal1 to Metal5 and the trunk on TopMetal1 | pass, pass; trunk on 1,219 um of TopMetal1; 29 signal nets on TopMetal1 after the ECO (check-physical layers fails) | 72dd07d, run 32, signoff routing and antenna, check-physical |
| electrical | within Liberty and SDC limits | slow: slew on 9 pins, capacitance on 2; typical 10 and fast 15 pins, all SRAM pins on tie cells of eight; run 36 with tie cells of two: one pin at the slow corner (u_eb_lo A_DIN[7], 0.614 ns against 0.595 ns), typical and fast pass | 72dd07d, run 32, signoff electrical; 8f7975a, run 36 |
| DRC, LVS | clean | LVS pass (13 of 13) in run 32, whose DRC was stopped unfinished (the three decks that finished found nothing); run 25: DRC clean (3 of 3, density not checked) | 72dd07d, run 32, signoff lvs; f200640, run 25, signoff drc |
| supply taps | four per rail on TopMetal2 | four per rail, two north and two south; every ring and strap a supply pin in the LEF | 72dd07d, run 32, check-physical; 9f737b8, views |
| hand-off views | built by make, rebuilt check | views/ of run 36's layout (8f7975a, make views-commit); views-check on run 25's: 23 of 23, fault cases 14 of 14 | 8f7975a, run 36, make views-files; 9f737b8, views-check on run 25 |

Open items are listed in signoff/pending and in the design review table (doc/design_review.rst). The
largest are the clock tree's insertion delay (3.185 ns in run 32 and 3.17 ns after run 36's first ECO
round: the top levels of the group trees span the die on Metal2 to Metal5, and the ECO's leaf balance
raises the early leaves to the latest rather than lowering it; e8ffbff and dd8a732 rebuild the top),
setup (long nets on weak cells, and the scheduler's lane choice), the ECO's signal wires on TopMetal1,
the outline, and a full pass that repeats its views. The shared-prefix fix adds about 0.10 mm2 of cells,
so the core sized at the specification's 52% starting utilization gives a die of 2796.00 x 2150.82 um
(6,013,693 um2, run 32), over the locked window of 5,745,000 to 5,803,600 um2 that was derived from the
frozen RTL: the goals check fails until one of the two is restated (row macsec_ingress:goals).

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

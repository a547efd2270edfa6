# macsec_ingress

The MACsec ingress engine of an automotive zonal Ethernet switch. One engine serves both 1000BASE-T1 uplinks: it
validates and decrypts IEEE 802.1AE frames (GCM-AES-128 and GCM-AES-256, 32-bit packet numbers) between two 64-bit
AXI4-Stream ports and puts the verdict in TUSER on the last beat. Keys, subkeys and tables are loaded over a
daisy-chained 16-bit register ring. The block is built flat in IHP SG13G2 at 117.5 MHz, with three AES lanes,
a 32-bit-per-cycle GHASH unit, 13 SRAM macros and staggered-clock full scan.

The design is not signed off. The RTL is not frozen.

![Placed layout](runs/layout.png)

## Targets and results

LAYOUT_AND_RESULTS_TABLE

## Contents

| folder | what |
|---|---|
| rtl/ | Verilog RTL, one module per file; macros, clock gates, clock muxes and synchronizers behind wrappers |
| tb/ | self-checking top-level testbench (twelve runs) |
| tests/ | unit tests (tests/unit), scan shift simulation (tests/scan), test inputs (tests/cases), known-answer vectors typed from the standards (tests/fixtures) |
| model/ | reference model in Python and the two Murphi models (model/murphi) |
| constraints/ | SDC by mode: func, capture, shift |
| flow/ | the Tcl flow: synthesis, scan, floorplan, power grid, placement |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | plan (the specification), interface, design review, integration notes |
| runs/ | table of runs, run records, layout picture |

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which judges every result; its verdict
SIGNOFF PASS is the only sign-off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, KLayout, Python 3 and
the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`. `make model` also needs Debian's `rumur`, which it installs.

## Use

    make ci          # the checks of every landing; .ci/run calls this
    make bench       # signoff: lock, design and the twelve bench runs
    make mutants     # signoff: mutants
    make model-check # reference model against the known answers
    make model       # the Murphi models (outside CI, about two minutes)
    make units       # unit tests of the lanes, GHASH, data plane and control plane
    make place       # synthesis, scan replacement, floorplan, power grid, placement
    make ci-flow     # the flow through global placement with its checks
    make early       # signoff --early on the placed database

The test command is `make ci`.

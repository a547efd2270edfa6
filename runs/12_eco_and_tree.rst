ECO route and the tree stage's fixes
====================================

Runs 14 and 15 of the table. Run 15 is a set of trials on run 13's routed database, to find why the
ECO stage's detailed route met about 1.09 million violations (runs 12 and 13); run 14 is the flow from
placement on, with the tree stage's fixes of commit b3204ee and the ECO stage of commit 9174489.

ECO trials on run 13 (run 15)
-----------------------------

Each trial read run 13's routed database (``build/flow-pass2/route/routed.odb``) on four threads and
was stopped once the detailed router's first iteration showed its trend; the router prints its count
of violations at 10% steps of each iteration.

=====  ===================================================================  =============================
trial  what the session did before ``detailed_route``                       violations in iteration 0
=====  ===================================================================  =============================
E1     removed fill, global route -start/-end_incremental, no change        0 at 10% (stopped)
E2     removed fill, no global route, no change                             0 at 10% (stopped)
E4     as E1, and the wires of the 2,295 nets at macro pins and ports       8,580; 757 and 24 after
       destroyed                                                            iterations 1 and 2 (stopped)
T1     new ECO script: extraction in the session, repair at both corners,   0 at 20%, then DRT-1010 on
       388 cells added, legalization with unchanged cells locked, 1,158     diagonal segments at SRAM
       nets routed again                                                    pins and ports (stopped)
T2     T1, and the nets at macro pins and ports routed again (3,399)        266,780 at 30% (stopped)
T3     T2 with the routed database extracted in a session of its own        1,915 at 50%, 4,343 at 60%
       (flow/extract.tcl) and only its SPEF read
=====  ===================================================================  =============================

The trials E1 to E4 had no extraction and no explosion; every session that extracted before routing
had one (runs 12 and 13: 263,510 at 30% and 1,089,246 at the end of the iteration; T2 266,780). The
extractor rewrites the wires of the database that it reads, so the ECO stage now extracts in a
separate session (flow/extract.tcl) and reads the SPEF. The nets at macro pins and ports are still
routed again, since T1 shows that the router cannot read its own diagonal segments back.

Tree stage (commit b3204ee)
---------------------------

Each fix was tried on run 13's databases before run 14 used it:

- Reset trees: the core reset's 964 buffers, a chain of buf_1 up to 15 deep, give way to a tree of
  848 buffers in 4 levels (buf_2 to buf_16, fanout 8 by bisection); recovery slack on run 13's tree
  database went from -0.01 to +2.92 ns before repair (estimated parasitics, slow corner).
- Ring tree: two delay cells after the ring clock mux take the ring tree from 0.59 to 1.84 ns below its
  mux, against group 0's 1.68 ns.
- Far clock sinks: ten registers more than 150 um from their clock driver on run 13's tree (the core
  reset synchronizer 711 and 522 um) move beside it; clock gates stay at their registers' centroid.
- Port buffers: 111 input and 117 output buffers (buffer_ports), the scan clocks held untouched.

Run 14
------

``make route`` from placement at commit b3204ee's scripts (synthesis, scan and floorplan as run 13's,
whose inputs were unchanged), then ``make gds`` at commit 9174489, both on eight threads, and ``make
signoff`` on the result.

- Tree stage: 111 input and 117 output port buffers; nine far registers moved (the largest 966 um,
  u_datapath.idle_state); ring tree 0.594 to 1.840 ns below its mux with two delay cells, against
  group 0's 1.684 ns; core reset tree 964 buffers removed and 848 placed in 4 levels, ring reset 24 and
  21 in 2; 986 hold buffers. After the stage's repair (estimated parasitics, slow corner): setup -0.93 ns
  on scan input paths, -0.22 ns on core_clk, hold +0.02 ns.
- Global route: no overflow; after repair setup -0.54 ns (TNS -53.8 ns), hold -0.19 ns, recovery
  +3.00 ns (run 13: -0.72, -75.7, -0.14 and -0.13 ns).
- Detailed route: 44,198 violations after the first iteration and none after the 17th, in 71 minutes
  (run 13: 124 minutes); 51 nets over an antenna rule.
- ECO: with extraction from its own session, setup -1.70 ns (TNS -75.1 ns) and hold -0.38 ns at both
  corners before repair; repair resized 150 cells, added 15 buffers and 370 hold buffers (385 cells),
  and 3,395 nets were routed again: 11,834 violations after the router's first iteration, none at the
  end; antenna rounds found 59 nets, then 4, then none. After it (flow extraction): setup -1.02 ns,
  TNS -99.75 ns, hold +0.05 ns.

Sign-off of run 14 (``make signoff`` at 9174489, the command on eight threads beside the own checks):

=============  ========  ====================================================================
check          result    figure or first miss
=============  ========  ====================================================================
lock, design   pass
size           pass      69,581 cells, buffers and ties aside
structure      pass
equiv, rtl     pass
bench          pass      20 of 20; 3,244.1 Mb/s, verdict latency 14 cycles (goals pass)
gatesim        pass      24 of 24
coverage       pass      100% of lines and branches
mutants        pass      28 of 30, 19 of 20 in control
crossings      pass      11 of 11
placement      pass      93,169 cells placed
grid, macros   pass
routing        pass      no router violation; wire 7.17 m
antenna        (pass)    every item passed; failed on its pending row, passed without it
clocks         (pass)    every item passed; failed on its pending row, passed without it
ir             (pass)    VDD 0.514%, VSS 0.559%; failed on its pending row, passed without it
power          pass      193.24 mW on the functional workload (typical corner)
corners        pass
parasitics     pass
sdc            pass
constrained    pass      26 of 26
exceptions     pass
lvs            pass      13 of 13
drc            pass      862 rules, no violation, 104 minutes
electrical     open      slew on 160 pins, capacitance on 93 (slow); SRAM pins at typical and fast
slack          open      func setup -1.571 ns (782 endpoints, TNS -359.9 ns); capture and shift
                         setup -2.400 ns (3 endpoints), hold -0.113 ns (1 endpoint, fast)
record         open      no runs/signoff.csv row, kept for a passing layout
=============  ========  ====================================================================

The verdict line was ``SIGNOFF FAIL ... failed: antenna, ir, clocks; open: slack, electrical,
record``. The three failures were the pending rows themselves ("nothing fails under the pending row:
remove the row"); with the rows removed, ``signoff run --only antenna,clocks,ir`` on the same layout
passed all three (antenna 1 of 1, clocks 36 of 36, ir 2 of 2).

Own checks (build/own-checks.log): scan-check, scan-sim, gate-bist, gate-reset and check-scan-ir pass
(shift IR drop at 1.25 times: VDD 0.40%, VSS 0.45% at the fast corner; run 12: VSS 8.25%), each with
its fault case caught. check-physical fails on insertion delay (3.629 ns, slow, func), skew (1.159 ns
slow, 0.623 ns fast) and the two counter SRAMs' A_CLK slew at the fast corner; hold cells 1.57%,
utilization 57.3%, taps, layers, TopMetal2 spacing and chain balance pass. Its fault harness misses the
skew and slew cases, as on run 12 (signoff/pending).

Run 16: a second ECO round
--------------------------

flow/eco.tcl of commit 9174489, run by hand on four threads with run 14's ECO database as its input
(build/eco2), then flow/final.tcl and flow/gds.py, and ``signoff run --only slack,electrical`` on the
result. Repair resized 15 cells and added 2 buffers (17 cells); 2,406 nets were routed again (12
violations after the router's first iteration, none at the end; one antenna net, then none). The flow's
extraction read setup -0.38 ns (TNS -9.46 ns) and hold +0.05 ns after it.

=====================  =====================================  =====================================
sign-off item          run 14 (one round)                     run 16 (two rounds)
=====================  =====================================  =====================================
setup, func, slow      -1.571 ns, 782 endpoints, TNS -359.9   -0.902 ns, 354 endpoints, TNS -79.04
setup, capture, slow   -2.400 ns, 3 endpoints                 -2.351 ns, 3 endpoints
hold, capture, fast    -0.113 ns, 1 endpoint                  -0.113 ns, 1 endpoint
slew, slow             160 pins                               157 pins
capacitance, slow      93 pins                                97 pins
=====================  =====================================  =====================================

The flow runs both rounds since commit 1d675b9. The sign-off command reads about 0.5 ns more setup
miss than the flow's own extraction (run 14: -1.571 against -1.02 ns; run 16: -0.902 against
-0.38 ns): its 5% OCV derates and its extraction corners.

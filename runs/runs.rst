Runs
===  ============================  =========================  ========  ========  =========  ========  ===  ==========  ======
run  design                        stage reached              WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC  area (um2)  record
===  ============================  =========================  ========  ========  =========  ========  ===  ==========  ======
1    stand-in data plane           detailed placement         -1.38     -8.09     -0.53      not run   --   1,035,050   01
2    RTL, timing-driven placement  detailed placement         -17.33    -8,832    -0.54      0         --   1,574,179   02, 03
3    RTL, wirelength placement     detailed placement         -18.55    -35,281   -0.56      not run   --   1,521,251   04
4    RTL after first fixes          detailed placement         -1.96     -177.6    -0.56      0         --   1,367,170   05
5    run 4 with lane regions       global placement (failed)  --        --        --         --        --   --          06
6    later RTL                     detailed placement         -1.84     -16.66    -0.56      0         --   1,373,760   --
7    later RTL                     detailed placement         -1.65     -10.90    -0.56      0         --   1,359,907   --
8    RTL of the last round         detailed placement         -1.95     -37.58    -0.56      0         --   1,373,107   07
9    RTL of commit ad44f6e         detailed placement         -0.13     -0.82     -0.57      0         --   1,375,881   08
10   run 9, tree trials 1 to 4     clock tree                 -0.02     -0.02     +0.03      --        --   --          09
11   run 9 with trial 3 tree       global route, stopped      -1.19     -229      +0.05      0 (2nd)   --   --          10
12   make gds at 06422cf           routed, signed off (FAIL)  -2.25     -759.8    -0.24      0         0    1,517,749   10, 11
13   run 12 with the grid fix      routed, ECO stopped        -0.55     -85.8     +0.05      0         0    --          10
14   make gds at 9174489           signed off (FAIL)          -1.57     -359.9    -0.11      0         0    1,548,280   12
15   ECO trials on run 13          ECO route, stopped         --        --        --         --        --   --          12
16   run 14, second ECO round      slack, electrical only     -0.90     -79.0     -0.11      --        --   --          12
17   clean checkout of 5a8a63b     signed off (FAIL)          -1.18     -82.2     -0.10      0         1    1,548,641   13
18   run 14, tree of d92effc       detailed route             -1.25     -35.07    -0.38      0         --   --          13
19   run 16, ECO trial round 3     slack, electrical only     -0.61     -25.5     -0.60      --        --   --          13
20   run 16, ECO of 4b6b631        slack, electrical only     -0.86     -30.5     +0.01      --        --   --          13
21   clean checkout of f0508a8     signed off (FAIL)          -0.63     -55.6     +0.003     0         0    1,539,789   14
22   RTL of d20ec9f, tree 5fdf938  global route               -0.69     -96.7     -0.04      0         --   --          14
23   run 22 with calibrated RC     global route, DR stopped   -0.52     -19.3     +0.02      0         --   --          14
24   run 23, tree of f796b38       clock tree                 -0.42     -10.05    +0.04      --        --   --          14
25   clean checkout of f200640     signed off (FAIL)          -1.60     -84.04    -0.267     0         0    1,544,434   15
26   run 25, own tree and trunk    detailed route             -0.63     -11.60    +0.02      0         --   --          15
27   run 26, clones of 4, balance  clock tree                 -0.23     -3.05     +0.02      --        --   --          15
28   run 27 with clones of 6       clock tree, stopped        --        --        --         --        --   --          15
29   run 26 with group balance     global route               -0.25     -3.79     -0.04      0         --   --          15
30   run 29 with gate buffers      global route               -0.26     -4.12     -0.12      0         --   --          15
31   run 25, ECO round in shift    ECO repair                 --        --        +0.05      --        --   --          15
32   clean checkout of 72dd07d     signed off (see record)    -1.57     -20.99    met        0         --   1,717,353   16
33   run 32's floorplan, 5e220b1   global route               -0.35     -2.27     -0.15      0         --   --          16
34   run 26, ECO group balance     ECO round 1, stopped       --        --        --         --        --   --          16
35   run 32, ECO leaf balance      ECO round 2                -1.27     -12.72    -0.18      --        --   --          16
36   clean checkout of 8f7975a     ECO (see record)           -0.99     -61.57    -0.28      0         --   --          17
37   run 32's tree, root trunk     global route               -1.65     -18.25    -0.05      0         --   --          17
38   run 36's floorplan, e8ffbff   detailed route             -0.43     -21.99    -0.10      0         --   --          17
39   synthesis of e8ffbff          global route               -0.02     -0.05     +0.03      0         --   --          17
40   run 39, clusters of 120 um    global route               -0.16     -3.39     0.00       0         --   --          17
41   synthesis of dd8a732          global route               -0.21     -1.48     +0.02      0         --   --          17
42   dd8a732, run 41's build       detailed route             -0.41     -14.38    -0.21      0         --   --          17
43   6df5ceb, run 42's build       signed off (see record)    -0.103    -0.127    -0.117     0         0    1,765,355   18
44   run 42's stitched, 8771165    detailed route             -0.61     -24.60    -0.10      0         --   --          18
45   run 42 routed, antenna trial  ECO antenna repair         --        --        --         --        --   --          18
46   run 42's stitched, fdd80c1    clock tree                 -0.08     -0.08     +0.01      --        --   --          18
47   run 43's round 2, ring leg    ECO round 3                --        --        +0.01      --        --   --          18
48   run 42's stitched, buf_8/16   global route               -0.20     -0.32     +0.02      0         --   --          18
49   run 43's round 2, ring loop   ECO round 3                --        --        +0.05      --        --   --          18
50   clean checkout of dad6fca     signed off (see record)    -0.45     -3.461    +0.043     0         0    1,762,922   19
51   run 50's ECO, setup round    signed off (slack only)    -0.027    -0.041    +0.044     --        --   --          19
52   clean checkout, 875b62e ECO  signed off (see record)    -0.049    -0.092    +0.029     0         --   1,763,878   20
53   run 50 round 3, macro bufs   ECO round 4                -0.09     -0.24     +0.05      --        --   --          20
54   run 53, second setup round   ECO round 5                -0.23     -0.68     +0.05      --        --   --          20
55   run 50 round 3, no swaps     ECO round 4 (see record)   --        --        --         --        --   --          20
56   clean checkout, ffd6d6c ECO  ECO round 2, stopped       -0.16     --        --         --        --   --          21
57   run 52's ECO, fifth round    slack, electrical only     +0.056    0         +0.030     --        --   --          21
58   run 52's ECO, TopMetal1 nets  reroute of 14 nets         --        --        --         --        --   --          21
59   trial 58 with TM1 blocked     detailed route, stopped    --        --        --         --        --   --          21
60   clean checkout of 1e0662f    signed off (see record)    +0.004    0         +0.047     0         0    1,766,200   22
61   run 60's ECO round 1, layers  reroute of 23 nets         --        --        --         --        0    --          22
62   run 60 routed, c0c04a6 ECO   signed off (see record)    +0.025    0         +0.051     --        0    1,765,750   22
63   run 60's stitched, A0 bufs   global route               -0.16     -0.26     --         0         --   --          22
64   clean checkout of 9986b5c    ECO round 2, stopped       -0.15     --        --         0         --   --          23
66   clean checkout of de375cb    signed off (see record)    +0.091    0         +0.049     0         0    1,795,478   23
67   run 66's ECO, clock layers   reroute of 1 clock net     --        --        --         --        0    --          23
68   run 66's tree, scan legs     global route               --        --        --         --        --   --          23
70   clean checkout of 9a1eb41    GDS, checks stopped        -0.10     -0.27     +0.04      0         0    --          24
71   run 70's route, 54fa4b3      signed off (see record)    +0.011    0         +0.055     0         0    1,817,004   24
72   clean checkout of 3716ea9    GDS, command stopped       -0.493    -2.72     --         0         --   --          25
73   run 72 + tuning, 5755791     signed off (see record)    +0.051    0         +0.051     0         0    1,793,543   25
74   run 72 + window, 65113f0     signed off (see record)    +0.012    0         +0.051     0         0    1,793,576   26
75   clean checkout of a057aa8    layout and timing checks   +0.059    0         +0.050     0         --   1,793,647   28
76   clean checkout of cbab032    ECO round 1, stopped       -0.13     -0.37     --         0         --   --          29
77   clean checkouts of 5c078f4   see record                 -0.13     -0.37     --         0         --   --          29
===  ============================  =========================  ========  ========  =========  ========  ===  ==========  ======

Runs 10 to 13 report slow-corner figures: run 10 after the tree's repair with estimated parasitics, runs
11 and 13 at global route after repair, run 12 from the sign-off command with extracted parasitics and
5% OCV (func mode; area is the standard-cell area without fill and diodes). Run 11's overflow figure is
for its second global route settings; the first, stopped after 18 extra iterations, had overflow. Run 13
routed with no router violation and 42 nets over an antenna rule (234 in run 12); its ECO stage met the
same 1.09 million violations after the detailed router's first iteration as run 12's and was stopped.
Runs 14 and 16 give the sign-off command's figures: run 14 from the full run (func setup at the slow
corner; the hold column is the worst of every mode, -0.11 ns in capture and shift at the fast corner,
while func hold is met at every corner), run 16 from its slack and electrical checks alone. Run 15 is
the set of ECO trials on run 13's routed database (runs/12).

Run 17 is ``make signoff`` on a clean checkout with an empty build folder: every stage from synthesis to
the GDS and the sign-off command in full beside the own checks. Its figures are the command's (func setup
at the slow corner; the hold column is the worst of every mode, -0.10 ns in capture and shift at the fast
corner; recovery -1.03 ns; one DRC violation). Run 18 gives the flow's own extraction of its routed
database before the ECO (slow corner), run 19 the command's slack and electrical checks alone (hold
-0.60 ns at two SRAM data inputs, in every mode) and run 20 likewise (hold met in every mode).

Run 21 is ``make signoff`` on a clean checkout of commit f0508a8 with an empty build folder; its figures
are the command's (func setup at the slow corner; the hold column is the worst of every mode and corner;
area is the standard-cell area from check-physical; DRC failed only on the stale pending row of run 17's
space). Runs 22 to 24 are trials from synthesis of the RTL
of d20ec9f on four threads, with each stage's own report at the slow corner: run 22 with the platform's
wire RC, runs 23 and 24 with the calibrated RC of 0027870 (runs/14).

Run 25 is ``make signoff`` on a clean checkout of commit f200640 with an empty build folder; its figures
are the command's as for run 21 (the hold column is capture and shift at the slow corner). Runs 26 to 30
are trials on run 25's stitched database on four threads, with each stage's own report at the slow
corner (run 26: global route figures; its detailed route ended with no violation). Run 31 is the ECO's
shift-mode hold round run once more on run 25's final database (runs/15).

Run 32 is ``make signoff`` on a clean checkout of commit 72dd07d with an empty build folder; its figures
are the command's (func setup at the slow corner; hold met in every mode and corner; area is the
standard-cell area from check-physical; DRC as the record gives it). Run 33 is a trial from run 32's
floorplan to global route with the scripts of 5e220b1, runs 34 and 35 ECO trials on routed databases
(run 35: the ECO's own report after its second round, slow corner) (runs/16).

Run 36 is ``make signoff`` on a clean checkout of commit 8f7975a with an empty build folder; the row gives
the flow's extraction of its routed database before the ECO (slow corner, func; hold the worst of that
report), since the sign-off command had not reported when the record was written. Runs 37 to 41 are
trials with each stage's own estimate at the slow corner, at global route, except run 38, whose row
gives the flow's extraction of its routed database (runs/17). Run 42 is ``make signoff`` of dd8a732
started from run 41's build folder, stopped in the ECO; its row gives the flow's extraction of its
routed database.

Run 43 is ``make signoff`` of commit 6df5ceb on run 42's build folder, whose stages from synthesis to
detailed route were built for dd8a732 from the same inputs; its figures are the command's (func setup at
the slow corner; the hold column is the worst of every mode and corner, output hold at the ring's ports in
capture and shift; area is the standard-cell area from check-physical). Runs 44 to 49 are trials on run
42's and run 43's databases on four threads (run 45 on two), with each stage's own figures at the slow
corner (runs/18); run 44's row gives the flow's extraction of its routed database, as run 42's does.

Run 50 is ``make signoff`` of commit dad6fca from a clean checkout with an empty build folder on
fourteen threads, the release run; its figures are the command's (func setup at the slow corner, the
worst hold of every mode and corner, standard-cell area from check-physical). Run 51 is a fourth ECO
round (setup by sizing alone, commit 24bc52e) on run 50's ECO database on four threads, judged by the
command's slack and electrical checks alone on its final database (runs/19).

Run 52 is ``make signoff`` on eight threads from a clean checkout of commit 74b5056 with an empty build
folder, advanced to commit 875b62e before its ECO stage began (875b62e changes only the ECO's script,
which no earlier stage reads); its figures are the command's (func setup at the slow corner, the worst
hold of every mode and corner, standard-cell area from check-physical). Runs 53 and 55 are fourth ECO rounds on
run 50's third-round database, run 54 a fifth round on run 53's, on three or four threads, with the
flow's extraction after rerouting at the slow corner (runs/20).

Run 57 is the ECO's fifth round (commit ffd6d6c) on run 52's ECO database on three threads, judged by
the command's slack and electrical checks on its final database; run 58 reroutes run 52's 14 nets on
TopMetal1 with the plan's signal range for the global router, and run 59 the same with TopMetal1 blocked
beside the trunk (runs/21).

Run 64 is ``make signoff`` of 9986b5c from a clean checkout on seven threads, stopped in the ECO's second
round when its runs were stopped; its row gives the first round's flow extraction. Run 66 is ``make signoff`` of
commit de375cb from a clean checkout with an empty build folder on fifteen threads; its figures are the
command's (func setup at the slow corner, the worst hold of every mode and corner, standard-cell area
from check-physical). Trial 67 runs the ECO's layer round with clock nets on run 66's ECO database, and
trial 68 the route stage with the scan clock legs as trunks on run 66's tree, on four threads each
(runs/23).

Run 70 is ``make signoff`` of 9a1eb41 (the scan clock legs as trunks and the clock layer rounds of
80f5ced) from a clean checkout with an empty build folder on fifteen threads; it reached the GDS and was
stopped in its checks, and its row gives the flow's extraction after the second ECO round. Run 71 runs
the ECO of 54fa4b3 on run 70's routed database (``make signoff`` from a clean checkout of 54fa4b3 with
run 70's build folder up to detailed routing, whose inputs 54fa4b3 leaves unchanged); its figures are
the command's as for run 66 (runs/24).

Run 72 is ``make signoff`` of 3716ea9 (the five repairs) from a clean checkout with an empty build folder
on twelve threads; the machine stopped while its command ran DRC, and its row gives the command's func setup
slack, reported before the stop (its hold item had passed). Run 73 is run 72's build folder carried on by ``make signoff`` in a
checkout of 5755791, which adds the tuning round after the ECO (flow/eco_tune.tcl) and changes no earlier
stage, so make started at that round; its figures are the command's as for run 66 (runs/25).

Run 74 is run 72's build folder carried on by ``make gds`` in a checkout of 65113f0, which changes only
the tuning round (the clock window), so make started at that round; its figures are the command's,
``signoff run --record`` in a checkout of edfba30 (runs/26).

Run 75 is ``make gds`` of a057aa8 with an empty build folder, every flow stage on the pinned twelve
threads; its figures are the command's, ``signoff run --record`` over the layout and timing checks alone
(with equiv, structure, crossings, gatesim and lvs in a run of their own; DRC, rtl and the bench were
not run on it; runs/28).

Run 76 is ``make gds`` of cbab032 (every layout stage on eight threads) with an empty build folder,
stopped in its first ECO round; its row gives the global route's estimate. Its stages were repeated
from their own inputs to find which of them repeat (runs/29). Run 77 is two clean builds of 5c078f4
side by side, 77a on processors 0 to 7 and 77b on 7 to 14; its row gives the global route's estimate,
and the record the stage it had reached (runs/29).

The burst latency search on 75d517e is a bench search, not a layout run, and has no row here; its
record is runs/27.

Runs
====

Each run that decided something has a record beside this table. Setup
slack is read at the slow corner and hold at the fast corner, both with OCV
and uncertainty. Areas count cells and macros, and cell counts are instances
without fill, macros included.

===============  =======  ============  =========  ====  =========  ========  ===  ==========  =======  ===================
Run              Commit   Stage         WNS (ns)   TNS   Hold (ns)  Overflow  DRC  Area (um2)  Cells    Record
===============  =======  ============  =========  ====  =========  ========  ===  ==========  =======  ===================
trial synthesis  de65f12  synthesis     0.00 est   0     -          -         -    2,464,821   101,218  Trial synthesis at 16 lanes
1                05fb890  placement     +0.37      0     -          -         -    2,760,762   111,929  Placement timing of the first full layout
1                05fb890  global route  +0.15      0     +0.10      0         -    2,889,726   116,334  Placement timing of the first full layout
1                05fb890  GDS           +0.48      0     +0.09      0         0    2,889,726   116,334  Placement timing of the first full layout
1                05fb890  sign-off      +0.291     0     +0.014     -         0    2,889,726   116,334  Sign-off of the first layouts
2                5f1355e  sign-off      +0.015     0     +0.041     0         0    2,893,121   116,572  Sign-off of the first layouts
3                6266afb  sign-off      +0.090     0     +0.050     0         0    2,927,776   -        Sign-off of the first layouts
5                33c12bc  sign-off      +0.590     0     +0.098     0         0    3,032,616   126,962  Sign-off of the first layouts
6                33c12bc  placement     -0.38 aim  -170  -          -         -    2,813,367   117,341  Sign-off of the first layouts
6                33c12bc  GDS           -0.68 aim  -322  +0.07      0         0    3,021,570   126,995  Sign-off of the first layouts
6                33c12bc  sign-off      +0.250     0     +0.046     0         0    3,021,570   126,995  Sign-off of the first layouts
6                de117a6  whole run     +0.250     0     +0.046     0         0    3,021,570   126,995  Whole sign-off runs
CI               de117a6  GDS           -0.78 aim  -385  +0.04      0         0    3,050,751   -        -
7                2b282b8  placement     -0.34 aim  -128  -          -         -    2,817,290   117,559  Sign-off of the first layouts
7                2b282b8  GDS           -0.13 aim  -2    +0.11      0         0    3,027,397   125,935  Sign-off of the first layouts
7                2b282b8  sign-off      +0.833     0     +0.092     0         0    3,027,397   125,935  Sign-off of the first layouts
7                2b282b8  whole run     +0.833     0     +0.092     0         0    3,027,397   125,935  Whole sign-off runs
7                12d1c3c  whole run     +0.833     0     +0.092     0         0    3,027,397   125,935  Whole sign-off runs
CI               cda3aec  GDS           -0.13 aim  -2    +0.11      0         0    3,027,397   -        -
fe ports         5c0b31d  GDS           -0.27 aim  -39   +0.11      0         0    3,044,121   127,253  Front-end port registers at their pins
fe ports         5c0b31d  sign-off      +0.666     0     +0.074     0         -    3,044,121   127,253  Front-end port registers at their pins
8                7270b60  placement     -0.32 aim  -118  -          -         -    2,830,539   -        Whole sign-off runs
8                7270b60  GDS           -0.16 aim  -21   +0.11      0         0    3,035,032   125,876  Whole sign-off runs
8                7270b60  GDS, reading  +0.828     0     +0.124     0         0    3,035,032   125,876  Whole sign-off runs
8                7270b60  sign-off      +0.825     0     +0.078     0         0    3,035,032   125,876  Whole sign-off runs
9                d92f212  placement     -0.30 aim  -88   -          -         -    2,825,036   -        Release 1.1
9                d92f212  GDS           -0.08 aim  -1    +0.11      0         0    3,040,494   128,357  Release 1.1
9                d92f212  GDS, reading  +0.563     0     +0.114     0         0    3,040,494   128,357  Release 1.1
9                d92f212  sign-off      +0.563     0     +0.114     0         0    3,040,494   128,357  Release 1.1
10               fbba059  placement     -0.31 aim  -138  -          -         -    2,818,451   -        Release 1.1
10               fbba059  GDS           -0.18 aim  -22   +0.12      0         0    3,065,719   130,567  Release 1.1
10               fbba059  GDS, reading  +0.654     0     +0.110     0         0    3,065,719   130,567  Release 1.1
10               fbba059  sign-off      +0.607     0     +0.110     0         0    3,065,719   130,567  Release 1.1
11               trial    GDS, reading  +0.203     0     +0.086     -         0    2,854,567   118,673  Release 1.2
11               trial    sign-off      +0.448     0     +0.083     -         -    2,854,567   118,673  Release 1.2
12               trial    GDS, reading  +0.165     0     +0.072     -         0    2,835,187   118,090  Release 1.2
13               trial    GDS, reading  +0.178     0     +0.077     -         0    2,841,146   118,101  Release 1.2
13               trial    sign-off      +0.319     0     +0.075     -         -    2,841,146   118,101  Release 1.2
14               5679e04  placement     +0.00      0     -          -         -    2,760,024   -        Release 1.2
14               5679e04  global route  +0.11      0     +0.05      0         -    2,848,505   -        Release 1.3
14               5679e04  GDS, reading  +0.177     0     +0.032     0         0    2,836,200   117,306  Release 1.2
14               5679e04  sign-off      +0.311     0     +0.029     0         0    2,836,200   117,306  Release 1.2
ECO 1            dd99c26  ECO, reading  +0.165     0     +0.032     0         0    2,850,717   118,217  Release 1.3
ECO 1            dd99c26  sign-off      +0.312     0     +0.030     0         0    2,850,717   118,217  Release 1.3
ECO 1            30a6d0b  whole run     +0.312     0     +0.030     0         0    2,850,717   118,217  Release 1.3.1
15               f260f53  GDS, reading  +0.167     0     +0.030     0         0    2,860,132   -        Release 1.4
15               f260f53  sign-off      +0.398     0     +0.009     -         -    2,860,132   -        Release 1.4
16               75c874c  GDS, reading  +0.164     0     +0.031     0         0    2,861,126   -        Release 1.4
16               75c874c  sign-off      +0.326     0     +0.002     -         -    2,861,126   -        Release 1.4
17               2a3d860  placement     +0.00      0     -          -         -    2,750,573   -        Release 1.4
17               2a3d860  global route  +0.34      0     +0.05      0         -    2,868,625   -        Release 1.4
17               2a3d860  GDS, reading  +0.247     0     +0.050     0         0    2,880,609   -        Release 1.4
17               2a3d860  whole run     +0.323     0     +0.048     0         0    2,880,609   -        Release 1.4
17               4fbda8f  release run   +0.323     0     +0.048     0         0    2,880,609   115,383  Release 1.4
18               2207fda  GDS, reading  -0.102     -     +0.049     -         -    2,881,371   -        Release 1.5
19               ee31c93  GDS, reading  +0.183     0     +0.050     -         -    2,864,905   -        Release 1.5
20               trial    GDS, reading  +0.290     0     +0.051     -         -    2,875,069   -        Release 1.5
21               a81721f  GDS, reading  +0.183     0     +0.048     -         -    2,867,097   -        Release 1.5
22               trial    GDS, reading  +0.171     0     +0.040     -         -    2,894,674   -        Release 1.5
23               trial    GDS, reading  +0.197     0     +0.051     -         -    2,885,471   -        Release 1.5
24               trial    GDS, reading  +0.167     0     +0.043     -         -    2,884,089   -        Release 1.5
25               e466b07  GDS, reading  +0.166     0     +0.051     -         0    2,875,933   -        Release 1.5
26               2a829e5  GDS, reading  +0.166     0     +0.051     -         0    2,875,933   -        Release 1.5
26               23f7af0  sign-off      +0.352     0     +0.046     -         -    2,875,933   115,324  Release 1.5
26               23f7af0  release run   +0.352     0     +0.046     -         0    2,875,933   115,324  Release 1.5
27               b585e67  GDS, reading  +0.172     0     +0.045     -         0    2,878,457   -        Release 1.5.1
27               0480ff6  sign-off      +0.316     0     +0.039     -         -    2,878,457   114,897  Release 1.5.1
27               0480ff6  release run   +0.316     0     +0.039     -         0    2,878,457   114,897  Release 1.5.1
28               dba2817  GDS, reading  +0.128     0     +0.050     -         -    2,864,604   -        Release 1.5.2
29               175e1ee  GDS, reading  +0.159     0     +0.048     -         0    2,860,516   -        Release 1.5.2
29               5682636  sign-off      +0.343     0     +0.009     -         -    2,860,516   114,100  Release 1.5.2
29               5682636  release run   +0.343     0     +0.009     -         0    2,860,516   114,100  Release 1.5.2
===============  =======  ============  =========  ====  =========  ========  ===  ==========  =======  ===================

The synthesis slack is its estimate of the layout, met by 2 ps. Its own
timing, with wires by fanout and ideal clocks, reads -1.40 ns. Rows marked
aim are the flow's own reading after it began to aim at sign-off, which is
0.85 to 0.93 ns below sign-off's. Runs 1 to 5 are on the trial RTL (``de65f12``
for run 1, ``ee46beb`` after), runs 6 and 7 on the RTL of ``5f3ca22``.
``cda3aec`` rebuilds the layout of run 7 byte for byte. The hand-off views
of run 7 and their checks are recorded under Hand-off views. The fe ports
rows take the netlist of run 7 with the port registers fixed at their pins,
and their sign-off row is from its slack and clocks checks alone.

Run 8 is the closure layout: the RTL of ``47396bc`` with the SRAMs' clock
latency set by the flow, the port registers fixed at their pins and an ECO
stage on the routed database. Its "GDS, reading" row is the flow's timing
under sign-off's reading, which the route gate judges, and its sign-off row
comes from ``signoff run --only`` of the checks that give the record's
figures (The flow's timing reading against sign-off's; Whole sign-off runs,
Closure). The floorplan trial with the inner macros facing the core is
recorded apart (Floorplan trial: inner macros facing the core).

Runs 9 and 10 are the two builds of release 1.1 from clean checkouts, with
the scan modes timed and repaired in every stage and the capture mode in
sign-off; from run 9 on, slack is the worst of the three modes. Run 9
passed sign-off but failed the floorplan check on the depth of the scan
enable network, which run 10 mends (Release 1.1).

Runs 11 to 14 are the builds of release 1.2, whose repairs aim at
sign-off's reading with margins of their own, so from run 11 on every row
is under sign-off's reading and none is marked aim. Runs 11 and 12 take
run 10's netlist: run 11 the flow of the working tree before ``6dea37f``,
whose routed repair still mended hold and whose recovery aimed at 0.15 ns,
and run 12 the flow of ``6dea37f``. Run 13 adds the loop unit's clock gates
(``2cbe306``), and run 14 is the delivered layout of release 1.2, built
from a clean checkout of ``5679e04``, whose hold repairs pad no end that
meets the margin. Runs 11 to 13 were built at 6 threads from copies of the
working tree and timed by ``signoff run --only`` of the checks that give
the record's figures (runs 11 and 13). Global-route overflow was not read for runs 11 to 13, and run 14's only for release 1.3 (below).

runs/signoff.csv holds the main figures of the last recorded run. It is
written by ``signoff run --record`` (ECO 1 at ``0613088``, and at ``0835cbb`` for release 1.3; run 14 at ``5679e04``; before it run 10 at ``fbba059`` and run 8 at ``7270b60``, with ``--only``
of the checks that give those figures, because sign-off refuses
``--record`` in a release run) and is not edited by hand; each whole run's
record check compares with it. Global-route
overflow counts edges over their full capacity; every edge over the adjusted
capacity still had free tracks.

Run 14's global route was read again for release 1.3 (logs/4_1_groute.log
of a rebuild at 8 threads, equal to run 14): 737 gcell edges over the
adjusted capacity by 1,958 tracks before its repairs and 684 by 1,348
after, all with free tracks, so its overflow is 0. ECO 1 is the SRAM test
bypass on run 14's final database (Release 1.3). Its reading row is the
flow's timing under sign-off's reading after the ECO stage and the finish
stage, and its incremental global route left 2 edges over the adjusted
capacity by 2 tracks, with free tracks. Its sign-off row is the ``--record``
run on the ECO's layout, which the release run repeated. Its whole-run row
is release 1.3.1's ``--record`` run, a plain whole run with the DRC deck's
extra rules on the same layout with the logical ECO netlist as the
synthesized netlist (``30a6d0b``, SIGNOFF PASS), which wrote
runs/signoff.csv at ``0613088``; the release run of release 1.3.1 repeated
it (Release 1.3.1).

Runs 15 to 17 are the layouts of release 1.4, a new full layout with the
SRAM test bypass in the RTL, the release registers and clock gates of
``2ead7ef``, the transition limits and the designed reset, ``scan_mode``,
``scan_en`` and tie distribution. Each was built at 8 threads in the
working build in about 7 minutes from synthesis to GDS. The sign-off rows
of runs 15 and 16 are ``signoff run --only`` of the timing, electrical,
clocks and power checks; run 16 failed electrical on a gated clock tree
that ran round a macro, and runs 16 and 17 differ in the fixes of the
Release 1.4 record. Run 17's whole-run row is the ``--record`` run, a plain
whole run with the DRC deck's extra rules (SIGNOFF PASS), which wrote
runs/signoff.csv at ``36a543b``. Global-route overflow counts edges over
their full capacity: run 17 left 663 gcell edges over the adjusted capacity
by 1,628 tracks after its repairs, all with free tracks. Cell counts of run
17 are in the Release 1.4 record. Its release-run row is ``make signoff`` with
``--release`` in a clean clone of ``4fbda8f`` (SIGNOFF PASS, every project check
passed).

Runs 18 to 26 are the layouts of release 1.5, which mends four defects of
release 1.4's RTL. Each was built at 8 threads in the working build, about
12 minutes from synthesis to GDS, and read by the flow's reading of
sign-off's parasitics and by ``make release-figures``; their reading rows
give the final stage's figures. Run 18 holds the register file's mend
alone, runs 19 and 20 the three RTL mends before the loop unit's, and runs
21 to 26 all four. Runs 20 and 22 to 24 were built from the working tree
between commits: run 20 with the flow of ``6dcdc29`` and the RTL of
``ee31c93``, and runs 22 to 24 with the changes of ``e466b07`` in part. The
router DRC column is read by the route gate, which ran on runs 25 and 26. Each run's failure and
the change that answered it are in the Release 1.5 record. Run 26's
sign-off row is ``signoff run --record`` with ``--only`` of the checks that
give the record's figures, which wrote runs/signoff.csv at ``23f7af0``, and
its release-run row is ``make signoff`` with ``--release`` in a clean clone
of ``23f7af0``. Global-route overflow was not read for these runs.

Run 27 is the layout of release 1.5.1, release 1.5's RTL with the clock
network held to its transition limit. It was built at 8 threads in the
working build from the layout inputs of ``b585e67``, about 12 minutes from
synthesis to GDS, and read by the flow's reading of sign-off's parasitics,
the route gate and ``make release-figures``. Its sign-off row is
``signoff run --record`` with ``--only`` of 25 checks, which wrote
runs/signoff.csv at ``0480ff6``, and its release-run row is ``make
signoff`` with ``--release`` in a clean clone of ``0480ff6``. Global-route
overflow was not read.

Runs 28 and 29 lay out release 1.5.2's RTL, with the stacker slice's commit
guard mended. Run 28, from ``dba2817``, failed the release figures with a
clock network pin at 0.645 ns, where global routing had sent two clock nets
round a pair; run 29, from the layout inputs of ``175e1ee``, routes the
clock nets first within a bound on their length. Both were built at 8
threads in the working build, about 14 minutes from synthesis to GDS. Run
29's sign-off row is ``signoff run --record`` with ``--only`` of 25 checks,
which wrote runs/signoff.csv at ``5682636``, and its release-run row is
``make signoff`` with ``--release`` in a clean clone of ``5682636``. The
router DRC column of run 29 is the route gate's; the route gate did not run
on run 28. Global-route overflow was not read as a figure.

The final netlist of run 7 has gate-level checks of its own, for update
throughput, the scan chains, scan shift and scan capture, recorded in
Gate-level checks of layout run 7.

The logic that scan can't reach past the SRAMs is counted on the final
netlists of runs 8 to 10 in SRAM cones under scan. The ``scan_en`` network
in capture is timed on runs 8 to 10 in Scan enable in scan capture, and
every port of the delivered views in Port table of the release views.

==========================
Release 2.0: SIGNOFF PASS
==========================

Release 2.0 is commit 6948697, and its hand-off is lfnst_x8, the eight-lane block. The commit
holds lfnst_x8's frozen RTL and flow of run x8-1 (runs/x8-1.rst), the specification's die-area
goal and the directed test of short candidates. The release run took a clean checkout of 6948697,
placed beside the specification's lock, with build/ empty, on 2026-12-23:

1. ``make signoff THREADS=8 SIGNOFF_ARGS=--release``, 22:03 to 02:03 UTC (240 minutes in one make
   call), ended with exit status 0. It rebuilt release 1.0, release 1.1's ECO and lfnst_x8 from
   synthesis, signed off each of the three with the release bars and ran every own check on all
   three.
2. ``make x8-check-floorplan``, ``make x8-route-image`` and ``make x8-excerpts RUN=release-2.0``
   on the same build, for the placed density, the picture and the report excerpts.

All three levels are signed off, and every recorded figure compared, so nothing was recorded
again. lfnst_x8's LEF and both Liberty files came out byte for byte equal to views/x8, which run
x8-1 wrote in the working checkout, and its stage-balance and clone reports equal x8-1's line for
line. The clean build therefore repeats x8-1's layout.

Verdicts
========

Each sign-off ran with ``--release``, so nothing could stay open. The three ended::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        15 of 15 items passed, 76 s
   PASS  faults       15 of 15 items passed, 326 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lfnst: 31 passed; not applicable: frozen, antenna, levels

   PASS  frozen       7 of 7 items passed, 221 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       2 of 2 items passed, 66 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lfnst_eco1: 32 passed; not applicable: antenna, levels

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  bench        15 of 15 items passed, 83 s
   PASS  mutants      2 of 2 items passed, 798 s
   PASS  drc          3 of 3 items passed, 805 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       19 of 19 items passed, 476 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lfnst_x8: 31 passed; not applicable: frozen, antenna, levels

For every level ``lock`` and ``rebuilt`` passed, and the report gives ``release: true`` with no
check left out. lfnst_x8's goals are lanes 8, interval 192 (at most 192), latency 309 (at most
320) and die area 28,334 um2 (at most 28,335). Its new fault entry was caught::

   short_promise_late  the command exited with 2 and printed 'SHORT TEST FAIL'

Every own check of ``make signoff`` passed on all three levels, and none printed OWN CHECK
FAILED: XPROP, SHORT TEST, CHECK ROUTED, VT MIX, STAGE BALANCE, CLONES, CLONE EQUIVALENCE, PORT
CLOCKS, VIEWS (LEF, files, timing at SS and FF) and SCAN on each block, and LOWER and the wire
comparison on lfnst_eco1.

lfnst_x8
========

Timing is sign-off's, on the extracted block with 5% OCV and 30 ps of setup uncertainty. Every
path met, so TNS is 0 in each mode and corner.

======  ======  =============  =============  ============  =============
mode    corner  setup WNS      setup TNS      hold WNS      hold TNS
======  ======  =============  =============  ============  =============
func    SS      +32.8 ps       0              +21.8 ps      0
func    FF      +302.0 ps      0              +5.7 ps       0
shift   SS      +446.4 ps      0              +21.8 ps      0
shift   FF      +471.1 ps      0              +5.7 ps       0
======  ======  =============  =============  ============  =============

================================  ==========================================================
figure                            release run
================================  ==========================================================
cells, synthesis                  74,507 and six macros (67,528 with buffers and ties aside)
cells, routed                     78,028 function cells, 847 spare cells and 3,580 taps apart
die, core                         206.172 x 137.430 um (28,334 um2), core 201.852 x 133.110 um
utilization                       54.4% placed, 56.4% routed (with taps and spare cells)
peak 10 um density                58.9% placed (bin 0 11), 63.7% routed (bin 5 13)
static IR drop                    0.99% (6.91 mV) VDD, 0.98% (6.84 mV) VSS, both at
                                  coefficient buffer copy B
power, workload at TT             63.3 mW, 36.4 mW of it the six macros
clocks                            insertion 286.3 ps at SS, skew 48.1 ps, port-register skew
                                  27.3 ps, slew 32.1 ps
DRC, LVS, routing                 0 deck markers on 59 of 294 windows, 0 opens, 0 shorts,
                                  0 router markers
equivalence                       10,556 of 10,556 registers of the final netlist equal to the
                                  RTL
mutants, coverage                 93.3% (28 of 30), 99.7% lines, 99.4% branches
Vt mix                            SLVT 20.19% of 76,070 logic cells
stage balance                     22 stages, 650.7 to 898.1 ps (runs/release-2.0-stage-balance.txt)
fanout                            at most 24 sinks, 274 registers with 890 copies
                                  (runs/release-2.0-clones.txt)
port clocks                       at most 326.5 ps SS late and 173.3 ps FF early (limit 400)
scan                              8 chains, 10,647 flops with the 154 spare flops, 0 mismatches
================================  ==========================================================

Short candidates
================

The directed test of short candidates (make short-test, eco1-short-test and x8-short-test) ran
in ``make signoff`` on each level's RTL. Its figures are the same in CI:

==========================  ===========  ===========  ===========
figure                      lfnst        lfnst_eco1   lfnst_x8
==========================  ===========  ===========  ===========
short interval              128          128          64
short latency, alone        212          212          116
short latency, behind long  213          213          117
short latency, figure       213          213          117
long latency                597          597          309
==========================  ===========  ===========  ===========

Every result beat equalled the model's in all four runs of each level, among them the stalled
run in which all eight result slots filled. The probe of part 1, the short start promise without
its inverse-count term, raises the latency behind a long candidate to 181 cycles, and the test
fails on it (fault short_promise_late). No level missed a figure, so no RTL changed.

Minutes
=======

=====================================================  =========  =============
part of ``make signoff`` (8 threads, release 1.1's     minutes    UTC
ECO on 4)
=====================================================  =========  =============
release 1.0, synthesis to global route                 15         22:03-22:18
release 1.0, detailed route                            36         22:18-22:54
release 1.0, repair stage                              84         22:54-00:19
  waiting for the route lock                           36
  ECO route, first attempt (stopped on DRT-1231)       19
  ECO route, second attempt                            25
release 1.0, fill, extraction, GDS and views           7          00:19-00:26
lfnst_x8, synthesis to global route                    19         22:03-22:22
lfnst_x8, detailed route                               71         22:22-23:33
  waiting for the route lock                           32
lfnst_x8, ECO (0 cells, 0 nets; 15 of it waiting)      21         23:33-23:54
lfnst_x8, fill, extraction, GDS and views              7          23:54-00:02
lfnst sign-off, beside release 1.1's ECO stages        28         00:26-00:54
lfnst_eco1 sign-off                                    14         00:54-01:08
lfnst_x8 sign-off                                      23         01:08-01:31
own checks on all three levels                         33         01:31-02:03
whole call                                             240        22:03-02:03
=====================================================  =========  =============

The ECO stages of release 1.1 took 28 minutes at 4 threads beside lfnst's sign-off. lfnst_x8's
stages ended after 119 minutes, so its sign-off did not wait for them.

The call stays within the four hours that the plan allows. Most of its time is release 1.0's
repair stage, whose route sweeps the die even for one buffer and stopped once on DRT-1231 as in
route-10, and which waited 36 minutes for the lock while lfnst_x8's detailed route ran. The
detailed routes and the sign-offs run in turn, so the call is their sum plus the own checks.

Peak memory of each route, as the detailed router reports it and as the peak resident size of
the process, sampled every 20 s:

==============================  ==============  ==============
route                           router peak     process peak
==============================  ==============  ==============
lfnst, detailed route           22,610 MB       22,609 MB
lfnst_x8, detailed route        25,399 MB       25,399 MB
lfnst, ECO route, attempt 1     23,486 MB       23,507 MB
lfnst, ECO route, attempt 2     23,030 MB       23,917 MB
lfnst_x8, ECO route             no route        under 3 GB
release 1.1, scratch route      6,727 MB        6,726 MB
==============================  ==============  ==============

What was not run
================

- After the call, ``make x8-route-image`` on the release build drew a picture byte for byte equal
  to the committed runs/x8-route.png of run x8-1, and ``make x8-excerpts RUN=release-2.0`` wrote
  runs/release-2.0-stage-balance.txt and runs/release-2.0-clones.txt.
- CI's flow checks of lfnst_x8 passed on a clean clone of 6948697 (883 s), but not on this
  release checkout, where only ``make x8-check-floorplan`` ran after the call.
- No metal-only change has been made with the spare cells.

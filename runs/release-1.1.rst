==========================
Release 1.1: SIGNOFF PASS
==========================

Release 1.1 is commit 2ab3099: release 1.0's routed block with the DC-only rule added by the ECO
of eco/eco1, whose route stage now patches the routed wire ends that stop diagonal to held ones
(run eco1-11, runs/eco1.rst). The release run took a clean checkout of 2ab3099, placed beside the
specification's lock, with build/ empty, on 2026-12-23:

1. ``make signoff THREADS=8``, 08:27 to 10:54 UTC (147 minutes in one make call), ended with exit
   status 0. It rebuilt release 1.0, signed it off beside the ECO stages, applied the ECO, signed
   off lfnst_eco1 and ran the own checks on both blocks.
2. ``signoff run signoff/lfnst.toml -j 6 --release`` and ``signoff run signoff/lfnst_eco1.toml -j 6
   --release`` on the same build, each with its own output folder, side by side.

Both blocks are signed off. Release 1.0 stays buildable and signed off from the same commit.

Verdicts
========

Sign-off of ``make signoff`` ended::

   PASS  faults       15 of 15 items passed, 288 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lfnst: 31 passed; not applicable: frozen, antenna, levels

   PASS  frozen       7 of 7 items passed, 186 s
   PASS  lvs          7 of 7 items passed, 249 s
   PASS  routing      5 of 5 items passed, 378 s
   PASS  drc          3 of 3 items passed, 629 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       2 of 2 items passed, 60 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lfnst_eco1: 32 passed; not applicable: antenna, levels

``lock`` and ``rebuilt`` passed for both. ``record`` compared the figures with runs/signoff.csv as
committed (route-10's for lfnst, eco1-10's for lfnst_eco1, whose figures the patches left as they
were), so this run wrote no figure.

The release bars (step 2) ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  faults       15 of 15 items passed, 267 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lfnst: 31 passed; not applicable: frozen, antenna, levels

   PASS  lock         2 of 2 items passed, 0 s
   PASS  faults       2 of 2 items passed, 57 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lfnst_eco1: 32 passed; not applicable: antenna, levels

Every own check of ``make signoff`` passed on both blocks: XPROP, CHECK ROUTED, VT MIX, STAGE
BALANCE, CLONES, CLONE EQUIVALENCE, PORT CLOCKS, VIEWS (LEF, files, timing at SS and FF) and SCAN,
and LOWER and the wire comparison on the ECO'd block::

   WIRES PASS: every net that the ECO did not route keeps its wires
   LOWER PASS: every flop input and output port of the edit equals the gated compare, and the four flag registers follow their RTL, on 256 random states

The route stage's own marker check ended::

   KEEPOUTS: 4 new markers (3 Lef58EolKeepOut/M2, 1 Metal Spacing/M2), 0 keep-outs added, [...] 4 of one net alone
   ECO1 route: no new marker after round 1

Figures
=======

From the release run's sign-off reports.

=====================================  ==================  ==================
figure                                 release 1.0         release 1.1
=====================================  ==================  ==================
setup WNS, func, SS                    +47.3 ps            +47.3 ps
hold WNS at FF / at SS                 +6.8 / +24.3 ps     +6.8 / +24.3 ps
shift setup WNS at SS                  +441.3 ps           +441.3 ps
router markers / kit deck markers      0 / 0               0 / 0
placed cells / cell area               64,070 / 9,075.4    64,104 / 9,079.5
power, workload at TT                  56.9 mW             56.9 mW
interval x lanes / latency term        1,536 / 2,260       1,536 / 2,260
=====================================  ==================  ==================

[frozen] and the ECO's goals of lfnst_eco1: cells_added 34 (at most 34), cells_removed 0,
cells_resized 0, cells_moved 0, nets_rerouted 158 (at most 164). Ports, pins, pin order,
outline, placement and clock tree are unchanged but for the four new flops.

Minutes
=======

================================================  =========
step of ``make signoff`` (8 threads, ECO on 4)    minutes
================================================  =========
release 1.0, synthesis to views                   93
  of which release 1.0's repair stage             42
lfnst sign-off beside the ECO stages              26
  ECO edit / route / finish / GDS and views       2 / 17 / 3 / 2
lfnst_eco1 sign-off                               13
own checks on both blocks                         15
whole call                                        147
================================================  =========

The ECO's stages took 24 minutes at 4 threads, where release 1.0's own repair stage took 42
minutes at 8 threads in this run to add one buffer. DR-20 estimated five hours for the whole call.

What was not run
================

- ``make excerpts RUN=release-1.1`` was not run. The committed excerpts are route-10's.
- The closing run asked for ``--record`` from a clean checkout. This release run compared the
  figures instead, and they equal those that eco1-10 recorded.

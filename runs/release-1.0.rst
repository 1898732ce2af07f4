============================
Release 1.0: SIGNOFF PASS
============================

Release 1.0 is commit 7a935ac, whose design and flow are those of commit 852cf47 (run route-10).
The release run took a clean checkout of 7a935ac, placed beside the specification's lock, with
build/ empty, on 2026-12-22:

1. ``make signoff THREADS=8``, 11:26 to about 16:30 UTC, ended with exit status 0.
2. ``signoff run signoff/lfnst.toml -j 8 --release`` on the same build, with its own output
   folder, started at 16:09 once the sign-off run of step 1 had ended, beside its own checks.
3. ``make check-views`` after step 1, which ended ``VIEWS PASS``.

The block is signed off.

Verdicts
========

Sign-off of ``make signoff`` ended::

   PASS  faults       15 of 15 items passed, 561 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lfnst: 31 passed; not applicable: frozen, antenna, levels

``lock`` passed (2 of 2), since this checkout had the lock beside it, and ``record`` compared the
figures with runs/signoff.csv as committed (route-10's). ``rebuilt`` passed 3 of 3: the committed
LEF and both Liberty files equal the rebuilt views.

The release bars (step 2) ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  faults       15 of 15 items passed, 533 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lfnst: 31 passed; not applicable: frozen, antenna, levels

Every own check of ``make signoff`` passed: XPROP, CHECK ROUTED, VT MIX, STAGE BALANCE, CLONES,
CLONE EQUIVALENCE, PORT CLOCKS, VIEWS (LEF, files, timing at SS and FF) and SCAN.

Figures
=======

From the release run's sign-off report. They equal route-10's to the digits printed.

=====================================  ==============================
figure                                 release run
=====================================  ==============================
setup WNS, func, SS                    +47.3 ps
hold WNS at FF / at SS                 +6.8 / +24.3 ps
shift setup WNS at SS                  +441.3 ps
clock skew / clock slew                61.0 ps / 26.1 ps
IR drop VDD / VSS                      0.98 / 0.97%
DRC markers, 59 of 294 windows         0 (24,643 in rules not judged)
synthesized / placed cells             61,422 / 64,070
cell area                              9,075.4 um2
power, workload at TT                  56.9 mW (36.3 mW in macros)
interval x lanes / latency term        1,536 / 2,260
=====================================  ==============================

What was not run
================

- ``make excerpts RUN=release-1.0`` was not run, for lack of time in the session; the committed
  excerpts are route-10's, whose layout the release run repeats (record 20 of 20).
- The ECO stage's first route again stopped on DRT-1231 and its second ran clean, as in route-10.
- The open items of the README still stand; none is a sign-off check.

================================
route-10: the closing run, PASS
================================

route-10 is ``make signoff SIGNOFF_ARGS=--record THREADS=8`` from a clean checkout of commit
852cf47, with build/ empty, on a machine that ran nothing else during its flow stages and its
sign-off run. It is the closing run of the closure issue. It took 4 h 19 min, from 01:05 to
05:24 UTC on 2026-12-22.

Sign-off ended::

   PASS  faults       15 of 15 items passed, 719 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lfnst: 29 passed; not applicable: lock, frozen, antenna, levels, record

``lock`` was not applicable because the run's checkout has no lock to compare beside it, as in
every clean run; ``signoff run --only lock`` passes in the working checkout. ``frozen`` is not
applicable since the configuration freezes nothing, ``antenna`` since the kit has no antenna rules,
and ``levels`` since no macro is a hardened block.

Every own check passed::

   XPROP PASS
   CHECK ROUTED PASS
   VT MIX PASS
   STAGE BALANCE PASS
   CLONES PASS
   CLONE EQUIVALENCE PASS
   PORT CLOCKS PASS
   VIEWS PASS
   SCAN PASS

Stages
======

===========================  =====  ==============================================================
stage                        min    note
===========================  =====  ==============================================================
synthesis to detail          15     61,422 cells from synthesis, 686 clone copies
clock tree                   8      740 hold buffers
global route                 6      30 hold buffers
detailed route               67     0 markers
ECO                          92     one buffer; two routes, the first stopped on DRT-1231
fill, GDS, views             14
sign-off                     38
own checks                   19     beside a sign-off run with the release bars on this build
===========================  =====  ==============================================================

Repeatability
=============

The run repeats route-8 and route-9 exactly at 8 threads:

- detail.def, the detailed placement, is byte for byte route-8's.
- The hold buffers of the tree (740) and of the route stage (30), and the slack they print, are
  route-8's.
- The detailed route's log equals route-8's line for line but for times and memory, and ends
  with 0 markers.
- The ECO stage made route-9's change (one buffer on the capacitance pin that is within its 5%
  margin), stopped its first route on the same pin without access point
  (DRT-1231 on core/inv_array/banks[0].value_q[14]/SI), routed that pin's net again and ended
  with no marker and no worse timing::

     ECO before, on extracted wires: setup 45.9 ps, hold 6.9 ps, 0 slew and 0 capacitance misses
     ECO route: 3 nets without wires, 0 markers left by the detailed route

- final.def is byte for byte route-9's, and the LEF, both Liberty files and the netlist that
  ``make views`` wrote equal route-9's byte for byte. The SPEF files differ in their date line
  only, and the SDC files in the order of two derate lines.
- ``rebuilt`` found the committed LEF equal and 0 entries different in either Liberty file.

The databases (odb) differ in their bytes from stage to stage although the DEF written from
them is equal, so the comparison was made on the DEF, the logs and the views.

Figures
=======

The figures equal route-8's to the digits that sign-off prints, except the cell area, which the
ECO buffer of route-9's size moves by 0.07 um2 (runs/signoff.csv).

=====================================  ==============  ==============
figure                                 route-8         route-10
=====================================  ==============  ==============
setup WNS, func, SS                    +47.3 ps        +47.3 ps
hold WNS at FF / at SS                 +6.8 / +24.3    +6.8 / +24.3
shift setup WNS at SS                  +441.3 ps       +441.3 ps
port-register skew, func, SS           25.8 ps         25.8 ps
clock skew                             61.0 ps         61.0 ps
clock slew                             26.1 ps         26.1 ps
worst capacitance, SS                  19.93 fF        19.93 fF
IR drop VDD / VSS                      0.98 / 0.97%    0.98 / 0.97%
DRC markers, 59 of 294 windows         0               0
router markers                         0               0
synthesized / placed cells             61,422/64,070   61,422/64,070
cell area                              9,075.31 um2    9,075.38 um2
registers proved equal to the RTL      9,748 of 9,748  9,748 of 9,748
power, workload at TT                  56.9 mW         56.9 mW
=====================================  ==============  ==============

runs/route-10-stage-balance.txt and runs/route-10-clones.txt are the short excerpts of this run's
stage-balance and clone reports, written by ``make excerpts RUN=route-10``.

Release bars, probed on this build
==================================

Once the run's sign-off had ended, ``signoff run signoff/lfnst.toml -j 8 --release`` ran on
route-10's build with its own output folder, beside route-10's own checks. It is not the release
run, which must be a further clean ``make signoff`` of the release commit; it shows what the
release bars judge on this layout. It ended::

   PASS  faults       15 of 15 items passed, 928 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lfnst: 30 passed; not applicable: lock, frozen, antenna, levels

``record`` compared the figures with runs/signoff.csv as route-10's ``--record`` had written it
in that checkout, which is the file committed with this record. ``lock`` was again not
applicable, since the checkout had no lock beside it.

===================================
route-1: first clock tree and route
===================================

This run takes the place-8 database (RTL of commit e99e6a4) through the clock tree, global
route and detailed route of commit 9189480, on 8 threads.

The clock tree meets its plan. At SS the registers see an insertion delay of 299.5 to 341.6 ps
(mean 320.2 ps), the port registers 311.5 to 334.7 ps and the macros 297.1 to 327.1 ps, so the
SRAMs are clocked slightly early, which helps their input hold. The clock-gate branches that
came out early got one delay buffer each::

   sinks      behind       count | SS late mean min max off   | FF early mean min max off
   macros     all              6 |  312.0  297.1  327.1  23.1 |  164.9  154.9  173.5  11.0
   ports      all            297 |  320.9  311.5  334.7  14.5 |  166.3  158.5  175.8   9.9
   registers  all           9568 |  320.2  299.5  341.6  21.4 |  165.9  152.8  181.2  15.3

Hold repair at SS and FF, with a margin of 20 ps, inserted 8,111 hold buffers, and the area grew
from 13,739 to 14,939 um2 (59% of the core). Most of them sit on scan paths, where one flop's
output feeds the next flop's scan input directly. A trial of the back end on the place-7
database needed 4,095 buffers with a margin of 10 ps, at the same routing demand, so the next
pass lowers the margin.

Global route left no overflow. The busiest layers are M2 (51.8%) and M3 (39.1%), and M7 carries
almost nothing. After the route's own repair, setup was +0.2 ps and hold +10.2 ps. The
incremental route after the hold buffers then stopped::

   [ERROR GRT-0116] Global routing finished with congestion.

so the stage now routes the whole design again after its repairs. That route is clean, but
it moves wires, and the stage ends with setup at -37.1 ps (TNS -436 ps) and 27 slew misses
on the clones of ``rate_select_q`` and ``class_s6_q``, which drive the rate lookup. A repair
after the last route is the next change to the stage.

==============================  ============  ============  ============
figure                          after CTS     after GRT     stage end
==============================  ============  ============  ============
setup WNS (flow mode)           -1.3 ps       +0.2 ps       -37.1 ps
setup TNS                       -2.8 ps       0             -436 ps
hold WNS, SS and FF             +5.9 ps       +10.2 ps      +2.5 ps
global route overflow           --            0             0
area, share of core             14,939, 59%   14,947, 59%   14,947, 59%
==============================  ============  ============  ============

The detailed route runs on 8 threads. Pin access and its first pass took about 40 minutes and
left 17,501 markers, and the second pass brought them to 2,209::

   [INFO DRT-0199]   Number of violations = 17501.
   [INFO DRT-0199]   Number of violations = 2209.

The route was still in its third pass when this record was written, so the run has no marker
count, extracted timing or GDS yet.

Unchecked
=========

These figures use placement and global-route wire estimates, not extracted parasitics.

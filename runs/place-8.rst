===========================================
place-8: timing RTL and kernel store strips
===========================================

This run takes the RTL of commit e99e6a4, which carries the cost and quantizer changes for the
lambda product, through the flow of place-7. Synthesis gives 70,018 cells, 3,512 more than
before, and the floorplan grows to a die of 200.502 x 133.650 um to keep 54%.

The lambda product no longer limits. Functional slack at global placement went from -5.0 ps to
+74.0 ps. After cloning, stitching and repair the margin is mostly spent again. The worst paths
are now the rate lookup from the last quantizer stage into the cost unit's first stage::

   slack 1.3 ps  arrival 919.2 ps  depth 13 (1 buffers)
     from core/quant/units[1].class_s6_q[5]$_DFF_P_/QN
     to   core/cost/rate_sum_s1_q[6]$_DFFE_PP__clone39/D

The first pass of this run failed the floorplan check::

   FAIL local density 60.5% in bin 12 5 is over 60%

Every bin over 57% lay in the 4 um of rows between the east side of kernel store B and the edge
of its bin, where 40% of the bin is free for cells. The placer's own density bins straddle the
macro there and let the strip pack. A first trial placed again after cloning, from the cloned
positions. It moved the peak to 60.7% in the same column, and a tighter overflow of 3% did not
converge (penalty 1.3e33 after 2,530 iterations), so both were dropped. The floorplan now holds a
soft blockage of 60% in a 6 um strip along the outer side of each kernel store, as wide as the
pin bands.

==============================  ============  ============
figure                          place-7       place-8
==============================  ============  ============
synthesized cells               66,506        70,018
placed instances                70,662        74,366
die (um)                        197.3x131.5   200.5x133.7
func WNS, global place          -5.0 ps       +74.0 ps
func WNS, detail                +2.8 ps       +1.3 ps
TNS, detail                     0             0
worst hold, ideal clocks        +18.3 ps      +18.0 ps
peak 10 um bin, detail          59.8%         56.7%
registers cloned (copies)       182 (580)     268 (750)
SLVT share of cells             26.9%         25.8%
==============================  ============  ============

Of the 74,366 placed instances, 6 are macros, 3,439 taps and endcaps, 5,182 tie cells and
9,568 scan flops, of which 750 are clone copies. make check-floorplan and make early pass.

Unchecked
=========

Setup repair after legalization stops at zero slack and leaves none of the 40 ps that the stage
plan keeps for clock skew and OCV. All of the 30 worst endpoints in reports/paths.txt have less
than 40 ps. Hold is judged with ideal clocks only.

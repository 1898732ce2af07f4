=============================
place-7: pin bands as planned
=============================

The bands in front of the macro pins are meant to hold about half density, to leave room for hold
buffers without pushing the cells they displace into the rest of the core. In place-6 they held
25% to 27% with blockages of 50%, and the 1.68 um strip in the middle of the kernel channel held
28.6% with a blockage of 55%. The global placer fills what a soft blockage leaves free to its own
target (about 55%), so the cells settle near the product of the two.

The bands are now set to 82%, which should give about 45%, and the strip in the channel has no
blockage, because the 55% allowed there is the placer's own target. The floorplan check gained a
keep-out item for each macro: a soft blockage just outside its halo on the side of its pins, with
cells on at most 50% of the rows under it::

   PASS band in front of the pins of core/kernel_store/store_a at 37.8%
   PASS band in front of the pins of core/kernel_store/store_b at 39.9%
   PASS band in front of the pins of result_buffer/low_half at 41.6%
   UTILIZATION 54.1% of a 192.94 x 127.17 um core; peak density 59.8% in bin 12 11
   CHECK FLOORPLAN PASS

About 260 um2 of cells moved back into the bands, and slack at global placement improved. The
peak 10 um bin rose from 59.4% to 59.8%, again beside kernel store B, which leaves little margin
under 60%.

==============================  =========  =========
figure                          place-6    place-7
==============================  =========  =========
pin bands, cell density         25-27%     38-43%
func WNS, global place          -18.2 ps   -5.0 ps
func TNS, global place          -377 ps    -37 ps
func WNS, detail                +2.4 ps    +2.8 ps
flow-mode WNS, detail           +1.2 ps    +2.2 ps
TNS, both modes, detail         0          0
worst hold, ideal clocks        +19.7 ps   +18.3 ps
peak 10 um bin, detail          59.4%      59.8%
endpoints under 40 ps of slack  138        92
==============================  =========  =========

This is the state handed to clock tree synthesis. The specification's stage plan keeps 40 ps of
the period for clock skew and the clock path's share of OCV, and 92 endpoints in seven register
groups have less than that. The cost unit's lambda product (``rate_sum_s1_q`` to
``product_sum_s2_q``, 29 cells) needs 944 ps from the clock to D, against the 905 ps that the plan
allows. Six of them end on ``core/sequencer/pending_q`` behind the reset synchronizer's second
stage, which is not cloned, so that every part of the control leaves reset on the same cycle.

Unchecked
=========

Hold is judged here with ideal clocks only, and routing congestion was not estimated. The density
of the bands at 82% was taken from the product rule above and not tuned.
